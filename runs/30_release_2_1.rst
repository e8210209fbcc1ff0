=====================================================================================
Runs 30 to 44: release 2.1, clock trunk trials, noise ECO and both fill bounds
=====================================================================================

Release 2.1 was to be a new layout of release 2.0's RTL with a ``clk`` trunk laid out from the floorplan and quiet
reset and test-control nets. Run 30 rebuilt release 2.0's layout with the flow of commit ea72621 and measured its
clocks and noise against the new budgets and limit. Runs 31 to 33 and 35 to 40 are trial layouts with the trunks,
run 34 rebuilt release 2.0 from its commit, and run 37 was a first release run that stopped on the flow check. Every
trial layout missed the clock budgets, and each one put through the flow check or the layout check broke a target
held from release 2.0, so release 2.1 keeps release 2.0's layout flow and trees. Run 41 signed off commit 315c700,
a candidate with release 2.0's layout and the noisy ``scan_en`` leaves listed. Run 42 added a noise ECO after
routing, which brought every net under the noise limit, and runs 43 and 44 are the release runs of commit 3259f87.

1 Baseline (run 30)
===================

Run 30 is ``make final`` with the flow of commit ea72621, in a development build on 8 threads. Its layout is
release 2.0's: the flow of that commit is release 2.0's, and the fill ECO sized the same 34 cells as run 25. The
clock report of the new budgets and the noise check were run on it with the scripts of release 2.1, on OpenROAD's
parasitics with the fill tied to ground and without fill, and the noise check also on the router's own parasitics.

=======  ======  =======  ===================  ==================  =================
Clock    Corner  Bound    Insertion (ns)       Register skew (ns)  Macro offset (ns)
=======  ======  =======  ===================  ==================  =================
``clk``  slow    fill     2.071 to 2.659       0.400               0.355
``clk``  slow    no fill  1.940 to 2.445       0.314               0.312
``clk``  typ     fill     1.351 to 1.773       0.296               0.261
``clk``  typ     no fill  1.276 to 1.634       0.237               0.221
``clk``  fast    fill     0.934 to 1.249       0.232               0.197
``clk``  fast    no fill  0.885 to 1.155       0.189               0.170
=======  ======  =======  ===================  ==================  =================

Against the budgets of release 2.1 every corner and bound of ``clk`` misses both its latest insertion delay and its
register skew.

The noise check found no reset or clock net over the limit of 0.30 of the supply, and the test-control nets below
over it.

=======  ===========  ====================  =================  ============  ==============
Corner   Parasitics   Test nets over 0.30   Worst test net     Worst reset   ``trst_n``
=======  ===========  ====================  =================  ============  ==============
slow     fill         21 of 3,403           0.416              0.157         0.001
slow     no fill      25                    0.437              0.168         0.001
fast     fill         15                    0.409              0.129         0.001
fast     no fill      20                    0.430              0.136         0.001
slow     router's     86                    0.542              0.254         0.144
fast     router's     81                    0.543              0.250         0.179
=======  ===========  ====================  =================  ============  ==============

The failing nets are leaves of the ``scan_en`` tree that feed scan-enable pins, mostly of clock gates. Repair drove
them with ``sg13g2_buf_1`` and ``sg13g2_inv_1`` cells (6.3 kOhm holding resistance at slow) over 45 to 145 fF of
wire, with neighbours at the least spacing making up 44% to 56% of the capacitance. The kit's extraction rules
count coupling only at the least spacing of Metal2 to Metal5, so the hand-off parasitics give ``trst_n`` 0.1 fF
of coupling where the router's own parasitics give 34.2 fF, along 240 um of Metal1 beside ``prdata[15]``.

2 Clock trunks (runs 31 to 40)
==============================

Cause
-----

Release 2.0's tree was one call of the tree builder, which chose its own upper levels. Its 74 clock gates hang
at the leaf level of that tree, and the tree behind a gate, from the gate through a buffer it drives alone and
three to five levels of clusters of eight, takes 0.7 to 1.35 ns at the slow corner on placement estimates. The
builder balanced the rest of the tree against these branches, so the latest insertion delay is set by the deepest
gate trees, and its 0.15 ns skew bound held on estimates but not on routed wires with fill.

Trials on placement estimates
-----------------------------

The trunk was first laid out as an H structure from the ``clk`` pin through the macro gaps to 20 taps, with the
tree builder making a tree under each tap. Read on placement estimates at the slow corner, the trials gave the
following arrivals at the register clock pins.

==========================================================================  ===================  ==========
Trial                                                                       Arrivals (ns)        Spread
==========================================================================  ===================  ==========
Taps and gate outputs in one call of the tree builder                       1.60 to 3.03         1.43
Gate trees built first, then the taps, gates on the taps                    1.67 to 2.23         0.57
Gate trees first, each gate clocked from its trunk row                      1.49 to 2.13         0.64
As before, deep gates from the branch above the row, trim to the latest     1.63 to 2.09         0.46
==========================================================================  ===================  ==========

Listed in one call, the gated trees are not balanced against the rest. Built first, each tap's tree is balanced
against the gates on it, and the spread lies between taps. Clocking the gates from the trunk saves the tap cell and
a leaf buffer ahead of each gate, about 0.3 ns. The trim buffers at the branch inputs (``sg13g2_buf_1``, about
0.115 ns each) close the spread between branches to within a trim step.

Routed trials
-------------

The routed trials follow, with the clock report at the slow corner (register skew and latest insertion delay with
fill, macro offset without fill, which the sign-off reads) and the checks that stopped them. A dash marks a figure
that the run did not read.

====  ====================================================================  ======  ======  ======  =============================
Run   Layout                                                                Skew    Insert  Offset  Checks
====  ====================================================================  ======  ======  ======  =============================
30    release 2.0                                                           0.400   2.659   0.312   all pass (runs 25 and 34)
31    trunk, gate trees first, trim on placement estimates                  0.311   2.328   0.320   not run
32    as 31 with the reset and test-control trunks and a trim on the        0.245   2.561   0.511   not run
      parasitics with fill after routing
33    as 32, control leaves by repair, sized and spaced                     \-      \-      \-      sizing for fill stopped
35    as 33 with the tree builder's control trees, leaves sized and spaced  \-      \-      \-      fill ECO wiring fault
36    as 32 with macros trimmed back after the fill trim                    0.270   2.819   0.446   noise pass
37    release run of run 36's code                                          \-      \-      \-      flow check: hold -0.400 ns
38    as 36 without the trim after routing                                  0.557   2.687   0.624   flow pass, layout fail
39    as 36 with hold repaired after the trim                               \-      \-      \-      flow check: setup -0.119 ns
40    as 38 with a trim on global routes and macros trimmed there           0.483   2.864   0.491   flow pass, layout fail
43    release 2.1: release 2.0's trees, noise ECO after routing             0.388   2.648   0.310   all pass
====  ====================================================================  ======  ======  ======  =============================

Run 31 met neither target: 0.311 ns of skew and 2.328 ns of insertion delay with fill. Its first attempt stopped in
the wiring ECO on a net whose ring came back every round, and the ECO now moves every cell of such a net. Run 32
added the reset and test-control trunks and a second trim, chosen by the sizing for fill on the probe's parasitics
with the fill tied to ground and placed and routed by the fill ECO: 134 trim buffers, 1,101 cells moved and 2,381
nets routed again. Skew fell to 0.245 ns, but every branch then waited for the latest, which put the latest
insertion delay at 2.561 ns and the macros 0.511 ns ahead of the registers' mean without fill, over the 0.50 ns
that sign-off allows a macro. Run 36 trimmed the macros back, and its noise check passed on every net of the three
classes, worst 0.258 of the supply on the router's parasitics, with ``trst_n`` at 0.006 (0.179 in run 30).

In runs 33 and 35 the control nets' local trees took far more wire: 5,752 and 5,948 control nets, 3,684 and 3,836
drivers sized to 4x and up to 5,676 nets on the spacing rule, with global-route overflow of 3,471 and 2,655 tracks
against 1,968 in run 32. The ``clk`` trunk's branch nets, which also clock the deep gates, then detoured, and the
probe's branches ended as late as 2.84 and 2.81 ns.

Run 37, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 995d5e4 (run 36's code), stopped on the
flow check: the trim after routing comes after hold repair, and the macros that it held back lost hold at their
inputs, -0.400 ns at slow and -0.148 ns at fast, worst from lane 0's BIST address register into lane 0's branch A
decoder SRAM. With
that trim off (run 38) the flow check passed, but skew rose to 0.557 ns and the macro offset to 0.624 ns, and the
layout check failed on two targets held from release 2.0: the decap share was 47.5% (at least 50%), and ten port
cells, hold buffers of receive pins, stood up to 163.5 um from their pins (at most 100 um). Repairing hold after
the trim (run 39) put delay cells on a BIST data net that fans out along a chain of 27 buffers to an SRAM's BIST
data pins, and its far pins then missed setup by 0.119 ns. Trimming on global routes instead, ahead of the hold
repair (run 40), passed the flow check with +0.177 ns of setup and +0.084 ns of hold, but left 0.483 ns of skew,
2.864 ns of insertion delay, decap at 47.0% and 13 port cells beyond 100 um.

The cause common to the trials is the deep clock-gate trees: a gate and its tree take 0.7 to 1.35 ns, every other
branch has to wait for them, and where they hang on the trunk's branch nets those nets grow long and slow the rows
behind them (0.78 ns from the lower east branch cell to the lane 3 row at slow with fill in run 36). Each trial took
more clock and hold cells than release 2.0, and the decap share, which release 2.0 meets by 0.9 points, was the
first target to go. A next attempt would give the deep gates branch cells of their own, so that the row nets stay
short, and trim only ahead of hold repair. The trunk code stands in the commits of runs 31 to 40 (up to b8c8b8e),
and commit 0aa559c returns the flow to release 2.0's.

3 Noise ECO (run 42)
====================

Cause
-----

The failing nets of run 30 are leaves that repair drove with 1x cells over long wires beside switching neighbours.
With 6.3 kohm of holding resistance and 45 to 145 fF, a leaf's time constant (0.3 to 1.0 ns at slow) is 3 to 40
times the neighbours' edges (26 to 97 ps), so the peak comes close to the charge-sharing bound Cc / C, and
that bound is 0.44 to 0.56 with neighbours at the least spacing. A stronger driver alone lowers the peak little
(0.463 for the one 2x leaf), so the spacing must go too. The trunks of runs 32 to 40 did both for every control net,
5,752 nets in run 33, which took far more wire than the layout could spare.

Fix
---

A stage after the wiring ECO extracts the routed design with the router and writes its netlist, and the noise check
selects, on those parasitics at the slow and fast corners, every net over 0.20 of the supply. That leaves 0.10 of
the limit for the fill, the final extraction and the nets that the rerouting moves. The next stage gives each
selected reset and test net a 4x driver where it had a weaker one and a non-default rule of twice the spacing,
legalizes the cells that grew and routes again every net of a cell that grew or moved. Clock nets are left as the
tree builder made them, and the check holds them on the final layout. The selection fails on a net or a run without
a figure, and the noise check's self-test holds that case.

Run 42 is ``make final`` with that flow in a development build on 8 threads, followed by the flow check, the
hand-off, the clock report, the noise check and the project's own checks. Its placed and routed designs are those
of run 30 byte for byte up to the wiring ECO. The selection took 408 nets, of which 76 clock nets were left alone,
and the ECO put 332 nets on the rule (317 test-control and 15 reset nets) and sized 327 drivers (220
``sg13g2_buf_1``, 102 ``sg13g2_inv_1`` and 5 ``sg13g2_buf_2``). Legalization moved 1,795 cells, and 3,771 nets were
routed again with no router marker and no wiring fault. The global router's incremental pass left an overflow of
586 and rerouted those nets together with their neighbours before detailed routing. The stage timing was within 1 ps of the wiring ECO's, and the
sizing for fill then grew 39 cells (34 in run 30). The noise figures before and after follow, as the worst net of
each class.

=======  ===========  ====================  =====================  ============  ============  ==============
Corner   Parasitics   Test over 0.30        Worst test, 30 / 42    Worst clock   Worst reset   ``trst_n``
=======  ===========  ====================  =====================  ============  ============  ==============
slow     fill         21 / 0                0.416 / 0.251          0.118         0.161         0.000
slow     no fill      25 / 0                0.437 / 0.258          0.129         0.167         0.000
fast     fill         15 / 0                0.409 / 0.223          0.113         0.138         0.000
fast     no fill      20 / 0                0.430 / 0.228          0.138         0.145         0.000
slow     router's     86 / 0                0.542 / 0.289          0.275         0.267         0.143
fast     router's     81 / 0                0.543 / 0.297          0.287         0.268         0.178
=======  ===========  ====================  =====================  ============  ============  ==============

The clock, reset and ``trst_n`` columns are run 42's. ``trst_n`` stays at 0.178 at most (0.179 in run 30), since
its 0.179 lies under the selection's bound. The worst nets after the ECO are two selected ``scan_en`` leaves with
their new 4x drivers (0.297 and 0.289 on the router's parasitics at fast) and unselected leaves whose neighbours
were routed again, such as a 1x leaf that rose from 0.171 on the probe to 0.280 at fast. The margin is small, and a
later release can take the selection's bound lower or select again after the first ECO.

The held targets passed in run 42 with the figures of section 5. The clock report moved by at most 12 ps
(2.648 ns and 0.388 ns at slow with fill against 2.659 and 0.400 ns), and the pending row of the ``clk`` misses
takes the new figures, while the row of the noise misses is removed.

4 Hand-off at both fill bounds
==============================

The hand-off writes SPEF and Liberty at the slow, typical and fast corners with the fill tied to ground and without
fill. On release 2.0's layout (run 30), the fill tied to ground adds 8.8% of wire capacitance (slow:
1,804,403 fF against 1,658,335 fF), and at the fast corner ``clk`` arrives 46 to 114 ps later with it at the 17,924
register and macro clock pins, and the merged port's earliest clock to output lies 71 to 116 ps later with it. The
port timing summary therefore takes each pin's earliest clock to output and hold from the fast corner without fill,
and its latest clock to output and setup from the slow corner with fill. On release 2.1's layout (run 43) the slow
extraction holds 1,810,159 fF with the fill tied to ground and 1,664,539 fF without, 8.7% apart.

The sign-off's extraction was tried again on run 43's layout for the 'tool:' row of ``signoff/pending``. Its slow
SPEF holds 1,664,539 fF over 172,636 nets, the same total as the hand-off's extraction without fill, so sign-off
1.6d still leaves the metal fill out, and the row stays with the timing with fill standing in.

5 Release runs (runs 43 and 44)
===============================

Run 43 is ``make signoff SIGNOFF_FLAGS=--record CORES=14`` on commit 3259f87, in the clone of run 34 moved on to
that commit, with its build folder emptied and an empty home, beside the locked limits. The make call built the
layout from the RTL, wrote every hand-off view at both fill bounds with the port timing, the model check and the
timing with fill, ran the clock report, the noise check, the project's own checks, the final-netlist proof and the
proof of mutant 101, and then the sign-off. It ended with exit 0 after 93 minutes in SIGNOFF PASS with 29 checks
passed and wrote 24 figures, which commit 222a411 holds. The lock check passed 3 of 3 items. The sign-off's last
lines follow.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2649 s
   PASS  drc          3 of 3 items passed, 3053 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tubeworm4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against run 41 on release 2.0's layout, whose recorded figures equal run 25's, the sign-off gave the figures below.

=============================  ===================  ===================
Figure                         Run 43               Run 41
=============================  ===================  ===================
Setup, ``func`` slow           +0.380 ns            +0.396 ns
Hold, ``func`` fast            +0.078 ns            +0.076 ns
Setup, ``shift`` slow          +12.802 ns           +12.835 ns
Hold, ``shift`` fast           +0.097 ns            +0.098 ns
Power, busy window             195.66 mW            195.59 mW
Clock tree power               36.46 mW             36.48 mW
Static drop, ``VDD``           1.178% (14.1 mV)     1.178% (14.1 mV)
Static drop, ``VSS``           1.126% (13.5 mV)     1.126% (13.5 mV)
Cell area                      2,782,074 um2        2,779,888 um2
Wire length                    9,443,829 um         9,430,612 um
Port skew, ``clk`` slow        52 ps                50 ps
DRC markers, LVS               0, 10 of 10          0, 10 of 10
=============================  ===================  ===================

The worst setup path is lane 2's merged key equation (``gamma[0]`` to ``lambda[130]``) in both runs, and the worst
hold path at fast now runs into ``A_DIN[12]`` of lane 1's deskew SRAM A.

The layout is run 42's: the noise ECO's list of nets and the DEF after it are byte for byte those of run 42. The own
checks gave the figures below, with run 41's on release 2.0's layout beside them.

=============================  =================================================  =================================
Check                          Run 43                                             Run 41
=============================  =================================================  =================================
Flow check                     PASS: setup +0.178 ns and hold +0.275 ns at slow,  +0.194, +0.269, +2.541 and
                               +2.542 and +0.049 ns at fast in ``func``           +0.050 ns
Layout check                   12 of 12: decap 50.9%, farthest port cell          the same three figures
                               93.2 um, spare reach 242.9 um
Model check                    566 figures in each of six sets, no failure,       566 figures a set, largest
                               largest 12.5 ps                                    12.5 ps
Port timing summary            100 receive and 83 merged pins, every figure       the same
                               present
Timing with fill, ``func``     setup +0.224, +2.333 and +2.646 ns, hold +0.296,   setup +0.246, +2.335 and
                               +0.167 and +0.084 ns at slow, typ and fast         +2.647 ns, hold +0.296, +0.173
                                                                                  and +0.084 ns
Clock report                   PASS with the 12 ``clk`` misses of the pending     PASS with run 30's 12 figures
                               row at run 43's figures
Noise check                    PASS, every net within the limit, nothing listed   PASS with 248 listed figures
Final-netlist proof            EQUIVALENT                                         EQUIVALENT
Mutant 101 proof               PASS in 20 s, self-test cases failing as required  PASS in 16 s
=============================  =================================================  =================================

Run 44, the release pass (``signoff run --release -j 14``) on run 43's build at commit 222a411, had passed the checks
up to the IR drop check after 31 minutes when the machine restarted, and it ended without a verdict. It was not
repeated, since release 2.2 replaced the layout.

Run 41 was ``make signoff SIGNOFF_FLAGS=--record CORES=14`` on commit 315c700, a candidate of release 2.1 without
the noise ECO, in the same clone with an empty build folder and an empty home. Its layout was release 2.0's, byte
for byte that of run 30, and it listed the noisy ``scan_en`` leaves as an open item. It ended in SIGNOFF PASS with
29 checks passed after 70 minutes, with all 24 recorded figures equal to run 25's, and its release pass was not run
because the noise ECO replaced the candidate.

6 Release 2.0 rebuilt from its commit (run 34)
==============================================

Run 34 is ``make release-2.0-signoff CORES=8`` in the clone of the release runs, made from commit 5c05d49 with an
empty build folder and an empty home, before that clone was moved on to the release commit. It made release 2.0's
work tree from commit 6336018 outside the clone's build folder (``RELEASES=/var/cache/tubeworm/rel20``), so that
the build folder stayed empty for run 39, and ran release 2.0's own ``make signoff`` there with the run list of
commit f21e3cf, which holds run 25's figures. It ended with exit 0 after 86 minutes. The lock check was not
applicable because the work tree has no copy of the locked limits beside it, as in the rebuilds of releases 1.0 and
1.1. The sign-off's last lines follow.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3535 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tubeworm4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared all 26 recorded figures with run 25's and found them equal.

7 Not run or left open
======================

* The ``clk`` trunk and the reset and test-control trunks are not in the release, and the ``clk`` budgets stay missed
  as the open item of ``signoff/pending``.
* The worst nets of the noise check are within 0.003 and 0.011 of the limit on the router's parasitics at fast. The
  estimate leaves out timing windows, noise through buffers and the receivers' dynamic immunity.
* The trials' layouts were not signed off, and runs 31 to 33 and 35 ran neither the flow check nor the layout check.
  Run 42 ran no sign-off, which run 43 did on the same layout.
* The sign-off's extraction still leaves the metal fill out (the 'tool:' row); the timing with fill stands in.
* Not run: the kit's extra DRC rules, dynamic drop, a scan capture test, the protocol models. Power and drop rest on
  the SRAM's typical view.
