=====================================================================================
Runs 105 to 112: release 2.6, a new sequence behind the last release and long gaps
=====================================================================================

Two faults of release 2.6's aligner lost or repeated frames in legal traffic with one branch beyond the window. These
runs give the bench before and after the mend, the synthesis, the trials on the ``clk`` tree, the new layout and its
sign-off.

1 Causes and mends (runs 105 and 106)
=====================================

The later branch's copy of a frame that the earlier branch missed starts a new sequence, because its tag lies more
than 8 behind the last release, and no release carried it. With the earlier branch present it waited up to the slot
limit for a partner. As the serially lower of the two oldest copies it was the only one that could leave, so the
earlier branch's copies waited behind it until they reached the slot limit and were dropped (five frames of B with
A 4,000 cycles behind). The aligner now lets the other branch's oldest copy go first when it continues the sequence,
at its own release time. The copy that starts the new sequence leaves at 1,002 cycles only if no such copy waits
then, and is dropped at the slot limit otherwise.

A released copy kept the stretches only when it lay within 8 tags before one, so A's copy of a frame that B missed
with more than 8 frames in a row removed every stretch, and cleared the record entries of B's frames after the gap
from A's stretches. A's copies of those frames then came beyond the record, lay in no stretch and left again. A
released copy now keeps every stretch that starts serially above it, and a released copy with no place clears only
the record entries whose tags are not serially above its own. A comparator for each of the 16 record entries
compares its tag with the released tag.

Commit f4f537f adds the bench cases and the reference model's rules, and commit 98e67c5 the aligner's mend and the
interface specification's rules 5 and 6 and section 4.2. The ``tags`` run gains five cases of B missing frame 20,
or frames 20 and 21, with A 4,000, 2,600 or 3,000 cycles behind and a tag restart at frame 23 or 24, and three rows
of the case with A 6,000 cycles behind in which B misses 8, 10 and 12 frames in a row. Run 105 is the ``tags`` run of
commit f4f537f's bench on commit 4802f00's aligner, and run 106 the sign-off's ``bench`` check at commit 98e67c5.
The other bench runs were not run on commit 4802f00's aligner.

::

    BENCH FAIL tags: frame twice: tag 23820 leaves again at cycle 652147
    BENCH FAIL tags: frame lost: tag 45032 did not leave in cycles 732656..734056
    BENCH FAIL tags: frame lost: tag 45036 did not leave in cycles 733716..735116
    BENCH FAIL tags: 394 checks failed

The table gives the new cases in both runs.

=========================================  ==========================  ==========================
Case of ``tags``                           Run 105, before the mend    Run 106, after the mend
=========================================  ==========================  ==========================
A 6,000 behind, B misses 8 frames          pass                        pass
A 6,000 behind, B misses 10 frames         9 frames twice              pass
A 6,000 behind, B misses 12 frames         7 frames twice              pass
B misses frame 20, A 4,000 behind          5 of B's frames lost        pass
B misses frame 20, A 2,600 behind          4 of B's frames lost        pass
B misses frame 20, A 3,000 behind          5 of B's frames lost        pass
B misses 20 and 21, A 3,000 behind         6 of B's frames lost        pass
B misses 20 and 21, A 2,600 behind         5 of B's frames lost        pass
Earlier cases of ``tags``                  pass                        pass
Other bench runs                           not run                     11 of 11 pass
=========================================  ==========================  ==========================

The first version of the record rule cleared no entry while the branch held no stretch. It failed the case of A's
copies in later stretches, where B's first two frames after a restart leave alone, enter A's stretches and take a
ring place that a later stretch needs, so that three frames left twice. The comparator against the released tag
keeps that case as it was.

2 Synthesis (run 107)
=====================

The netlist of commit 98e67c5 has 157,201 cells and 3,398,865 um2, against 156,187 cells and 3,389,986 um2 of commit
515709f. The record's 16 comparators cost most of the growth. The floorplan starts at 63.98% (3,342,234 um2 of cells
and macros in a 5,223,647 um2 core), within 2 points of the frozen outline's 62%.

3 The ``clk`` tree (runs 108 to 110 and 112)
============================================

The latest registers of run 101 lay below clock gates whose branches the tree builder had made one buffer level
deeper than the rest, behind a first buffer of drive 2. Run 108 tried the tree on run 101's layout at commit 4802f00,
first by the tree stage's own estimate and then with two whole layouts from the tree on. The skew bound of the tree
builder moved the latest register by the estimate as follows.

==========================  ==========================
Skew bound                  Latest register, estimate
==========================  ==========================
0.15 ns (release 2.6)       2.126 ns
0.10 ns                     2.010 ns
0.08 ns and 0.05 ns         2.408 ns
0 (kept)                    1.969 ns
==========================  ==========================

With the bound at 0, a useful-skew setting and a smaller sink capacitance made no difference, a cell list without
the drives 1 and 2 gave 2.043 ns, and slew limits of 0.08 and 0.13 ns gave 2.316 and 2.209 ns. The kit has a single
clock gate of drive 1, which cannot drive a branch's second buffer level directly, so removing the extra level saved
nothing. The kept change sizes the inner buffers of every gated ``clk`` branch whose latest register lies beyond the
99th percentile of the ``clk`` sinks up to ``sg13g2_buf_8``. On run 101's layout it gave 2.203 ns and 0.257 ns at
slow with fill, 1.438 ns and 0.185 ns at typ with fill, and a flow check of +0.131 ns and +0.062 ns. A second whole
layout that also sized down the branches before the 1st percentile gave 2.248 ns and 0.260 ns, and hold +0.035 ns,
and was not kept.

Run 109 is the layout of commit 98e67c5's RTL with the kept tree change (``make ci-flow THREADS=8``). Its first pass
stopped in the routing repair, which left a Metal1 ring on one net after five rounds. The ring joined two fingers of
the input pin of an ``sg13g2_inv_4`` next to the net's other loads, which no move of the cells removes. The repair
now has a sixth round that moves the driver back to its row and west, and a seventh that gives the cell nearest the
fault the next smaller drive of its family. That seventh round changed the inverter to ``sg13g2_inv_2`` and left no
fault.

Run 109 then finished with ``make ci-flow THREADS=8``, ``make -j4 handoff-ci THREADS=8``, ``make clock-report``, ``make
noise-check``, ``make own-checks``, ``make equivalence-final`` and ``make mutant-101-proof`` at commit beb2ae8. The
table compares it with run 101, the layout before the mend.

===================================  ==================  ==================
Check                                Run 109             Run 101
===================================  ==================  ==================
Flow check, setup at slow            +0.116 ns           +0.157 ns
Flow check, hold at fast             +0.069 ns           +0.048 ns
Placement gate (logic, reads)        +0.329, +0.317 ns   +0.348, +0.317 ns
Placement gate, reads after tree     +0.455 ns           +0.471 ns
Timing with fill, setup at slow      +0.130 ns           +0.178 ns
Timing with fill, hold at fast       +0.094 ns           +0.082 ns
``clk`` insertion, slow with fill    2.390 ns            2.412 ns
``clk`` register skew, slow fill     0.332 ns            0.251 ns
``clk`` register skew, typ fill      0.213 ns            0.194 ns
``clk`` register skew, fast fill     0.201 ns            0.165 ns
Macro offset, slow with fill         0.302 ns            0.311 ns
Worst clock net, router, fast        0.277               0.254
Worst test net, router, fast         0.254               0.270
Worst reset net, router              0.238 (slow)        0.236 (fast)
Decap                                53.96%              55.48%
Farthest port cell                   92.4 um             83.7 um
Model check                          567 x 6, pass       567 x 6, pass
Layout check                         12 of 12            12 of 12
Final netlist against the RTL        equivalent          equivalent
===================================  ==================  ==================

The tree stage sized four inner buffers of drive 2 and 4 below gated branches. The insertion delay came down, but the
skew grew at both ends. The latest registers are lane 1's branch-B decoder registers ``packed_word[20]`` to
``packed_word[30]`` (2.367 to 2.390 ns at slow with fill), on a leaf of the main tree that no gate drives, below two
levels of ``sg13g2_buf_2`` with 7 and 5 loads. The earliest register is lane 0's merged key-equation register
``omega[67]`` (2.058 ns), below that unit's clock gate and buffers of drive 8 and 16. 99% of the registers lie
within 2.085 to 2.265 ns. The sizing of gated branches does not reach the weak leaves of the main tree, and sizing
them as well broke setup (run 112 below). Row ``project:clock_report_2_6`` lists the figures of run 109 (commit d58f1b9).

Run 110 was a second layout of the same netlist in a build folder of its own, with the sizing extended to the 98th
percentile and to the leaf buffers of the late branches. It sized 222 buffers, most of them leaves of drive 4 in
large decoder branches, and made those registers early: 2.306 ns of insertion delay but 0.305 ns of register skew at
slow with fill, and 0.268 ns at typ with fill. It was not kept.

Run 112 was a third layout of the same netlist at ``THREADS=4`` in that folder, aimed at the cause of run 109's
latest registers. After the sizing of gated branches it sized up to ``sg13g2_buf_8`` every tree buffer of drive 1,
2 or 4 above a register past the 99th percentile, gated or not, which took 14 buffers. The flow check failed with
setup -0.238 ns at slow, since the registers below those leaves now capture earlier than the paths into them allow,
so the layout was not kept and its hand-off views and clock report were not made.

4 Sign-off (run 111)
====================

Run 111 is ``signoff run signoff/tubeworm4.toml -j 14 --record`` in run 109's build folder at commit beb2ae8,
started while the project's checks of run 109 ran beside it. After 47 minutes the kernel ended it for lack of
memory (exit status 137, 17 GB resident in the sign-off's own process), while the layout of run 112 and its hand-off
views ran beside it in another build folder. By then 14 checks had passed and none had failed. It was not started
again, since a whole sign-off takes about two hours and the continuous integration of these commits needs the time
left. Runs beside a sign-off must leave it its memory.

::

    PASS  equiv        6 of 6 items passed, 1710 s
    PASS  electrical   19 of 19 items passed, 2015 s
    PASS  slack        39 of 39 items passed, 2033 s
    PASS  corners      12 of 12 items passed, 2033 s

The ``slack`` check gives setup +0.283 ns at slow, from the aligner's head tag to its ``held_alone`` mark, and hold
+0.067 ns at fast, into lane 1's deskew SRAM (``make worst-paths`` on the unfinished run). The ``lock``, ``design``,
``size``, ``placement``, ``structure``, ``grid``, ``antenna``, ``macros``, ``crossings`` and ``parasitics`` checks
passed as well. The ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``rtl``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``routing``, ``drc``, ``lvs``, ``power`` and ``ir`` checks did not finish, so
run 109's layout is not signed off, and no sign-off record was written. The bench, coverage and mutants of the same
RTL passed in run 106. The last finished sign-off is run 102 on run 101's layout.

5 Not run
=========

No release pass and no CI trial on a fresh clone were run. The gate-level runs of the mended aligner's netlists,
DRC, LVS, power and drop of run 109's layout were not run to the end (run 111). The kit's extra DRC rules and dynamic
drop were not run. The other bench runs were not run on the aligner before the mend (run 105).
