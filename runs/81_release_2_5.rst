=====================================================================================
Runs 81 to 87: release 2.5, the run of releases without a branch, laid out again
=====================================================================================

Release 2.5 repairs the one open fault of release 2.4's aligner: frames were sent twice when a branch ran beyond the
aligner's record across four or more tag restarts. Run 81 holds the bench cases before and after the repair, run 82
the first layouts of the repaired RTL, run 83 the mutation check of the new RTL, runs 84 and 85 two layouts with
changes to the ``clk`` tree, and run 87 the sign-off of the release layout.

1 Repair (run 81)
=================

Release 2.4 kept the run of releases that went without a branch as its current sequence and three earlier ones, each
as its first tag and span, and judged a copy beyond the record by those ranges. A fourth tag restart within the lag
pushed the oldest sequence out. The later branch's copy of a frame of that sequence was then neither owed by the
record nor in the run, so it started a new sequence and left again. That release carried the branch and cleared its
run, and its following copies continued the new sequence and left again as well. Any fixed number of kept sequences
leaves the case one restart past it.

The repair judges such a copy by position instead of by tag ranges. A branch's copies come in the order in which the
frames left, so the aligner keeps for each branch a signed count that goes up by each release without it and down by
each of its start beats at the port, whatever becomes of the copy. While the count is above 0 the run holds frames
that the branch has not started, and a copy that does not continue the sequence and has no partner at the other
branch's head is late. A release that carries the branch sets the count to minus the branch's start beats after the
released copy's own, which each slot keeps as the index of its start beat, so a branch that is ahead keeps its lead
through the release. The first version of the repair cleared the count at such a release, and ``review_cases`` then
failed in two cases whose earlier branch had started two more copies before its pair left (tags 4500 and 7000 were
dropped or left unexpected, 51 and 25 checks failed). 4,096 cycles without a start beat on either branch clear the
count, so a branch that returns after both were silent is judged by its tags again. The current sequence's range and
the record stay as they were. The reference model keeps the same count and judges by it.

"Before" is the bench of commit 4ea807a run on release 2.4's RTL (commit dbe8c8a, the bench's ``ID`` set back to
0x54570204), and "after" the same bench on the RTL of commit 4ea807a. Both were Verilator builds of the bench with
the sign-off's sources and each run alone. The bench prints the first five failures of a kind; for the count of frames
sent twice a scratch copy of the bench printed every one.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - ``tags`` case, A 100 cycles behind B for four frames and then behind by
     - Frames
     - Before: frames sent twice
     - After
   * - 5,000 cycles, restarts at frames 6, 10, 14, 18 (tags 22000 on)
     - 49
     - 16 (from tag 22004)
     - none
   * - 5,000 cycles, restarts at 6, 9, 12, 15, 18 (22100)
     - 49
     - 16
     - none
   * - 9,000 cycles, restarts at 6, 14, 22, 30 (22200)
     - 65
     - 32
     - none
   * - 5,000 cycles, restarts at 6 and 10 (22300)
     - 49
     - none
     - none
   * - 5,000 cycles, restarts at 6, 10, 14 (22400)
     - 49
     - none
     - none
   * - 5,000 cycles, restarts at 6, 10, 14, 18, 30, B stops after frame 29 (22500)
     - 49
     - 16
     - none; A's frames from 30 leave once
   * - A silent from frame 4, B to frame 20 with four restarts, both silent, A back 10,000 cycles after B's last
       start with tags 5,000 on (22600)
     - 21 and 4
     - none
     - none

Before the repair ``tags`` failed 645 checks; after it ``tags`` and the other eleven bench runs passed. The earlier
cases of frames sent twice stay in the bench and pass: those of release 2.2's repair (tag 765 after both branches
were down in ``failover``; a tag jump, tags 1207 and 21208, a branch about ten frames out of the window, tags 1304
to 1313, and tags 1400 to 21402 after ``rst_n`` in ``tags``), the record's (tags 1500 to 1533) and those of releases
2.3 and 2.4 (A 5,000 and 9,000 cycles behind with none, one and two restarts, tags 1700 to 2064). The last case of
the table passes before the repair as well. It holds the clear after 4,096 silent cycles, without which, by reasoning,
the count would drop A's first frames; a bench without the clear was not run.

2 Layouts of the repaired RTL (runs 82 to 86)
=============================================

Every layout is ``make ci-flow`` with 8 threads, then ``make -j4 handoff-ci`` and ``make clock-report``, each in a
build folder of its own under the scratch disk, on the RTL of commit 4ea807a.

Run 82 first stopped in the floorplan stage on a development version of the repair: the smaller aligner (125,638
um2 of cells against release 2.4's 141,244) left the south band 149 um to hold, and the four lane bands, each rounded
to the nearest row, took 5.2 um more than their share, so the south band had 143.64 um. The lanes now take whole rows
by largest remainder after the south band's share (commit 696ce04). The second try stopped in the sizing for fill:
one net of a slew buffer kept a ring after three rounds of the wiring mend, which moved its driver east each time;
rounds 4 and 5 now move the driver a row north and south (same commit). The third try, on the RTL of commit 4ea807a,
passed the flow check, and it is run 82's layout in the table below.

In run 82 the latest ``clk`` registers captured the read data of lane 2's deskew A SRAM at 2.413 ns at slow with
fill. Their wrapper's clock gate, moved below the macro as in release 2.4, was clocked by a ``sg13g2_buf_1`` leaf that
drove the long wire to the gate with a slew of 0.31 ns and 0.353 ns of delay. Run 84 sizes such a leaf up to
``sg13g2_buf_8`` (one leaf in that layout). Its capture registers then came earlier, but the macro offset grew to
0.554 ns, because the macro on the gate's output now led the registers' mean by that much, while its capture
registers sit three buffer levels below the gate. Run 85 hangs each macro's clock pins on the first buffer of its
gate's branch (every gate drives one), which keeps the macro ahead of its capture registers by two levels (commit
85b0518). Run 85's noise check then failed on three clock nets on the router's parasitics, which the noise rounds
leave as the tree builder made them: a ``sg13g2_buf_2`` leaf that clocks two syndrome registers 160 um apart in lanes
0 and 1 at 0.335 of the supply at slow and 0.330 at fast, and two upper nets at 0.303 and 0.302 at fast. Run 86 sizes
the tree buffer of each clock net on the last round's list one step up (commit 52c9f8a), which took the leaf to
0.263 and 0.269 and left one net over the limit: ``clknet_3_4_0_clk``, a third-level net driven by a
``sg13g2_buf_16``, at 0.302 at fast on the router's parasitics (0.119 at most on the hand-off parasitics). Run 86 is
the release layout, and its clock and noise misses are rows of ``signoff/pending`` (commit 1e99b64).

=================================  ================  ================  ================  ================  ==============
Check                              Run 82            Run 84            Run 85            Run 86 (release)  Run 79 (2.4)
=================================  ================  ================  ================  ================  ==============
Flow check, setup / hold           +0.253 / +0.034   +0.218 / +0.064   +0.137 / +0.052   +0.137 / +0.021   +0.124 / +0.060
``clk`` slow fill, insertion/skew  2.413 / 0.372     2.299 / 0.314     2.265 / 0.284     2.252 / 0.271     2.320 / 0.248
``clk`` slow no fill               2.202 / 0.342     2.150 / 0.303     2.092 / 0.230     2.105 / 0.272     2.206 / 0.233
``clk`` typ fill                   1.580 / 0.225     1.530 / 0.220     1.498 / 0.190     1.506 / 0.198     1.528 / 0.169
``clk`` fast fill                  1.119 / 0.162     1.076 / 0.155     1.061 / 0.142     1.069 / 0.150     1.077 / 0.142
Macro offset, slow fill            0.513             0.554             0.409             0.407             0.488
Noise check                        not run           not run           3 clock nets      1 clock net at    PASS, worst
                                                                       over, worst       0.302 (listed)    0.298
                                                                       0.335
=================================  ================  ================  ================  ================  ==============

Run 86's timing with the fill tied to ground gives setup +0.136 ns at slow and hold +0.083 ns at fast in both modes,
and its model check passed 567 figures at each of the six sets. Its ``clk`` tree has a lower insertion delay than
release 2.4's at every corner and bound, and a larger register skew. Its latest registers are lane
2's merged Chien registers (2.252 ns at slow with fill) and its earliest lane 2's merged key-equation registers
(1.981 ns). The bulk of the tree still arrives at about 2.11 ns.

3 Mutation check (run 83)
=========================

Run 83 is ``signoff run signoff/tubeworm4.toml --only mutants -j 6`` on commit a6faeeb (the RTL and bench of commit
4ea807a), in 1,462 s. It caught 30 of 30 mutants of the draw over all modules and 19 of 20 in control logic, where
the survivor is mutant 102, which ``make mutant-101-proof`` proves unobservable. Release 2.4's survivor, bit 4 of an
entry's age in the release record stuck at 1, is mutant 27 of this draw and was caught by ``tags``, whose record
cases of commit 094b694 it meets. Mutant 1 of this draw inverts the start beats that reset the idle counter of the
new count, and ``tags`` caught it.

4 Sign-off (run 87)
===================

Run 87 is ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` in run 86's build folder at commit 1e99b64.
Make found every stage of run 86 up to date by the content of its inputs and laid nothing out again. It ran the
hand-off views' checks, the clock report (which passes the ``clk`` misses only within row
``project:clock_report_2_5``), the noise check (which passes ``clknet_3_4_0_clk`` only within row
``project:noise_2_5``), the project's own checks (layout, scan shift, four-state and idle, each with its
self-test), the final-netlist proof and the proof of mutant 101, and then ``signoff run signoff/tubeworm4.toml -j 14
--record``. It ended in SIGNOFF PASS with 29 checks passed and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable, and wrote its 24 figures to ``runs/signoff.csv``. No release pass (``signoff run
--release``) was run on release 2.5.

=================================  ==========================================================================
Check                              Run 87 (run 80 of release 2.4 before)
=================================  ==========================================================================
Slack, without fill                ``func`` setup +0.313 ns at slow (+0.258), hold +0.079 ns at fast (+0.094);
                                   ``shift`` hold +0.096 ns; 39 of 39 items
Clocks                             port skew 63 ps in ``func`` and 64 ps in ``shift`` at slow (71 and 77)
Power and drop                     203.1 mW at the workload at typ (204.1); drop 1.257% (15.1 mV) on ``VDD``
                                   (1.228%), 1.170% (14.0 mV) on ``VSS`` (1.164%)
Size                               157,106 synthesized cells, 150,622 without buffers and ties
Bench and gate-level runs          12 of 12 bench runs; 24 of 24 gate-level runs
Coverage                           99.89% of lines (1,797 of 1,799), 99.47% of branches (947 of 952)
Mutants                            30 of 30, 19 of 20 in control logic (survivor 102)
Equivalence                        ``equiv`` 6 of 6 items; ``rtl`` 7 of 7 items
DRC, LVS                           0 markers on 590 rules with density; 298,873 instances, 180,804 nets and
                                   310 ports compared, 0 faults
=================================  ==========================================================================

Two of the five uncovered branches are the new count's saturation at -32,767 and 32,767 frames
(``rtl/tw_align.sv`` lines 848 and 852), which no bench run reaches. The worst setup path without fill runs inside
lane 3's branch B key equation, from ``locator[0][2]`` to ``delta[3]``, and the worst hold path at fast from lane 0's
BIST address to ``A_BIST_ADDR[7]`` of lane 0's merged decoder SRAM. The 'tool:' row of the parasitics was tried again:
the capacitance entries of the sign-off's slow SPEF sum to 1,565,886, the same as the hand-off's extraction without
fill, against 1,691,269 with every fill shape tied to ground (both in the files' own unit), so the row stays.

5 Listed misses and open items
==============================

The ``clk`` tree misses the specification's latest insertion delay at every corner and fill bound, and its register
skew at the slow and typical corners: 2.252 ns and 0.271 ns at slow with the fill tied to ground against 2.00 ns and
0.20 ns (row ``project:clock_report_2_5``). The project's noise check finds ``clknet_3_4_0_clk`` at 0.302 of the
supply on the router's parasitics at fast against 0.30 (row ``project:noise_2_5``), after one attempt. The design is
not signed off while these misses stand.

The following weaknesses of the repair were found by reasoning and are not driven by the bench:

- A frame that the running branch does not deliver, while the later branch does, is a start beat of the later branch
  for which no release went without it, so the count falls one short. At the end of a replay beyond the record, the
  later branch's last copies then go by their tags alone, and one that lies in an earlier sequence than the current
  one leaves again.
- A branch that loses frames while it is silent returns with a count above 0, and its copies that do not continue
  the sequence are dropped as late until the count is used up. That matters when the other branch stopped meanwhile,
  or when the branch comes back earlier than the other at a tag restart, whose first copies then leave with the
  other branch alone. 4,096 cycles without a start beat on either branch clear the count.
- A copy resent with the tag of a cut copy, or a start beat without a frame, counts as a frame of the branch.
- The count stops at -32,767 and 32,767 frames.

Not run: a release pass (``signoff run --release``) and a CI trial on a fresh clone of release 2.5, a bench without
the count's idle clear, and the protocol models, which hold neither the record nor the count.
