=====================================================================================
Runs 69 to 76: release 2.3, aligner repairs and a new layout
=====================================================================================

Release 2.3 repairs five faults of release 2.2's aligner, found by driving the ports with input that the interface
specification allows, and lays the block out again. Each repair came with a bench case that fails on release 2.2's
RTL and passes on release 2.3's. Runs 69 to 72 are development layouts, which took two changes of the flow for the
timing with fill and one for the noise check, run 73 is the release layout and run 74 its sign-off. Every layout
run used 8 threads.

1 Repairs
=========

The table gives each repair with the bench cases that hold it. "Before" is the bench of commit 4b088de run on the
RTL of commit a5fc5b9 (release 2.2's RTL, with the bench's ``ID`` set back to 0x54570202), and "after" the same
bench on the RTL of commit 4b088de, where all twelve bench runs pass. The bench prints the first five failures of
each kind, so a case whose failures are all of a kind already printed five times is not listed by name; it was
checked on the repaired RTL like every other.

.. list-table::
   :header-rows: 1
   :widths: 5 25 15 55

   * - Item
     - Fault and repair
     - Bench cases
     - Before the repair
   * - 1
     - A copy cut one cycle after its release time by its branch's next start gave the frame the next copy's tag
       and age, since the cut copy had given its slot back. The kept cut copy now takes its tag and age from the
       cut record, beside its slot and beat.
     - ``review_cases``: cut at release + 1 (A at skew 0 and 3, A with a tag jump, B at skew 0)
     - tag 7003 never left and its data left as tag 7004 62 cycles into the frame; SKEW read 0xffff where 0 and 3
       were due, and 1 with B's copy cut; with the tag jump the frame left as tag 7143
   * - 2
     - A release whose copies were all cut kept its place in the spacing, so the next frame waited up to 254
       cycles and held every later one. Such a release no longer spaces the next one, copies that are all cut
       before their release takes effect make no release, and the merge keeps UNFLAGGED only for a frame that
       ends, since a frame that sends nothing can now be cut short by the next release.
     - ``review_cases``: all copies cut (A or B in the idle cycle, A 15 beats ahead); ``tags``: tags 1103 to
       1163 of the earlier cases of a cut first copy
     - tags 7203 to 7206 left 254 to 251 cycles late (571 to 568 after their start beats), 7223 to 7226 the same,
       7243 and 7244 240 cycles late; in ``tags`` tags 1103 and 1104 left 557 cycles after their start beats
   * - 3
     - Frames were sent twice when a branch ran more than 4,082 cycles behind, beyond the release record. A tag
       more than 8 behind that lies in the run of releases without its branch is now late however long the run.
     - ``tags``: A 5,000 cycles behind B after ``rst_n``
     - tags 1704 to 1723 left twice (20 of 43)
   * - 4
     - A copy that arrived 1,004 to 1,007 cycles after its partner was late against the window while the slot
       limit dropped that partner, so a frame that both branches delivered was lost. A partner past the slot
       limit (1,003 cycles) now pairs with nothing.
     - ``review_cases``: partner dropped at the slot limit
     - tag 7302 never left; B_LATE read 1 where 0 was due
   * - 5
     - HELD_FRAMES missed frames held by the spacing when a drop or a cut came in the last cycles before their
       release. The marks now follow the head stage in every cycle and clear only when the frame's own copies
       change or its release time moves later.
     - ``review_cases``: held 2 or 3 cycles with a cut 1 or 2 cycles after the spacing; B 1,254 cycles later
       after ``rst_n``
     - HELD_FRAMES read 0 where 1 and 5 were due

The reference model follows items 2, 3 and 4 and the rule of item 5 that a release time moved later clears the
mark, and the aligner's message model takes the spacing rule of item 2 (3,984,972 states in 59 s). The interface
specification states each changed rule once, together with three rules that it had left open and two that the
block did not follow as written (the prefer rows of the selector and a copy of the tag of a release whose copies
were all cut).

The first version of the held-frame cases started the third pair inside the second pair's frames, which cut both
copies of the second pair, so that release sent nothing and, by the repair of item 2, no longer spaces the third
frame. Those cases now hold a pair 2 or 3 cycles behind a copy alone. With marks that lasted while the copies
stayed the same, the case of B 1,254 cycles behind read 9: a copy that waited for the spacing with its start as
release time, whose release time a new measurement then moved to its start plus 1,002, left at that time and
still counted. The mark now clears when the release time moves later, and the case reads 5.

2 Development layouts (runs 69 to 72)
=====================================

.. list-table::
   :header-rows: 1
   :widths: 6 12 40 42

   * - Run
     - Commit
     - Result
     - Change for the next run
   * - 69
     - a5fc5b9 with the repaired RTL uncommitted
     - ``make ci-flow`` on the RTL of c0942c0 without its rule for copies all cut before their release, in a work
       tree: flow check passed, setup +0.060 ns at slow, hold +0.068 ns at fast
     - the RTL of c0942c0
   * - 70
     - caab768
     - flow check passed (setup +0.060 ns, hold +0.068 ns); the timing with fill failed at slow, setup -0.040 ns
       on 7 endpoints. Before the sizing for fill the slow corner with fill missed by 0.546 ns. The last flops of
       chains 1 and 3, in the pre-scan of lanes 1 and 3, drove their own logic and a wire of about 1.1 mm to the
       scan-out buffer at the port (0.19 pF with fill), which no sizing mends, and the BIST write data of lane 3
       missed by 0.025 ns through a chain of 15 buffers to its 160 SRAM pins
     - a buffer beside each chain's last flop takes the port's wire (commit bebb539), and the repair on extracted
       wires keeps the flow's 0.10 ns setup margin for the fill to spend (commit 4c9603a)
   * - 71
     - bebb539
     - flow check passed, setup +0.268 ns, hold +0.062 ns; timing with fill passed, +0.149 ns at slow, hold
       +0.081 ns at fast. Before the sizing for fill the slow corner with fill missed by 0.138 ns
     - the RTL of 1e4a824 (HELD_FRAMES marks), which changes the netlist
   * - 72
     - 4b088de
     - ``make ci-flow``, ``make -j4 handoff-ci``, ``make clock-arrivals`` and ``make noise-check``: flow check
       passed (setup +0.049 ns, hold +0.046 ns), timing with fill passed (+0.048 ns at slow, hold +0.067 ns at
       fast), the noise check failed on one test net, ``net142957`` (an ``sg13g2_inv_1`` with three sinks), at
       0.325 of the supply on the router's parasitics at slow and 0.318 with the fill tied to ground. The second
       round's probe had measured it at 0.186, under its bound of 0.20, and the round's reroutes of 132 other nets
       raised its coupling from 16.7 to 26.0 fF
     - a last round of the noise ECO on the nets then over 0.25 (commits 52e5cc9 and e2e1c3c). Its setting in
       ``flow/settings.tcl`` made every stage from placement run again

3 Release layout (run 73)
=========================

Run 73 is ``make ci-flow``, ``make -j4 handoff-ci``, ``make clock-arrivals`` and ``make noise-check`` with 8 threads
in the repository's build folder at commit e2e1c3c, then ``make clock-report`` at commit 90fed54, which sets the
clock report's row of release 2.3 to this layout's twelve figures, and ``make own-checks`` at commit eefdfa3. The
own checks at 90fed54 failed on the decap share, 48.47% of the free row area against 50%, and commit eefdfa3 lists
that miss in ``runs/listed_misses`` (section 5). Synthesis gave 155,995 cells. The noise ECO's three rounds put 357,
67 and 7 nets on the spacing rule and sized up 352, 47 and 1 drivers, and the sizing for fill grew 22 cells. The
last round took 21 nets over 0.25 of the supply, 14 of them clock nets, which it leaves as they are, among them the
test net of run 72 at 0.331.

=================================  ==========================================================================
Check                              Run 73 (run 65 of release 2.2 before)
=================================  ==========================================================================
Flow check                         PASS: setup +0.049 ns at slow (+0.274), hold +0.046 ns at fast (+0.057)
Placement gate                     logic +0.377 ns, SRAM reads +0.314 ns before the tree, +0.573 ns after
Timing with fill                   PASS: setup +0.047, +2.341 and +2.642 ns, hold +0.186, +0.134 and
                                   +0.067 ns at slow, typ and fast (+0.266 ns of setup at slow)
Model check                        PASS: 567 figures in each of six sets, largest difference 12.6 ps (12.5)
Clock report                       ``clk`` over its budgets at every corner and bound, 2.595 ns and 0.518 ns
                                   at slow with fill (2.411 and 0.303); ``pclk``, ``tck`` and every macro
                                   offset within budget
Noise check                        PASS: worst 0.274 (clock, fast, router's parasitics), 0.260 (reset), 0.253
                                   (test); on the hand-off parasitics worst 0.219 (test, slow, no fill)
Layout check                       PASS, 12 of 12 with the decap share listed: decap 48.47% (50.75%),
                                   farthest port cell 73.8 um (78.4), spares 0.82% in 55 groups, reach
                                   244.5 um
=================================  ==========================================================================

The worst setup path without fill runs from the aligner's ``head_tag[2]`` to its ``held_alone[0]`` mark, 26 cells
deep, since the marks now take the head stage's comparisons in the same cycle. The ``clk`` tree spreads wider than
release 2.2's: its latest registers are the read-data capture registers of lane 0's branch A deskew SRAM at 2.595
ns and its earliest the merged key-equation registers of lane 2 at 2.077 ns, at slow with fill. The cause was not
analysed. The ``clk`` root buffer sits 73 um east of the ``clk`` pin (153 um in run 65, 20 um in run 58).

4 Sign-off (run 74)
===================

Run 74 is ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` in run 73's build folder on commit eefdfa3. Make
found every stage of run 73 up to date by the content of its inputs and laid nothing out again. It wrote the hand-off
views' checks, ran the clock report (which passes the ``clk`` miss only within row ``project:clock_report_2_3``), the
noise check, the project's own checks (layout, scan shift, four-state and idle, each with its self-test), the
final-netlist proof and the proof of mutant 101 (17 s), and then ``signoff run signoff/tubeworm4.toml -j 14 --record``,
whose slowest check, ``drc``, took 3,114 s. It ended in SIGNOFF PASS with 29 checks passed and ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable, and wrote its 24 figures to ``runs/signoff.csv``.
The first call of run 74, at commit 90fed54, had stopped at the layout check on the decap share, before the
sign-off.

=================================  ==========================================================================
Check                              Run 74 (run 66 of release 2.2 before)
=================================  ==========================================================================
Slack, without fill                ``func`` setup +0.270 ns at slow (+0.444), hold +0.071 ns at fast (+0.072);
                                   ``shift`` setup +13.182 ns, hold +0.081 ns; 39 of 39 items
Clocks                             port skew 86 ps (``clk`` in ``shift`` at slow; 38 ps in ``func``) (78),
                                   clock skew 0.483 ns, clock slew 77.9 ps at typ
Power and drop                     209.43 mW at the workload at typ (199.13); drop 1.315% (15.78 mV) on
                                   ``VDD`` (1.218%), 1.219% (14.63 mV) on ``VSS``
Size                               155,975 synthesized cells, 149,491 without buffers and ties, 18,672
                                   registers
Bench and gate-level runs          12 of 12 bench runs; 24 of 24 gate-level runs
Coverage                           99.89% of lines (1,766 of 1,768), 99.68% of branches (935 of 938)
Mutants                            30 of 30, 19 of 20 in control logic (survivor: mutant 102)
Equivalence                        ``equiv`` 6 of 6 items; ``rtl`` 18,940 of 19,204 register next states
                                   proved, 264 of 60,771 compare points on 64 random runs of 20,000 cycles
                                   with 0 differences
Parasitics                         slow wire capacitance 1,757,703 fF, equal to the hand-off's extraction
                                   without fill; 1,900,301 fF with the fill tied to ground
DRC, LVS                           0 markers on 590 rules with density; 271,575 instances, 181,176 nets and
                                   310 ports compared, 0 faults
=================================  ==========================================================================

The worst setup path without fill runs from ``u_align.head_tag[2]`` to ``u_align.held_alone[0]``, and the worst hold
path at fast from lane 1's ``u_merge.era_m`` to ``A_DIN[26]`` of lane 1's merged decoder SRAM.

5 Listed misses
===============

Release 2.3 lays two targets down as listed misses, and the design is not signed off while they stand:

- The ``clk`` tree misses the specification's latest insertion delay and register skew at every corner and fill
  bound: 2.595 ns and 0.518 ns at slow with the fill tied to ground against 2.00 ns and 0.20 ns (row
  ``project:clock_report_2_3`` of ``signoff/pending``, commit 90fed54). Release 2.2's layout gave 2.411 ns and
  0.303 ns. No new attempt at the tree was made on release 2.3's RTL; the three attempts of runs 31 to 40 stand.
  The cause of the wider spread was not analysed.
- The decap covers 48.47% of the free row area (534,395 of 1,102,475 um2) against 50% (row ``decap_2_3`` of
  ``runs/listed_misses``, commit eefdfa3), against 50.75% on release 2.2's layout. It was not tried again on release
  2.3's RTL, and the cause of the smaller room was not analysed.

6 Release pass (run 75)
=======================

Run 75 is ``signoff run signoff/tubeworm4.toml --release -j 14 --out build/signoff_release/tubeworm4`` in run 73's
build folder at commit fc40101, which differs from eefdfa3 only in run 74's recorded figures and the pictures. It
ended in SIGNOFF PASS with 30 checks passed and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable,
after 2,488 s. Its lock check compared the project's copy of the locked limits (3 of 3 items), and its record check
found each of run 74's 24 figures in ``runs/signoff.csv`` unchanged (26 of 26 items). It gave the same slack, power
and drop as run 74. The release bars judge no project row, so the listed misses of section 5 stand beside this
pass, and the design is not signed off while they do.

The sign-off's extraction again left the metal fill out (its slow SPEF holds 1,757,703 fF, equal to the hand-off's
extraction without fill), so the 'tool:' row of the parasitics stays, with these figures.

7 CI trial (run 76)
===================

Run 76 is ``.ci/run`` on a fresh clone of commit fc40101 with an empty home and an empty build folder, beside no
copy of the locked limits. It ran ``make ci`` and passed in 5,639 s. Its final DEF equals run 73's but for its header.

8 Not run
=========

- No new clock tree or decap attempt on release 2.3's RTL.
- The protocol models were run by hand (``make model``), not in CI.
- The kit's extra DRC rules, dynamic drop and a scan capture test, as in earlier releases.
