====================================================
Runs 07 and 08: whole sign-off and release pass, 1.0
====================================================

Run 07 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
f81b726 with an empty build folder. It rebuilt the design from the RTL to the
filled GDS, wrote the hand-off views, ran the project's own checks, the port
timing report and the model check, then the sign-off command, which wrote its
figures to ``runs/signoff.csv``. The make call took 52 minutes on 14 cores,
after a first call that had built everything and stopped at the sign-off
command, which takes ``--record`` and ``--release`` only in runs of their own
(16 minutes). Run 08 is ``signoff run signoff/tubeworm.toml --release`` on the
same build, with nothing in ``signoff/pending``.

Since run 05 the RTL changed in two units, each for a reason from a report or
a failing test: the pre-scan (placement gate, run 06) and the aligner (the
reset case and the model counterexample M4 of the bench). The layout gained
the port and read-capture register placement of run 06, and the hand-off its
per-corner parasitics.

1 Sign-off
==========

The sign-off command's last lines in run 07:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1369 s
   PASS  rtl          7 of 7 items passed, 1505 s
   PASS  lvs          10 of 10 items passed, 2032 s
   PASS  routing      6 of 6 items passed, 2638 s
   PASS  drc          3 of 3 items passed, 2841 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tubeworm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run 08 took 44 minutes on 14 cores and compared its figures with run 07's
record. Its last lines:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1730 s
   PASS  routing      6 of 6 items passed, 2435 s
   PASS  drc          3 of 3 items passed, 2645 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tubeworm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures against run 05 follow.

=============================  ============  ============
Figure                         Run 05        Run 07
=============================  ============  ============
Setup slack, func slow (ns)    +0.305        +0.525
Hold slack, func fast (ns)     +0.088        +0.068
Shift setup, slow (ns)         +12.755       +13.100
Shift hold, fast (ns)          +0.111        +0.114
Power, workload (mW)           125.2         126.5
Static drop                    0.76%         0.75% (9.05 mV)
Clock skew (ns)                0.22          0.21
Port skew (ns)                 0.059         0.074
Synthesized cells              114,695       117,701
Placed cells                   129,514       133,251
Registers                      13,189        13,676
Coverage, lines / branches     passed        99.8% / 98.9%
Mutants caught, all / control  passed        29 of 30 / 18 of 20
DRC markers                    0             0
LVS                            10 of 10      10 of 10
=============================  ============  ============

2 Placement gate
================

The flow check of the same make call read the gate as follows (slow corner,
ideal clocks before the tree).

==========================================  =========  ==========================================
Figure                                      Run 07     Worst endpoint
==========================================  =========  ==========================================
Worst ``clk`` logic path, placement         +0.398 ns  ``u_lane[2].u_bist.mismatch[4]``
Worst SRAM read path, placement             +0.317 ns  ``u_lane[2].u_deskew_a`` macro
Worst SRAM read path, after the tree        +0.577 ns  ``u_lane[2].u_dec_m`` macro
==========================================  =========  ==========================================

3 Port registers and port timing
================================

The layout check measured every receive and merged pin: the farthest cell on
a port path lies 90.4 um from its pin (a hold buffer behind ``rxa_data[0]``),
against 1,537 um (``tx_tag[11]``) and 313 cells beyond 100 um in run 05.

The port timing report gives each pin's figures from the rising edge at the
``clk`` port, on the corner parasitics that sign-off extracts, with the
budgets' drivers and loads and 5% OCV. Run 05's figures come from the same
report run on run 05's final database. The table gives the least and most over
each group.

===================================  ====================  ====================  ====================  ====================
Figure (ns)                          Run 05, slow          Run 07, slow          Run 05, fast          Run 07, fast
===================================  ====================  ====================  ====================  ====================
``rxa_*`` setup before the edge      -0.851 / -0.489       -0.896 / -0.726       -0.431 / -0.285       -0.383 / -0.340
``rxb_*`` setup before the edge      -0.883 / -0.457       -0.917 / -0.862       -0.430 / -0.299       -0.409 / -0.377
``rxa_*`` hold after the edge        0.930 / 1.236         1.156 / 1.302         0.475 / 0.597         0.525 / 0.557
``rxb_*`` hold after the edge        0.895 / 1.283         1.268 / 1.325         0.493 / 0.602         0.546 / 0.582
``tx_*`` clock to output, earliest   2.427 / 3.111         2.436 / 2.941         1.050 / 1.293         1.030 / 1.182
``tx_*`` clock to output, latest     2.754 / 3.654         2.747 / 3.405         1.203 / 1.522         1.174 / 1.378
===================================  ====================  ====================  ====================  ====================

The spread of each receive group fell from about 0.4 ns to 0.05 to 0.17 ns.
The merged port's latest clock to output spreads over 0.66 ns, and over
0.24 ns without ``tx_tag[0]`` (3.405 ns). That register also ends scan chain 1
and drives the scan-out buffer towards the south edge, and the 16 ``tx_tag``
registers also feed the selector's logic. If the merged port needed a tighter
spread, each merged-port register's output would be split beside it, with the
port buffer and one buffer for the internal loads, and no chain would end on a
port register.

4 Timing models
===============

``make model-check`` compared the slow and fast models with flat timing of
the final netlist on the same corner's parasitics, at a 0.1 ns input slew,
20 fF on ``tx_*`` and 10 fF elsewhere: 502 figures per corner, none beyond the
20 ps tolerance. The largest differences were ``scan_in[9]`` setup, -11.9 ps
at slow and -10.6 ps at fast. Every receive and merged figure agreed within
2 ps.

Run 05's models, written from the flow's one nominal SPEF with the metal fill
counted as coupling, missed flat timing on sign-off's parasitics by up to
+0.21 ns on the fast corner's earliest ``tx_*`` output (432 of 502 figures
beyond 20 ps), which would have hidden hold at the chip. Extraction without the
fill gave ``tx_data[0]`` 0.0680 pF against sign-off's 0.0679 pF, where the
flow's SPEF had 0.0891 pF. The hand-off now extracts each corner as sign-off
does.

5 Worst paths
=============

The five worst setup paths at the slow corner and the five worst hold paths at
the fast corner in ``func``, and the worst of each in ``shift``, from
``make worst-paths`` on run 07's reports:

====== ===== ======== ==================================================== ======================================================
Mode   Check Slack    Start                                                End (unit)
====== ===== ======== ==================================================== ======================================================
func   setup +0.525   ``u_lane[2].u_dec_a.u_keyeq.locator[5][7]``           ``delta[4]`` (``u_lane[2].u_dec_a.u_keyeq``)
func   setup +0.562   ``u_lane[1].u_dec_b.u_prescan.term[1][1][7]``         ``high_zero[11]`` (``u_lane[1].u_dec_b.u_prescan``)
func   setup +0.570   ``u_lane[0].u_dec_b.u_prescan.term[1][3][6]``         ``high_zero[11]`` (``u_lane[0].u_dec_b.u_prescan``)
func   setup +0.570   ``u_align.mem_read[0]``                               clock gate ``GATE`` (``u_lane[2].u_deskew_a.u_ram``)
func   setup +0.572   ``u_lane[2].u_deskew_b.u_ram.u_macro``                ``rdata[9]`` (``u_lane[2].u_deskew_b.u_ram``)
func   hold  +0.068   ``u_align.mem_addr[2]``                               macro ``A_ADDR[2]`` (``u_lane[2].u_deskew_a.u_ram``)
func   hold  +0.079   ``u_lane[1].u_dec_m.slot0[3]``                        macro ``A_DIN[3]`` (``u_lane[1].u_dec_m.u_ram``)
func   hold  +0.080   ``u_lane[1].u_bist.bist_addr[4]``                     macro ``A_BIST_ADDR[4]`` (``u_lane[1].u_deskew_b.u_ram``)
func   hold  +0.086   ``u_lane[1].u_dec_a.packed_word[9]``                  macro ``A_DIN[9]`` (``u_lane[1].u_dec_a.u_ram``)
func   hold  +0.086   ``u_lane[0].u_bist.bist_addr[2]``                     macro ``A_BIST_ADDR[2]`` (``u_lane[0].u_deskew_b.u_ram``)
shift  setup +13.100  ``u_tap.tdo_en``                                      ``scan_out[15]`` (``u_tap``)
shift  hold  +0.114   ``u_lane[1].u_dec_m.slot0[8]``                        ``rdata[8]`` scan input (``u_lane[1].u_dec_m.u_ram``)
====== ===== ======== ==================================================== ======================================================

Setup is now set by the branch decoders' key-equation update and the
pre-scan's evaluations, and hold by the SRAM input pins, whose clock the tree
brings ahead of their drivers. If setup margin were needed, the key-equation
update would be split over its two cycles as the merged decoder's is; for hold
at the SRAM pins, the hold margin of the flow's repair would rise from 0.10 ns.

6 Own checks
============

In the make call of run 07 the layout check passed 10 of 10 (decap 55.3%,
spares 1.20% with a reach of 241.1 um, TopMetal2 least gap 40 um, port cells
within 90.4 um), the scan shift through all 16 chains, the four-state run and
the idle check passed, each own check rejected its bad case, and the final
netlist was proved equal to the RTL. The idle check catches the three
mutants that the sign-off mutant check leaves as survivors, which no port
shows: a clock-gate enable held open (a gated clock edge while idle), a
reset-free ring write strobe (SRAM enables active in the core reset) and an
evaluator strobe two steps early (an evaluator load in a solver step).

7 Not run or not counted
========================

The kit's extra DRC rules are left out (``[decks] extra_rules = false``), as
for a release of this size. Power and static drop rest on the typical SRAM
view, and the fast corner uses the kit's -55 C SRAM view. The typical model
is written but not compared with flat timing. The ``rtl`` check rests 197 of
44,587 compare points on 20,000 random cycles.
