==========================================================
Runs 13 to 15: first full pass of the four-lane derivative
==========================================================

Run 13 is the first layout of ``tubeworm4``, from the high-effort netlist of run 12 (150,901 cells) in the outline
frozen before it (specification, section 4.1), taken through several placements to a filled, routed layout. Run 14
is the first whole ``signoff run signoff/tubeworm4.toml`` on that layout, and run 15 the whole sign-off on the
layout that the fixes found by run 14 gave. Every layout stage runs on 8 threads.

1 Placement and global routing
==============================

The table below gives each placement tried in run 13 with its global route, at the slow corner with scan flops,
clock gates, OCV and uncertainty in. The placement figure is the clk group's setup slack after detailed placement
(ideal clocks), the global-route figures are taken after the clock tree, with the repair of that stage.

=====  =======================================================  =========  ==========  ==========  ===============
Try    Change                                                   Placement  Global      Overflow    Decap share
                                                                (ns)       route (ns)  (tracks)
=====  =======================================================  =========  ==========  ==========  ===============
a      none (release 1.1's flow at four lanes)                  +0.315     -4.282      8,048       not reached
b      each lane's band a placement region                      +0.312     -0.286      9,124       not reached
c      as b, the placer's own buffering left to later repair    +0.315     +0.169      2,426       49.9% (fails)
d      as c, pre-scan cells padded two sites a side             +0.316     not read    not read    43.4% (fails)
e      as d, the padding lifted for decap insertion             +0.316     +0.289      2,210       55.8%
=====  =======================================================  =========  ==========  ==========  ===============

Try a placed each lane's units wherever the wire length led: the merged decoders of lanes 0 and 2 spread over two
bands, and lane 2's key-equation solver sat in the west corridor (x 63 to 461 um). Their wires crossed the macro
strips through the 30 um gaps, so the overflow lay in the gaps and at the strips' ends (Metal2 5,721 tracks,
Metal4 1,732), and a net in lane 1's key-equation loop took a detour of 0.42 pF (5.3 ns of slew):

.. code-block:: text

     1    0.42    5.32    3.86    8.85 ^ u_lane[1].u_dec_m.u_keyeq._13078_/Y (sg13g2_xnor2_1)
                                -4.28   slack (VIOLATED)

Try b held each lane's cells and macros in its band. The lanes then kept to their bands, but the placer's own
timing repair added buffers that belonged to no lane, which the regions forced into the south band: of the 1,135
nets that crossed lane 3's strip, 937 were such buffers' nets, and the overflow rose. Try c left the buffering to
the repair after scan stitching and removed the regions after global placement, which brought 364 nets across that
strip, the overflow to 2,426 and the global-route slack to +0.169 ns.

Decap then filled only 49.9% of the free rows, against the required half, and the global-route stage stopped. The
free space lay in gaps of one to three sites, most of them beside the pre-scan cells, whose padding of one site a
side kept two-site gaps that no decap cell fits. Try d padded them by two sites, which leaves four-site gaps (the
width of ``sg13g2_decap_4``), but the padding also kept decap out of them (43.4%). Try e lifts the padding for
decap insertion: 55.8%. Detailed routing of try e ended with 0 violations in 138 s, and the flow check passed:
setup +0.119 ns (func, slow), hold +0.061 ns (fast), placement gate logic +0.392 ns, SRAM reads +0.316 ns before
the tree and +0.588 ns after.

2 Run 14: the first whole sign-off
==================================

Run 14 ran ``signoff run signoff/tubeworm4.toml -j 10`` on try e's layout (commit b7ee5bd) in 84 minutes. It
ended in SIGNOFF FAIL, with 25 checks passed. Its failing lines:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 196 s
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  electrical   18 of 19 items passed, 1009 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: paddr[3]
   FAIL  equiv        5 of 6 items passed, 1981 s
           fail macros: 1 of 3080 macro inputs differ from the synthesised netlist: u_lane[3].u_dec_m.u_ram.u_macro/A_DIN[29]
   FAIL  rtl          4 of 6 items passed, 2825 s
           error registers: 896 of 18377 registers' next states are undecided, with differences elsewhere: ...
           fail macros: 1 of 3080 macro inputs differ from the RTL: u_lane[3].u_dec_m.u_ram.u_macro/A_DIN[29]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tubeworm4: run once with --record, and commit it
   SIGNOFF FAIL tubeworm4 (not signed off): 25 passed; failed: equiv, rtl, structure, electrical, record

The project's layout check failed the spare reach on the same layout (252.7 um from a group centre).

Causes and fixes, in the flow:

* ``scan_out[0]`` and ``A_DIN[29]``. Synthesis tied ``scan_out[0]`` and an unused data bit of lane 3's merged
  macro to one constant net, which took the port's name. Scan stitching moves the port to its chain's buffer, but
  the constant kept the name ``scan_out[0]``, so the sign-off saw two drivers on the port's name, and both proofs
  saw the macro pin on the port. The constant is now renamed (``scan_out_constant_0``).
* ``paddr[3]``. Repair after detailed placement split the port's loads and moved some of them onto the port's own
  net. The nets between the ports and their buffers are now kept from repair, the scan ports but for stitching.
* Spare reach. Detailed placement freed every fixed cell for later repair, the spare groups included, and later
  legalization moved them up to 68 um. The spare groups now stay fixed.
* ``rtl``. The 896 undecided registers (key-equation ``delta`` words of every lane) are reported with differences
  elsewhere, that is beside the macro pin that differed. Run 15 shows whether they settle without it.
* ``record``. A whole run with ``--record`` writes the figures that later runs compare.

Its figures, which the goals passed: 5,120 Mb/s a branch (1,280 a lane), 4 lanes, die 5.4295 mm2 at 1.583:1,
setup +0.246 ns, hold +0.074 ns, power 167.1 mW at the workload, static drop 1.02% on VDD (12.2 mV) and 0.97% on
VSS (11.6 mV), DRC 0 markers with the density rules, LVS 10 of 10, 144,860 cells at the sign-off's count.

3 Layouts after run 14
======================

The fixes above gave a layout whose flow check passed (global-route overflow 699, setup +0.257 ns, hold +0.048 ns)
and whose spare reach held (242.9 um from a centre), but whose layout check found the receive and merged port
registers or their buffers up to 104 and 108 um from their pins, against 100 um. Repair moved the registers when
detailed placement freed them, and legalized new hold buffers on the port paths away from the full rows beside the
pins. Keeping the port cells fixed moved the fault to the hold buffers alone (six, up to 112 um). The logic along
the west and east edges is now kept sparse during global placement (30% over the first 80 um), so that hold repair
finds room near the pins.

A trial layout also left one ring in the wiring of a counter net, which the router drew again when the net alone
was routed anew. The flow now runs a scripted ECO on the routed design (``flow/route_eco.tcl``): it moves the
driver of each faulty net four sites, legalizes, and routes every net of the moved cells anew. On that trial layout
one round mended the ring.

The last trial layout also ended scan chain 7 on the ``rxa_tag[6]`` register. Scan stitching now gives a chain's
last place to the nearest unit before a port register.

4 Run 15: the whole sign-off on the mended layout
=================================================

Run 15 ran ``signoff run signoff/tubeworm4.toml --record -j 8`` in 87 minutes, beside a CI run, on the layout that
the flow of commit f91de88 built in an empty build folder from run 12's netlist. The sources, flow and configuration
that it read are those of commit 8f7c85a. It ended in SIGNOFF PASS with 29 checks
passed, and wrote its 20 figures to ``runs/signoff.csv``. Nothing is in ``signoff/pending``. Its last lines:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3039 s
   PASS  ir           2 of 2 items passed, 3140 s
   PASS  lvs          10 of 10 items passed, 3291 s
   PASS  mutants      2 of 2 items passed, 4110 s
   PASS  drc          3 of 3 items passed, 4732 s
   PASS  routing      6 of 6 items passed, 5232 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tubeworm4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow's own checks on the same layout: flow check PASS (no router violation, no wiring fault, setup +0.183 ns
and hold +0.051 ns in the flow's estimate, placement gate logic +0.382 ns and SRAM reads +0.316 ns before the tree
and +0.572 ns after). The wiring ECO moved one driver in one round. The project's layout check passed 12 of 12
(port cells at most 93.2 um from their pins, spare reach 242.9 um from a group centre, decap 50.9% of the free rows,
0.94% spare cells, no chain ending on a port register). The scan shift through all 16 chains (1,266 flops on each
``clk`` chain, 68 on ``pclk``, 53 on ``tck``), the four-state run, the idle check and the proof of the final netlist
against the RTL passed on the layout of a CI trial of commit ed483b0, whose routed DEF is byte for byte that of run
15, with the scan trace of commit 8f7c85a, which leaves the 180 tied-off spare flops off the chains.

Run 15's placement, by path group at the slow corner (ideal clocks, before hold repair, which follows the tree):

.. code-block:: text

   corner check group             wns_ns      tns_ns endpoints
   slow   setup asynchronous       0.693       0.000      3455
   slow   setup path delay         4.521       0.000        57
   slow   setup clk                0.316       0.000     37278
   slow   setup pclk               3.364       0.000       162
   slow   setup tck               13.601       0.000       104
   slow   hold  clk               -0.518    -248.973     37306

The table below compares the two whole runs.

===================================  ==================  ==================
Figure                               Run 14              Run 15
===================================  ==================  ==================
Verdict                              FAIL, 25 passed     PASS, 29 passed
Setup slack, func slow (ns)          +0.246              +0.372
Hold slack, func fast (ns)           +0.074              +0.076
Power, workload (mW)                 167.1               166.9
Static drop, VDD / VSS               1.02% / 0.97%       1.02% / 0.97%
Port skew, clk slow (ns)             not read            0.050
Cells (sign-off count)               144,860             144,860
Synthesized cells, sign-off count    150,880             150,880
Coverage, lines / branches           99.88 / 99.66%      99.88 / 99.66%
Mutants caught, all / control        30/30, 19/20        30/30, 19/20
``rtl`` points on random cycles      undecided           264 of 58,290
DRC markers                          0                   0
LVS                                  10 of 10            10 of 10
Global-route overflow (tracks)       2,210               1,083
===================================  ==================  ==================

The static drop at the workload is 12.2 mV on VDD (1.02%) and 11.6 mV on VSS (0.97%) at 166.9 mW, against the
1.6% limit. It lies above the design review's estimate of about 0.9% (11 mV). The four-lane workload takes
166.9 mW against release 1.0's 126.5 mW, on a die 34% larger with the same twelve supply pins.

5 Strip crossings
=================

The macro strips block Metal1 to Metal4, so vertical wires cross a strip only through its four gaps and the two
corridors, and Metal5 runs along it. The table below counts, on run 15's routed layout, the nets with pins on both
sides of each strip, and the signal wires on Metal5 over it. Global routing left no overflow on Metal5 (28.2% of its
tracks used over the die), and 1,083 tracks of overflow in all (Metal2 670, Metal1 231, Metal3 127, Metal4 55), which
detailed routing cleared.

=======  ==========================  =====================  ===========================================
Strip    Nets across (gaps,          Metal5 nets over the   Metal5 wires over each macro's centre, of
         corridors)                  strip                  282 tracks
=======  ==========================  =====================  ===========================================
Lane 0   30                          1                      0, 0, 0, 0, 0
Lane 1   579                         9                      0, 0, 0, 0, 0
Lane 2   654                         28                     4, 0, 0, 0, 3
Lane 3   697                         16                     0, 0, 0, 0, 0
=======  ==========================  =====================  ===========================================

Each lane's logic lies below its own strip, so no lane's data crosses a strip. The crossings are the shared units'
wires between the south band and the lanes above (aligner, selector, register file, BIST, resets, clock and scan),
which add up towards the south.

6 Worst paths
=============

``make worst-paths`` on run 15's reports gives setup +0.372 ns in ``u_lane[3].u_dec_a.u_keyeq`` (from
``solver_update`` to ``delta[4]``) and +0.396 ns in ``u_lane[2].u_dec_m.u_keyeq``, recovery +0.427 ns into the
register file's counters, hold +0.076 ns at lane 1's merged-decoder SRAM (``A_BIST_REN``) and +0.088 ns at lane 1's
deskew SRAM data pins at the fast corner, and in shift mode setup +12.835 ns (``u_tap.tdo`` to ``scan_out[15]``)
and hold +0.098 ns.

A fresh clone of commit 8f7c85a passed ``.ci/run`` with an empty home in 77 minutes, with the sign-off's jobs on 4
cores while run 15 ran: the four-lane function checks, flow, early check, own checks and final-netlist proof, the
three-lane proof and its self-test, release 1.1's own CI in its work tree, and the layout check on the rebuilt
release 1.0 layout, which passed with release 1.0's spare reach and chain ends as its listed misses.

7 Not run or not counted
========================

The sign-off mutant check leaves one survivor, 101: lane 3's merged-decoder Chien ``last1`` register without its
reset. With ``test_mode`` low the synchronized reset always sees clock edges, which clear it, and the extra pulse
that it could give rewrites a fail flag with values that are 0 after reset, so no port shows it. The kit's extra
DRC rules are left out, as for the three-lane block. Power and drop rest on the SRAM's typical view. The ``rtl``
check rests 264 of 58,290 compare points on random cycles. Not run for release 2.0 yet: the hand-off views and their
check against flat timing, the port timing report, and a ``--release`` run.
