=====================================================================================
Runs 98 to 104: release 2.6, the stretch ring read in unsigned arithmetic
=====================================================================================

Release 2.6's sign-off (run 96) failed the gate-level runs of ``tags`` on the synthesized and the final netlist,
while the bench passed on the RTL. These runs mend the cause in the aligner, fit the netlist with all four
stretches live into the frozen outline, lay the block out again and sign it off. Run 98 is the bench with the new
case before the mend, run 99 the bench after it, run 100 the synthesis trials, run 101 the layout and run 102 the
sign-off. Runs 103 and 104 repeat the layout and the sign-off from an empty build folder.

1 Cause and mend (runs 98 and 99)
=================================

The aligner keeps each branch's stretches in a ring of four slots with a head and a count. Two expressions gave
a slot's position from the head and a position's slot, and both were signed. The position,
``3'(2'(j - int'(run_head[x])))``, kept its sign through the size casts, so positions 2 and 3 (-2 and -1 in two
bits) extended to 6 and 7 and were never below the count: only the two stretches after the head were seen, in
simulation and synthesis alike. The slot, ``2'(j + int'(run_head[x]))``, indexed the slots' results. The simulator
took its two bits, while synthesis took 2 and 3 as -2 and -1, out of range, so on the netlists no stretch was read
once the head had passed slot 1. Frames that the RTL held as late then left again (run 96: tags 1512 and 50576 to
50578).

The position is now ``{1'b0, 2'(j) - run_head[x]}`` and the slot ``run_head[x] + 2'(j)``, both unsigned and two
bits wide, so all four stretches are seen in both readings (commit be42826). The bench had no case with a copy in
the third stretch while the earlier ones were still held, so it passed either way. The new ``tags`` case (tags
44000 on) has B alone with six groups of four frames, each group 3 tags on from the last and so a stretch of its
own, and 12 more frames that extend the sixth. A sends only its copies of groups 3, 4 and 6, 6,000 cycles behind
B. They lie in the third, second and third stretch held for A, the last after the ring has wrapped, and are late.

Run 98 is the sign-off's ``bench`` check with commit be42826's bench on the RTL of commit 0ba9f49, and run 99 the
same check at commit be42826. The earlier cases pass in both.

::

    BENCH FAIL tags: frame twice: tag 44018 leaves again at cycle 648077
    BENCH FAIL tags: frame unexpected: tag 44018 at cycle 648077 was not expected
    BENCH FAIL tags: frame missing: tag 44048 expected at cycle 647297 never left
    BENCH FAIL tags: counter: end of run: SWITCHOVERS reads 3, expected 1..1
    BENCH FAIL tags: counter: end of run: A_LATE reads 13, expected 14..14
    BENCH FAIL tags: counter: end of run: B_LATE reads 1, expected 0..0

The table gives both runs.

=====================================  ==========================================  ==========================
Run                                    ``tags``                                    Other bench runs
=====================================  ==========================================  ==========================
98, before the mend                    6 failures, tag 44018 leaves twice          11 of 11 pass
99, after the mend                     pass                                        11 of 11 pass
=====================================  ==========================================  ==========================

2 Synthesis (runs 97 and 100)
=============================

With all four stretches live the netlist grew past the frozen outline: run 97 gave 159,179 cells and 3,407,595 um2,
and the floorplan stopped at a starting utilization of 64.1% against 62% +- 2. Synthesized alone, the aligner grew
by 7,168 um2 with its clock and by 5,354 um2 without one, against the RTL of run 95. Each set of a stretch's
comparators costs about 1,300 um2, and eight sets stay where run 95's netlist had four. A comparator written as one
subtraction of the span saved nothing (151,865 against 151,483 um2 for the aligner alone).

Run 100 synthesized the mended RTL with other settings that cut no function. The table gives the whole netlist.

=====================================  ===========  ==============  ====================  ===================
Synthesis setting                      Cells        Area (um2)      Worst slack estimate  Floorplan start
=====================================  ===========  ==============  ====================  ===================
High effort (run 97)                   159,179      3,407,595       -1.166 ns             64.1%
High effort, another draw (two)        159,321      3,409,709                             not run
                                       161,064      3,419,404
High effort, area first                159,112      3,407,917                             not run
High effort, best of four draws        158,836      3,404,250                             not run
Highest effort                         156,187      3,389,986       -1.106 ns             63.9%
=====================================  ===========  ==============  ====================  ===================

The highest effort level searches longer on the sized cells, and gives both a smaller and a faster netlist. It is
the synthesis setting from commit 515709f on, and its floorplan starts at 63.9% (2,345,569 um2 of cells and
989,770 um2 of macros in a 5,223,647 um2 core).

3 Layout (run 101)
==================

Run 101 is ``make ci-flow THREADS=8``, ``make -j4 handoff-ci THREADS=8``, ``make clock-report``, ``make
noise-check`` and ``make own-checks`` at commit 515709f, with release 2.6's flow unchanged. The ``clk`` tree figures
replace those of run 95 in row ``project:clock_report_2_6`` (commit 248683d). No further attempt on the tree was made.

===================================  ==================  ==================
Check                                Run 101             Run 95
===================================  ==================  ==================
Flow check, setup at slow            +0.157 ns           +0.112 ns
Flow check, hold at fast             +0.048 ns           +0.004 ns
Placement gate (logic, reads)        +0.348, +0.317 ns   +0.378, +0.317 ns
Placement gate, reads after tree     +0.471 ns           +0.420 ns
Timing with fill, setup at slow      +0.178 ns           +0.036 ns
Timing with fill, hold at fast       +0.082 ns           +0.041 ns
``clk`` insertion, slow with fill    2.412 ns            2.323 ns
``clk`` register skew, slow fill     0.251 ns            0.263 ns
``clk`` register skew, typ fill      0.194 ns            0.241 ns
``clk`` register skew, fast fill     0.165 ns            0.221 ns
Macro offset, slow with fill         0.311 ns            0.308 ns
Worst clock net, router, fast        0.254               0.223
Worst test net, router, fast         0.270               0.298
Worst reset net, router, fast        0.236               0.241
Decap                                55.48%              54.67%
Farthest port cell                   83.7 um             85.6 um
Model check                          567 x 6, pass       567 x 6, pass
Layout check                         12 of 12            12 of 12
===================================  ==================  ==================

The latest registers are now lane 2's merged-decoder read-data registers ``rdata[24]`` to ``rdata[31]`` (2.412 ns at
slow with fill), below that SRAM wrapper's clock gate, a ``sg13g2_slgcp_1`` followed by three buffer levels, and
the earliest register is lane 2's merged key-equation register ``lambda[86]`` (2.161 ns). 98% of the registers
arrive within 2.184 to 2.321 ns. The skew budget is met at fast without fill (0.152 ns of 0.160), and every other
corner and bound misses its insertion delay and skew as listed.

4 Sign-off (run 102)
====================

Run 102 is ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` in run 101's build folder at commit 248683d.
It kept run 101's layout and views, ran the clock report, the noise check, the project's own checks, the
final-netlist proof and the proof of mutant 101, and then the sign-off, which ended as follows.

::

    PASS  gatesim      24 of 24 items passed, 4422 s
    PASS  mutants      2 of 2 items passed, 4767 s
            note: survivor 102 (control): rtl/tw_mdec_chien.sv:163: u_lane[3].u_dec_m.u_chien.last1 is never reset
    SIGNOFF PASS tubeworm4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ==================================  ==================================
Check                               Run 102                             Run 96
==================================  ==================================  ==================================
Verdict                             SIGNOFF PASS, 29 passed             SIGNOFF FAIL, 28 passed
Gate-level runs                     24 of 24                            22 of 24
Setup at slow, hold at fast         +0.320 ns, +0.062 ns                +0.293 ns, +0.046 ns
Port skew on ``clk`` at slow        50 ps ``func``, 67 ps ``shift``     100 ps ``func``, 125 ps ``shift``
Power at the workload               202.6 mW                            202.6 mW
Static drop ``VDD``, ``VSS``        1.240%, 1.159%                      1.246%, 1.168%
DRC, LVS                            0 markers, 10 of 10                 0 markers, 10 of 10
LVS instances compared              297,439                             297,520
Coverage, lines and branches        99.89%, 99.69%                      99.89%, 99.69%
Mutants, all and control logic      30 of 30, 19 of 20                  29 of 30, 19 of 20
Synthesized cells, sign-off count   156,167, 149,881 logic              157,889, 151,386 logic
==================================  ==================================  ==================================

Every gate-level run of ``tags`` passes on both netlists from the three random starts and from all ones, and the
new case passes there too. The mutation check catches mutant 1, which survived run 96, through the case of commit
0bf7b93, and only mutant 102, proved unobservable, survives. The ``clk`` tree's misses stand beside the verdict,
as the sign-off's checks do not hold the specification's tree budgets.

5 Layout and sign-off again (runs 103 and 104)
==============================================

The commits named for runs 99 to 102 hold the files that those runs used, committed after the runs. Run 103 is
``make ci-flow THREADS=8`` in an empty build folder at commit e64dbc3, and run 104 ``make signoff
SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` in the same folder at commit 1d4ddce, whose flow inputs are those of
e64dbc3. Run 103 gave the flow check of run 101 (setup +0.157307 ns at slow, hold +0.047967 ns at fast), and run 104
the timing with fill (+0.1777 ns setup at slow, +0.0820 ns hold at fast), the model check (567 figures in each of
the six sets), the same pictures, and the sign-off's verdict and record of run 102: SIGNOFF PASS with 29 checks
passed, the gate-level runs 24 of 24, and a ``runs/signoff.csv`` equal to run 102's. The worst setup path at slow
runs from lane 3's branch-B key-equation register ``locator[0][7]`` to ``delta[4]`` (+0.3201 ns), and the worst
hold path at fast from lane 0's BIST address to ``A_BIST_ADDR[0]`` of lane 0's branch-B decoder SRAM (+0.0619 ns).

The 'tool:' row of the parasitics was tried again on run 104's sign-off. The sign-off's slow SPEF
(``parasitics/slow_1p08V_125C.spef``) equals the hand-off's ``tubeworm4_slow_nofill.spef`` line for line but for the
date. The capacitance entries of the ``*D_NET`` headers sum to 1,557.114 in both, in the files' unit of 1.12 pF,
against 1,679.559 in ``tubeworm4_slow_fill.spef``, whose fill shapes are tied to ground. The sign-off's extraction
still leaves the fill out, and the row stays with these figures.

6 Not run
=========

No release pass and no CI trial on a fresh clone were run. The kit's extra DRC rules and dynamic drop were not run.
