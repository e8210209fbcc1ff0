======================================
Run 01: trial synthesis and lane count
======================================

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

Not run: a per-unit timing estimate, and synthesis at two lanes, which would
give about 75,600 cells and is further from the target than three.
