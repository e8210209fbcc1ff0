===============================
Runs 01 and 12: trial synthesis
===============================

Run 01 synthesized the RTL at three and at four lanes to set the lane count of
releases 1.0 and 1.1. Run 12 synthesized the sources of release 2.0, the
four-lane derivative ``tubeworm4``, at two efforts to choose the synthesis
setting. Both ran at the slow corner (1.08 V, 125 C) against the 6.25 ns clock.

1 Run 01: lane count
====================

The full RTL was synthesized at the slow corner (1.08 V, 125 C) with four and
with three lanes, every other file unchanged, to set the sizing parameter
``LANES``. The rule is the value whose cell count, without buffers and ties,
comes nearest 110,000. Counts are taken from the flat netlist by the unit that
each cell's path names (the netlists and the counting script were kept outside
the repository; the counts below are typed in from its output).

The table below gives the cells of each unit without buffers and ties, per
instance.

==================  ===========  ===========
Unit                4 lanes      3 lanes
==================  ===========  ===========
Branch decoder      9,556        9,556
Merged decoder      13,566       13,561
Deskew buffer       214          214
Merge               132          131
Output registers    76           74
Lane BIST engine    377          374
Lane total          33,691       33,676
Tag aligner         3,011        2,961
Receive registers   122          113
Selector            617          517
Register file       5,426        4,188
TAP and BIST        284          289
Top-level glue      118          85
Whole design        144,465      109,308
Buffers and ties    7,109        5,383
Registers           17,195       13,188
Area (um2)          3,238,278    2,449,961
==================  ===========  ===========

Three lanes give 109,308 cells, 692 from the target, against 34,465 over it at
four lanes, so ``LANES`` is 3. The coded rate per branch is then 3.84 Gb/s
(1,280 Mb/s per lane), within the range that the requirements accept. The
area includes 15 macros of 49,488 um2, so the standard cells take 1.708 mm2.

The synthesis estimate missed the 6.25 ns clock by 1.11 ns (four lanes) and
0.93 ns (three lanes), in both cases on the tag aligner's path from
``release_tag`` to ``compare_drop``. The layout's repair met it at placement
on the four-lane netlist (+0.32 ns, run 02), but the path is shortened in the
RTL before the outline is frozen.

2 Run 12: four lanes
====================

Run 12 synthesized the sources of release 2.0 (``LANES`` 4) at the default
effort and at high effort. The table below gives both beside the four-lane and
three-lane netlists of run 01. Areas include the macros (20 at four lanes, 15
at three), and the worst slack is that of the synthesis estimate.

==================================  ===========  ===========  ===========  ===========
Figure                              Run 01,      Run 01,      Run 12,      Run 12,
                                    3 lanes      4 lanes      default      high effort
==================================  ===========  ===========  ===========  ===========
Cells                               114,691      151,574      155,378      150,901
Buffers and ties                    5,383        7,109        6,807        6,021
Cells without buffers and ties      109,308      144,465      148,571      144,880
Registers                           13,188       17,195       17,845       17,845
Area (um2)                          2,449,961    3,238,278    3,315,457    3,289,068
Worst slack by the estimate (ns)    -0.93        -1.11        -0.57        -1.16
==================================  ===========  ===========  ===========  ===========

The sources have grown since run 01 by release 1.1's aligner change and the
register file, which add 650 registers at four lanes. At the default effort
they give 155,378 cells, 3,804 more than run 01's four-lane netlist, and the
estimate misses the clock by 0.57 ns in the tag aligner, from ``head_tag`` to
``compare_ready``.

Two settings were tried to bring the count back near the estimate of about
150,000 cells. Synthesis with an area goal rated its own result 0.5% worse than
the default build and kept the default build, so it gave the same 155,378
cells. High effort gave 150,901 cells, 4,477 fewer than the default (786 of
them buffers and ties) and 0.8% less area, with the same 17,845 registers, so
it removes no function. Its estimate misses the clock by 1.16 ns, on the
register file's snapshot request synchronizer fanning out to the counters, a
fan-out net that placement buffers.

High effort was taken as the derivative's setting. It gives the fewest cells,
901 above the estimate and about half the locked limit of 300,000, and its
worst estimated path is one that placement repairs. The first four-lane
placement (run 13) on the high-effort netlist met the placement gate, with
+0.315 ns on ``clk`` and +0.316 to +0.319 ns on the SRAM reads.

3 Not run
=========

Run 01 left out a per-unit timing estimate, and synthesis at two lanes, which
would give about 75,600 cells and is further from the target than three. Run 12
records no count per unit and no synthesis at three or two lanes, since the
derivative's locked limits fix four lanes.
