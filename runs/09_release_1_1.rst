============================================================
Runs 09 to 11: release 1.1, the ECO on the 1.0 layout
============================================================

Release 1.1 changes the aligner's start-up rule (finding D1: after a restart with one branch silent, release 1.0
sent every frame 1,319 cycles after its start beat), sets the ID register to 0x54570101, moves the ends of scan
chains 1 and 8 off port registers and puts the idle properties into the bench. The RTL and bench changes are
``eco/release_1_1.patch``. The layout is the 1.0 layout, rebuilt by make from the released sources, with the change
connected in metal on spare cells by ``eco/eco1.tcl`` (specification, section 12).

Run 09 was ``make eco-signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 2e3ed0c with an empty build
folder, 84 minutes on 14 cores. It ended in SIGNOFF PASS, but its power figure, 118.7 mW against 126.5 mW for 1.0,
showed that the workload's power now averaged the idle window that every 1.1 run ends in, which would have
understated the static drop at the peak workload. The bench now prints the run's end ahead of that window and the
1.1 configuration's power window ends there (commit 121702b): 125.6 mW. Run 10 repeated run 09 on a fresh clone of
commit 121702b with an empty build folder, and run 11 is ``signoff run signoff/tubeworm_eco1.toml --release`` on
run 10's build, with nothing in ``signoff/pending``.

1 What the ECO touched
======================

The plan (``build/eco1/reports/plan.txt``) uses 17 of the 1,260 free spare cells, adds 17 nets and moves 15 pins
of the 1.0 netlist:

* the aligner's two ``seen`` registers (``spare_27_sg13g2_dfrbpq_1_0`` and ``_1``) with four NOR gates and the
  restart term (an inverter, an AOI and an inverter), 48 to 87 um from the centre of the pins they serve;
* the partner terms, a NAND and an inverter for each branch, 161 to 171 um away, which take the place of the
  enables at seven compare-stage pins (``u_align._3806_``, ``_3919_``, ``_5008_`` for branch A and ``_3927_``,
  ``_3943_``, ``_4427_``, ``_5012_`` for branch B). The enables reset to 1, so their registers hold them inverted,
  and three of the pins take the inverted term;
* bit 0 of ``prdata`` (a NOR and an inverter), which ORs in net ``u_regs.u_apb._0593_``, the read term of the ID
  word that the 1.0 logic already has;
* scan chain 1, which ended on ``u_select.tx_tag[0]``, now ends on ``u_lane[2].u_dec_b.u_prescan.term[1][5][0]``,
  and chain 8, which ended on ``u_rx_a.beat_tag[15]``, on ``u_lane[1].u_dec_a.u_prescan.term[1][5][0]``, each
  behind a spare buffer. The chains keep their lengths.

Before the layout was touched, the plan's own check compared 1,368 register inputs of the aligner and the APB block
with the synthesized patched netlist on 2,048 random states, and none differed. The incremental routing rerouted the
41 touched nets with no router violation, in seconds, and the fill was made again.

The frozen check of run 10 compared the 1.1 layout with the 1.0 final DEF:

=====================================  ========
Figure                                 Run 10
=====================================  ========
Cells added, removed, resized, moved   0, 0, 0, 0
Nets rerouted                          55
Kept                                   ports, placement, base layers, clock tree, pins, pin order, outline
Layers kept                            TopVia1, TopMetal1, TopVia2, TopMetal2
=====================================  ========

2 Sign-off
==========

Run 10 took 84 minutes on 12 cores for the whole make call, and ended in SIGNOFF PASS with 30 checks passed. Its
last lines:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2392 s
   PASS  lvs          10 of 10 items passed, 2744 s
   PASS  routing      6 of 6 items passed, 3639 s
   PASS  drc          3 of 3 items passed, 3877 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tubeworm_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Run 11 took 62 minutes on 14 cores and compared its figures with run 10's record. Its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3750 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tubeworm_eco1: 31 passed; not applicable: rebuilt, levels, faults

The main figures against release 1.0 follow.

=============================  ============  ============  ============
Figure                         Run 07, 1.0   Run 09        Run 10, 1.1
=============================  ============  ============  ============
Setup slack, func slow (ns)    +0.525        +0.525        +0.525
Hold slack, func fast (ns)     +0.068        +0.068        +0.068
Shift setup, slow (ns)         +13.100       +13.100       +13.100
Shift hold, fast (ns)          +0.114        +0.114        +0.114
Power, workload (mW)           126.5         118.7         125.6
Static drop, VDD               0.75%         0.71%         0.75% (8.97 mV)
Clock skew (ns)                0.21          0.21          0.21
Port skew (ns)                 0.074         0.074         0.074
Synthesized cells              117,701       117,638       117,638
Placed cells                   133,251       133,251       133,251
Registers                      13,676        13,678        13,678
Coverage, lines / branches     99.8 / 98.9%  99.8 / 99.0%  99.8 / 99.0%
Mutants caught, all / control  29/30, 18/20  29/30, 20/20  29/30, 20/20
DRC markers                    0             0             0
LVS                            10 of 10      10 of 10      10 of 10
=============================  ============  ============  ============

In the same make call the project's own checks passed on the 1.1 layout: the layout check (11 of 11, scan chain
ends included), the scan shift through all 16 chains, the four-state run and the idle check, each rejecting its bad
case, the plan's self-test, the flow checks (no router violation, no unlisted negative slack) and the proof of the
final netlist against the patched RTL. The timing models of 1.1 agree with flat timing in 502 figures per corner,
within 11.9 ps.

3 Port timing
=============

The port timing report (slow corner, sign-off parasitics, from the ``clk`` port) before and after the ECO:

===================================  ====================  ====================
Figure (ns)                          1.0 (run 07)          1.1 (run 10)
===================================  ====================  ====================
``rxa_*`` setup before the edge      -0.896 / -0.726       -0.896 / -0.726
``rxb_*`` setup before the edge      -0.917 / -0.862       -0.917 / -0.863
``tx_*`` clock to output, earliest   2.436 / 2.941         2.436 / 2.620
``tx_*`` clock to output, latest     2.747 / 3.405         2.747 / 2.988
``tx_tag[0]`` latest                 3.405                 2.979
===================================  ====================  ====================

The merged port's latest clock to output now spreads over 0.24 ns, where it spread over 0.66 ns, because
``tx_tag[0]``'s register no longer drives the scan-out buffer towards the south edge. The receive figures moved by
at most 1 ps.

4 Worst paths
=============

``make worst-paths`` on run 10's reports lists the same paths and slacks as run 07's: setup +0.525 ns in
``u_lane[2].u_dec_a.u_keyeq`` and hold +0.068 ns at ``u_lane[2].u_deskew_a``'s address pins, shift +13.100 and
+0.114 ns. The ECO changed none of the listed paths.

5 Not run or not counted
========================

The sign-off mutant check leaves one survivor, an evaluator strobe two steps early in a branch decoder, which
changes no port, no clock-gate or memory pin and no state after the eighth load, so no bench check can see it; the
project's idle check, which probes inside the decoder, catches it. The kit's extra DRC rules are left out, power and
drop rest on the typical SRAM view, and the typical timing model is not compared with flat timing. The ``rtl`` check
rests 197 of 44,614 compare points on 20,000 random cycles. Throughput is measured from the first frame that leaves
as a pair; over the whole workload run, with the start-up frames and their gap, it is 3,826.1 Mb/s per branch.
