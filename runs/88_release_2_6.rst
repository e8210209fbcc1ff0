=====================================================================================
Runs 88 to 97: release 2.6, stretches of frames that left without a branch
=====================================================================================

Release 2.6 repairs the count with which release 2.5 judged a copy beyond the aligner's record, and lays the block
out again with three changes to the ``clk`` tree, the fill and the last noise round. Runs 88 and 89 hold the bench
before and after the repair, run 90 the synthesis trials of its first form, run 91 the layout trials of the flow
changes on release 2.5's RTL, runs 92 to 94 the trial layouts of the new RTL, run 95 the release layout, run 96 the
sign-off and run 97 the synthesis of a mend that the sign-off showed.

1 Repair (runs 88 to 90)
========================

Release 2.5 kept for each branch a signed count, up by each release without the branch and down by each of its start
beats, and while it was above 0 a copy that did not continue the sequence and found no partner was late. The count
rests on the branch's copies coming in the order in which the frames left, which fails whenever a branch misses
frames. Releases while a branch is silent raise its count for frames that it will never send, so its next new frames
were dropped as late. Frames that the other branch missed, start beats without a frame and resent copies take the
count down without a release, so it ran out before the branch's late copies did and those frames left again.

The repair judges such a copy by its tag. For each branch the aligner keeps up to four stretches of consecutive tags
(first tag and a span of up to 63) of the frames that left the record without it. A record entry enters them when it
expires, so the stretches hold only the frames of a branch more than 4,080 cycles behind, a few frames at the lags
of the bench. A copy whose tag lies in a stretch is late unless it pairs, and its drop removes the stretches before
it. A released copy of the branch removes the stretches before its place (the stretch that holds its tag or starts
up to 8 tags above it, or the one after a stretch that ends up to 8 tags below it, the frame that the other branch
missed), and a released copy with no place removes them all and keeps the entries then in the record out of them.
The reference model keeps the same stretches. It also counted a late copy that ends before its drop as framing
alone, where the RTL counts it late, which the new cases showed (A_LATE 26 against 24).

The first form kept eight stretches a branch with a span of 1,023, entered at the next release (run 90). Synthesis
gave 168,748 cells and, as a ring, 162,043 (release 2.5: 157,126), and the floorplan stopped at a starting
utilization of 64.7% against the frozen outline's 62% +- 2. Entering at the record's expiry needs fewer and smaller
stretches: 158,026 cells and 63.9%. Its first version entered every expired entry, so a branch that had already
returned past a release entered it later, and ``failover`` failed (LOST_A not set: a later frame with a repeated tag
was dropped as late). The bit that keeps such entries out mended it.

"Before" is run 88, the bench of commit 061674a's cases on release 2.5's RTL and reference model (commit 02244c3),
and "after" run 89, all twelve bench runs on commit 061674a. Both are Verilator builds of the bench with the
sign-off's sources. The bench prints the first five failures of a kind, so each new case prints its own summary.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ``tags`` case
     - Before: frames lost
     - Before: frames twice
     - After
   * - Tag restart within the window, A 1 cycle after B (tags 40000 on)
     - 3, and 3 frames 2 cycles late
     - none
     - pass
   * - The same, A 100 and 177 cycles after B (40100, 40200)
     - 3 each
     - none
     - pass
   * - B alone for 40 frames, A back after 12 frame times (42000)
     - 30 of 30
     - none
     - pass
   * - The same, A back after 2 frame times with a tag restart (42200)
     - 30 of 30
     - none
     - pass
   * - A 6,000 cycles behind B, B missing none (23000)
     - none
     - none
     - pass
   * - B missing frame 10, 10 and 11, 10 to 12 (B's last frame 31), 10 to 13 (23100 to 23400)
     - 1, 2, 3, 4
     - 2, 3, 4, 5
     - pass
   * - B missing none, stray start beats on A after frames 12 and 13 (23500)
     - none
     - 3
     - pass
   * - B missing frame 10, a stray start beat after frame 12 (23600)
     - 1
     - 3
     - pass

Run 88 ended in ``BENCH FAIL tags: 173 checks failed``, and the earlier cases of ``tags`` passed there, so every
failure comes from the new cases. Run 89 passed all twelve bench runs.

2 Layout (runs 91 to 94)
========================

Release 2.5's layout had one clock net, ``clknet_3_4_0_clk``, at 0.302 of the supply on the router's parasitics at
fast, one level below the trunk that carries the double-spacing rule, and a ``clk`` register skew of 0.271 ns at slow
with fill (release 2.4: 0.248 ns). Run 91 laid out release 2.5's RTL again with changes, each from the same placement,
and the baseline gave run 86's figures exactly.

==========================================  =================  =================  =============================
Run 91, ``clk`` at slow with fill           Insertion (ns)     Register skew      Worst clock net, router, fast
==========================================  =================  =================  =============================
Baseline (run 86's flow)                    2.252              0.271              0.302
A: double spacing on every inner tree net   2.219              0.287              below 0.30 (a test net 0.300)
B: A, and twice the width                   2.240              0.305              not kept
C: A, and fill kept 0.84 um from clocks     2.177              0.268              below 0.30 (a test net 0.304)
D1: C, and an 8x driver in the last round   2.178              0.269              0.256
D2: D1, and early leaves sized down         2.199              0.277              not kept
==========================================  =================  =================  =============================

Grounded fill beside a clock wire slowed the tree by 0.10 to 0.24 ns at slow, unevenly, which C's clearance reduced.
The spacing rule took the noise of the inner tree nets down, and D1's driver the test net that the reroute raised.
Wider wires and smaller early leaves made the skew with fill worse. D1's changes are release 2.6's flow.

A leaf balance after the tree was tried first: leaves whose registers' mean arrival at slow lay more than 0.08 ns
off the median on the placement estimate were to take a buffer or a size step. The estimate put every register leaf
within 0.06 ns of the median (1.658 to 1.952 ns, only the SRAM pins early, which lead on purpose), so it found nothing
to move where the final layout has its spread, and it was not kept.

Run 92 laid out the new RTL (with every record entry entering the stretches) with release 2.5's flow and missed setup
by 0.117 ns at slow after the fill sizing, on a register-block counter path that met at +0.137 ns in run 86: its
capture register was clocked 0.14 ns before its launch register. Run 93 (the repaired RTL, the same flow) stopped in
the fill ECO on a net with a wiring fault after five mend rounds. Run 94 took D1's flow changes and one more change
of the tree: after the fill sizing, every ``clk`` leaf buffer whose registers' mean arrival at slow with fill lay more
than 0.09 ns off the median was sized a step towards it (153 leaves). That made the tree worse, 2.368 ns and 0.306 ns
at slow with fill and 0.274 ns at typ, because a larger leaf loads the buffer above it and delays its siblings, and
it took setup with fill to -0.059 ns, so it was dropped.

Run 95 is ``make ci-flow THREADS=8``, ``make -j4 handoff-ci THREADS=8``, ``make clock-report`` and ``make
noise-check`` on the repaired RTL with D1's flow (commits 061674a and 298af82, with the rows of commit 97fc33b). The
same flow that gave 2.178 ns and 0.269 ns on release 2.5's netlist gives a later and wider tree on release 2.6's.

===================================  ==================  ==================  ==================
Check                                Run 95 (2.6)        Run 86 (2.5)        Run 79 (2.4)
===================================  ==================  ==================  ==================
Flow check, setup at slow            +0.112 ns           +0.137 ns           +0.124 ns
Flow check, hold at fast             +0.004 ns           +0.021 ns           +0.060 ns
Timing with fill, setup at slow      +0.036 ns           +0.136 ns           +0.218 ns
Timing with fill, hold at fast       +0.041 ns           +0.083 ns           +0.088 ns
``clk`` insertion, slow with fill    2.323 ns            2.252 ns            2.320 ns
``clk`` register skew, slow fill     0.263 ns            0.271 ns            0.248 ns
``clk`` register skew, typ fill      0.241 ns            0.198 ns            0.169 ns
``clk`` register skew, fast fill     0.221 ns            0.150 ns            0.142 ns
Macro offset, slow with fill         0.308 ns            0.407 ns            0.488 ns
Worst clock net, router, fast        0.223               0.302               0.298
Worst test net, router, fast         0.298               0.267               within 0.30
Model check                          567 x 6, pass       567 x 6, pass       567 x 6, pass
===================================  ==================  ==================  ==================

The latest registers are lane 3's branch-B pre-scan registers (2.323 ns), whose clock gate drives three buffer
levels and takes 0.35 ns itself, and the earliest lane 3's branch-A key-equation window registers (2.060 ns). 98% of
the registers arrive within 2.083 to 2.288 ns at slow with fill. Row ``project:clock_report_2_6`` lists the misses.

3 Sign-off (run 96)
==================

Run 96 is ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` in run 95's build folder at commit 97fc33b. It
kept run 95's layout and views, ran the clock report, the noise check, the project's own checks, the final-netlist
proof and the proof of mutant 101, and then the sign-off, which ended as follows.

::

    FAIL  gatesim      22 of 24 items passed, 4224 s
            fail synth/test=tags: fails from seed1, seed2, seed3, ones: BENCH FAIL tags: frame unexpected:
            tag 1512 at cycle 84825 was not expected
    SIGNOFF FAIL tubeworm4 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt,
    levels, faults, record

==================================  ==================================  ==================================
Check                               Run 96 (2.6)                        Run 87 (2.5)
==================================  ==================================  ==================================
Verdict                             SIGNOFF FAIL, 28 passed             SIGNOFF PASS, 29 passed
Setup at slow, hold at fast         +0.293 ns, +0.046 ns                +0.313 ns, +0.079 ns
Port skew on ``clk`` at slow        100 ps ``func``, 125 ps ``shift``   63 ps, 64 ps
Power at the workload               202.6 mW                            203.1 mW
Static drop ``VDD``, ``VSS``        1.246%, 1.168%                      1.257%, 1.170%
DRC, LVS                            0 markers, 10 of 10                 0 markers, 10 of 10
Coverage, lines and branches        99.89%, 99.69%                      99.89%, 99.47%
Mutants, all and control logic      29 of 30, 19 of 20                  30 of 30, 19 of 20
Gate-level runs                     22 of 24                            24 of 24
==================================  ==================================  ==================================

The gate-level runs of ``tags`` fail on both netlists at every start state: tag 1512, a copy of a frame that left
4,083 cycles before it, and tags 50576 to 50578, after a tag restart 9,000 cycles behind, leave again, while the
same bench passes on the RTL (run 89, and run 96's own ``bench``). The stretch ring's expressions in
``rtl/tw_align.sv`` use signed size casts: the index ``2'(j + int'(run_head[x]))`` and the position
``3'(2'(j - int'(run_head[x])))`` against the count. Two small cases of these expressions, simulated and read by
synthesis, showed the cause: synthesis reads a signed index of -1 or -2 as out of range where the simulator takes
its bits, and both sign-extend the position, so the ring shows only the two stretches after its head. The bench
passed on the RTL because its cases needed no more there.

The new mutant survivor 1 inverts the start-beat term of the 4,096-cycle quiet counter. Commit 0bf7b93 adds a
``tags`` case in which A sends, after both branches were silent for 6,000 cycles, frames whose tags repeat those of
B's frames that left without A. All six of them never leave on the mutant, and they leave on the RTL, where the
twelve bench runs pass. The sign-off's mutation check was not run again.

4 Mend of the casts (run 97)
============================

In unsigned 2-bit arithmetic (``j[1:0]``) the ring shows all four stretches. Run 97 is ``make ci-flow`` on that RTL:
synthesis gave 159,179 cells and an area of 3,407,595 um2 (run 95's RTL: 158,026 and 3,395,038), and the floorplan
stopped at a starting utilization of 64.1%, over the frozen outline's 62% +- 2, since the comparators of all four
stretches now stay in the netlist. The record of runs 98 to 102 gives how the mended netlist was fitted into the
outline, laid out and signed off.

5 Not run
=========

No release pass and no CI trial on a fresh clone were run on release 2.6. The sign-off's mutation check was not run
on commit 0bf7b93. The kit's extra DRC rules and dynamic drop were not run.
