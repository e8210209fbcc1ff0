=====================================================================================
Runs 77 to 80: release 2.4, aligner repairs, the clk tree and decap
=====================================================================================

Release 2.4 repairs three faults of release 2.3's aligner, found by driving the ports with input that the interface
specification allows, and lays the block out again with two changes of the flow, which take the ``clk`` tree and
the decap share that release 2.3's layout missed. Run 77 holds the trials of those flow changes on release 2.3's
layout, run 78 is a development layout of the repaired RTL, run 79 the release layout and run 80 its sign-off.

1 Repairs
=========

The table gives each repair with the bench cases that hold it. "Before" is the bench of commit 1323793 run on the
RTL of commit a01840a (release 2.3's RTL, with the bench's ``ID`` set back to 0x54570203), and "after" the same
bench on the RTL of commit 1323793. Both were built as the sign-off builds the bench and ran ``review_cases`` and
``tags`` alone. The sign-off of run 80 ran all twelve bench runs on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 40

   * - Item
     - Fault and repair
     - Bench cases
     - Before the repair
   * - 1
     - The deskew reads of a release whose copies were all cut went on, and one of them could meet the first
       store of the next frame, whose release then read word 0 before the held write. The reads of such a release
       now stop once its last copy is cut.
     - ``review_cases``: read after a release all cut, copies of 5, 9, 13, 33 and 253 beats, with and without 6
       shared errors a lane, at skew 3, and after ``rst_n`` with the next copy cut at beat 5
     - tag 7604 left with status 0x24 in every lane where 0x20 was due and 4 symbols too many in A_SYMBOLS; with 6
       shared errors tags 7624, 7664 and 7704 left with 41 to 46 wrong symbols and status 0xE1 where 0x26 was
       due. After ``rst_n`` the write path's assertion failed, and with it taken out the frame left with a stale
       word
   * - 2
     - The spacing of a release whose copies were all cut ended 2 cycles before its last cut at the pins, since
       the compare stage took the void flag that the arrival side had just set. The flag now reaches the spacing
       and the held marks 2 cycles later.
     - ``review_cases``: spacing of a release all cut, B's copy cut 1, 2, 3, 10 and 50 cycles before A's, and
       10 cycles before at skew 3
     - tag 7904 left at 199,926, 257 cycles before its planned cycle and 60 cycles after its later start, and
       tag 7903 never left, with the same for B 1, 2, 3 and 50 cycles before A (SKEW read 0 where -256 to -265
       were due)
   * - 3
     - The run of releases without a branch restarted at every new sequence, so after a tag restart the copies of
       frames that had left before it were no longer late and left again. The run now keeps its last four
       sequences, each as its first tag and span.
     - ``tags``: A 5,000 and 9,000 cycles behind B with a tag restart 3,000 on, and 9,000 behind with a restart
       3,000 on and a second 20,000 back
     - tags 1810 to 1814 left twice (the bench prints five), and tag 1512 left again as a new sequence 4,083
       cycles after its release, which the run now holds as late (569 checks failed in all)
   * - after
     -
     -
     - ``review_cases`` and ``tags`` passed

The new cases first failed on the reference model as well as on the RTL, and the model took four changes, each a
rule that the interface specification states: the spacing of a release all cut ends in the cycle of its last cut
(the model had ended it one cycle early), the run keeps its earlier sequences, a copy of the earlier branch with the
skew measured is ready once the other branch's oldest copy has a higher tag (rule 6, which the model had left to
the copy's own release time, and which counts in HELD_FRAMES only from that time), and after a restart to a lower
tag a branch's new copy stays behind its own waiting copies, since each branch offers its copies in the order of
their start beats. The message model has no release record and no cycle timing of cuts, so it was not changed.

2 Trials on release 2.3's layout (run 77)
=========================================

Run 77 took release 2.3's placement (run 73) through the clock-tree stage and global routing, and the best trials
through the rest of the flow and the hand-off, with 4 threads. The figures of the tree stage are at slow on the
placement's estimates, the final ones at slow with the fill tied to ground and without fill.

The ``clk`` tree's latest registers in run 73 capture the read data of lane 0's branch A deskew SRAM. After the tree
is built the flow hangs each macro's clock pins on its wrapper's clock gate, a ``sg13g2_slgcp_1``, and global
placement had left some gates far from their macros: 418 um for lane 0's branch A deskew SRAM, 234, 173 and 121 um
for three others. In run 73 the gate output net of lane 0's deskew A was 427 um long, its macro pin saw a slew of
0.617 ns, and its capture registers arrived at 2.595 ns. Without the 660 capture registers the tree stage's register
skew was 0.103 ns instead of 0.484 ns.

Decap is inserted on the global routes, and the corridors' density limit (section 4.2 of the specification) kept
every cell out of 333,878 um2 of rows that the layout check counts as free. Elsewhere decap already took every gap of
four sites or more. Release 2.3's tree held 3,697 buffers against release 2.2's 3,273, and 2,115 hold cells, so less
room was left.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 14 14 14

   * - Trial
     - Tree stage
     - Final, fill / no fill
     - Flow check
     - Decap
     - Port cell
   * - run 73 as released
     - 2.383 / 0.484
     - 2.595 / 0.518, 2.465 / 0.509
     - +0.049 / +0.046
     - 48.47%
     - 73.8 um
   * - A: gates moved below their macro's clock pin before the tree
     - 2.236 / 0.240
     - 2.606 / 0.274, 2.383 / 0.260
     - +0.105 / +0.049
     - 50.21%
     - 73.8 um
   * - A with B: decap in the corridors
     - 2.236 / 0.240
     - 2.593 / 0.273, 2.384 / 0.257
     - +0.173 / +0.053
     - 54.62%
     - 73.8 um
   * - A2 with B: gate and its branch's first buffers moved after the tree
     - 2.148 / 0.248
     - 2.366 / 0.307, 2.219 / 0.297
     - failed, setup -0.021
     - 53.04%
     - 76.1 um
   * - C: the builder's clock repair after the pin move
     - undid the ``clk`` round
     -
     -
     -
     -
   * - C2: a buffer spacing of 500 um
     - 2.973 mean / 0.191, 16 to 18 levels
     -
     -
     -
     -

With A the builder chose another tree (3,205 buffers, 9 to 10 levels, 1,335 hold cells), whose registers arrive
0.26 ns later on average, which cancels the gain at the SRAMs. A2 keeps the tree and moves the long wire ahead of
the gate, onto the leaf buffer that clocks it, and gave the least insertion delay. On release 2.3's RTL its routed
repair left the aligner's path from ``gone_first[1]`` to ``compare_drop[0]`` at -0.021 ns at finish, so the flow
check failed, and only its slow SPEFs were extracted. The repair of the builder (C) counted the macros' deliberate
lead as skew and undid the ``clk`` round. Decap in the corridors (B) gave 49.7% of their rows to decap. Laying the
density limit again over the decap failed legalization (13,583 decap cells reported off their rows), so the limit
stays removed after the global routes.

3 Layouts of the repaired RTL (runs 78 and 79)
==============================================

Runs 78 and 79 are ``make ci-flow``, ``make -j2 handoff-ci`` and ``make clock-report`` with 6 threads each, side by
side in two work trees of the repaired RTL (commit 1323793's RTL), with A and B (run 78) and with A2 and B (run 79).
Run 79's build folder is the release build; make found every stage of it up to date at commit 304c2c5.

=================================  ============================  ============================  ====================
Check                              Run 78 (A and B)              Run 79 (A2 and B)             Run 73 (2.3)
=================================  ============================  ============================  ====================
Flow check, setup / hold           +0.155 / +0.087 ns            +0.124 / +0.060 ns            +0.049 / +0.046 ns
Timing with fill, slow setup       +0.046 ns                     +0.218 ns                     +0.047 ns
Timing with fill, fast hold        not read                      +0.088 ns                     +0.067 ns
``clk`` slow fill, insertion/skew  2.583 / 0.355 ns              2.320 / 0.248 ns              2.595 / 0.518 ns
``clk`` slow no fill               2.398 / 0.369 ns              2.206 / 0.233 ns              2.465 / 0.509 ns
``clk`` typ fill                   1.658 / 0.240 ns              1.528 / 0.169 ns              1.685 / 0.323 ns
``clk`` fast fill                  1.121 / 0.181 ns              1.077 / 0.142 ns              1.165 / 0.223 ns
Macro offset, slow fill            0.484 ns                      0.488 ns                      0.339 ns
Decap share                        55.27%                        53.93%                        48.47%
Farthest port cell                 84.0 um                       81.5 um                       73.8 um
=================================  ============================  ============================  ====================

Run 79 meets every target of the layout but the ``clk`` tree's, and its tree is better than release 2.2's (2.411 ns
and 0.303 ns) in both figures. Its register skew meets the budget at the typical and fast corners. Its latest
registers capture the read data of lane 0's merged decoder SRAM (2.320 ns at slow with fill), and its earliest are
branch A pre-scan registers of lane 0 (2.073 ns). The bulk of the tree arrives at about 2.19 ns, since the upper nets
that the builder lays run 1.4 to 2.2 mm across the core, so the insertion budget of 2.00 ns needs another top of the
tree. The macro offset, 0.488 ns of 0.50, keeps little margin.

4 Sign-off (run 80)
===================

Run 80 is ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` in run 79's build folder at commit 304c2c5.
Make found every stage of run 79 up to date by the content of its inputs and laid nothing out again. It ran the
hand-off views' checks, the clock report (which passes the ``clk`` miss only within row
``project:clock_report_2_4``), the noise check, the project's own checks (layout, scan shift, four-state and idle,
each with its self-test), the final-netlist proof and the proof of mutant 101, and then ``signoff run
signoff/tubeworm4.toml -j 14 --record``. It ended in SIGNOFF PASS with 29 checks passed and ``frozen``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable, and wrote its 24 figures to ``runs/signoff.csv``. No release
pass (``signoff run --release``) was run on release 2.4.

=================================  ==========================================================================
Check                              Run 80 (run 74 of release 2.3 before)
=================================  ==========================================================================
Slack, without fill                ``func`` setup +0.258 ns at slow (+0.270), hold +0.094 ns at fast (+0.071);
                                   ``shift`` hold +0.101 ns; 39 of 39 items
Clocks                             port skew 71 ps in ``func`` and 77 ps in ``shift`` at slow (38 and 86)
Power and drop                     204.1 mW at the workload at typ (209.4); drop 1.228% (14.7 mV) on ``VDD``
                                   (1.315%), 1.164% (14.0 mV) on ``VSS`` (1.219%)
Size                               157,440 synthesized cells, 150,660 without buffers and ties
Bench and gate-level runs          12 of 12 bench runs; 24 of 24 gate-level runs
Coverage                           99.89% of lines (1,779 of 1,781), 99.68% of branches (931 of 934)
Mutants                            29 of 30 (survivor 2), 19 of 20 in control logic (survivor 102)
Equivalence                        ``equiv`` 6 of 6 items; ``rtl`` 7 of 7 items
DRC, LVS                           0 markers on 590 rules with density; 296,302 instances, 183,508 nets and
                                   310 ports compared, 0 faults
=================================  ==========================================================================

The worst setup path without fill runs from lane 0's merged key equation ``gamma[6]`` to its ``lambda[65]``, and the
worst hold path at fast from lane 1's BIST address to ``A_BIST_ADDR[5]`` of lane 1's merged decoder SRAM. The noise
check passed with the worst clock net at 0.298, the worst test net at 0.286 and the worst reset net at 0.231 of the
supply, all on the router's parasitics at fast. Survivor 2 of the mutation check holds bit 4 of an entry's age in
the aligner's release record (``sent_age``) at 1 at the input of its increment, so an entry's age runs ahead and the entry ends before its 4,080
cycles. No bench case drives a copy into the cycles that this takes from the record, so it survives. It is a new survivor of release 2.4's draw. After run 80, ``tags`` gained two cases in which only the record makes a copy
late (a pair with a tag jump between ends the branch's run), 3,000 and 4,000 cycles after the release without it.
They pass on the RTL. The mutation check was not run again, so whether they kill the mutant is not known.

5 Listed misses and open items
==============================

The ``clk`` tree misses the specification's latest insertion delay at every corner and fill bound, and its register
skew at the slow corner: 2.320 ns and 0.248 ns at slow with the fill tied to ground against 2.00 ns and 0.20 ns (row
``project:clock_report_2_4`` of ``signoff/pending``). Three different attempts on release 2.3's RTL (A, A2 and the
builder's own repair or spacing, run 77) and the trunk trials of runs 31 to 40 on release 2.0's RTL did not meet
it. The design is not signed off while this miss stands. The decap share is no longer a miss.

The following weaknesses were found and are not mended:

- The flow's own decap guard in ``flow/global_route.tcl`` divides the decap area by the free row area after the
  repair on the global routes, while the layout check divides by the free row area at placement. On run 73 the
  guard read 54.4% where the layout check read 48.47%.
- With the corridors' density limit removed on the global routes, the later repairs may place cells in the
  corridors' rows. No check holds the corridors' density after that stage.
- The noise check passes the worst clock net at 0.298 of the supply against 0.30 on the router's parasitics at
  fast (0.202 on the hand-off parasitics).
- The RTL makes a waiting copy ready whenever both branches offer a copy and the lower one starts no new sequence,
  also while the skew is measured, where rule 6 lets only a tag 1 to 8 ahead pass it. No bench case drives a copy
  more than 8 tags ahead against a waiting copy while the skew is measured, so this was not checked.
