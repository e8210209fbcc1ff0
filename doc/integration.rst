==============================
Tubeworm-RSM integration notes
==============================

1 Design
========

Tubeworm-RSM is handed to the chip as one hard block, ``tubeworm4``, in IHP SG13G2. It is built flat with four lanes
(``LANES`` = 4), 20 single-port SRAM macros (``RM_IHPSG13_1P_256x32_c2_bm_bist``, five per lane band) and one supply
pair (``VDD`` and ``VSS`` at 1.2 V), and runs its core clock at 160 MHz. The ports and their behaviour are specified
in the Tubeworm-RSM interface specification, and the floorplan, clocks and budgets in the Tubeworm-RSM specification
and floorplan. This document gives what the chip needs to place, supply, route, time and test the block.

These are the notes of release 2.6. Software identifies it by the APB register ``ID`` (offset 0x000), which reads
0x54570206, and by the lane field of ``CONFIG`` (offset 0x004), which reads 4. The TAP's IDCODE is 0x15457001, as on
every earlier release. Release 1.1, the three-lane block ``tubeworm``, is summarized in section 15.

Release 2.6 repairs the rule by which release 2.5's aligner judged a copy beyond its record (Tubeworm-RSM
specification and floorplan, section 12.5). A copy is late when its tag lies in a stretch of frames that left the
record without its branch, which each branch keeps as up to four stretches of consecutive tags. Releases while a
branch is silent, frames that the other branch missed and start beats without a frame no longer make a frame late
that never left. The Tubeworm-RSM interface specification states the rule (section 4.1 rule 6). The stretches' ring
is read in unsigned two-bit arithmetic, so the RTL and both netlists see all four stretches. Beyond the window, the
other branch's copy that continues the sequence leaves ahead of a copy that starts a new sequence behind the last
release, and a released copy keeps the stretches and record entries that lie serially above it (rules 5 and 6 of
section 4.1 and section 4.2 of the interface specification).

Synthesis infers no clock gates of its own, so the netlist holds only the RTL's 74 clock gates. It runs at its
highest effort, which gives 157,201 cells and keeps the floorplan's starting utilization at 63.98%, within 2 points
of the frozen outline's 62% (run 107). The layout flow is release 2.5's with five changes. Every ``clk`` tree net
that drives tree cells alone carries the double-spacing rule (section 6.1), the metal fill keeps twice its
clearance from clock wires, and the last noise round gives reset and test nets an 8x driver (section 6.3). The
``clk`` tree is built without a skew bound, with the inner buffers of late gated branches sized up to
``sg13g2_buf_8``, and the routing repair has two more rounds.

The figures of the layout in this section are those of release 2.6's layout, the final layout of run 109, which
``make ci-flow THREADS=8``, ``make -j4 handoff-ci THREADS=8``, ``make clock-report``, ``make noise-check`` and
``make own-checks`` built and checked at commit beb2ae8 from the RTL of commit 98e67c5. Its sign-off is run 111
(``signoff run signoff/tubeworm4.toml -j 14 --record`` in the same build), and the figures of the sign-off in this
section are those of run 111. The sections
after this one give the figures of release 2.4's layout (run 79) and its sign-off (run 80) where they name those
runs: their tables of pins, bands, chains, spares, supply currents and port timing were not read again from release
2.6's layout, which keeps the same outline, pins, grid and chains. The run records of runs 88 to 97, of runs 98
to 104 and of runs 105 to 112 give release 2.6's layouts, and the run record of runs 77 to 80 those of release 2.4.

Release 2.6 is not signed off. Its ``clk`` tree misses the specification's latest insertion delay and register skew
at every corner and bound (Tubeworm-RSM specification and floorplan, section 7.1.1), with 2.390 ns and 0.332 ns at
the slow corner with the fill tied to ground against 2.00 ns and 0.20 ns, a listed miss after the attempts of
section 6.2. Every reset, clock and test net lies within the noise limit (section 6.3). The macro offset is 0.302 ns
of 0.50 ns. The timing with the fill tied to ground gives setup +0.130 ns at slow and hold +0.094 ns at fast. The
sign-off of run 111 ended unfinished for lack of memory after 14 of its checks had passed, with setup +0.283 ns at
slow and hold +0.067 ns at fast without fill, so it gives no verdict, and its gate-level runs, port skew, power,
drop, DRC and LVS were not measured. The last finished sign-off is run 102 on run 101's layout. The decap covers
53.96% of the free row area, the farthest port cell (``tx_status[17]``) lies 92.4 um from its pin, and the layout
check passed all 12 checks in run 109.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` writes the views below into ``build/handoff/`` from the final layout in ``build/final/``
(``make handoff BUILD=FOLDER`` for another build folder). ``make -j4 handoff-ci``, which CI and ``make signoff``
call, writes the same views with one thread a session and then the port timing of section 7.2, the model check of
section 2.5 and the timing with fill of section 2.6 into ``build/reports/``. A view is written again only when the
content of its inputs changes.

==================================  ==============================================  =======================================
File                                Content                                         Made by
==================================  ==============================================  =======================================
``tubeworm4.gds``                   filled layout, SRAMs and standard cells merged  ``make gds`` on the final DEF, copied
``tubeworm4.lef``                   abstract with outline, signal pins with         the place-and-route tool's abstract
                                    antenna data, supply pins and obstructions by   writer, from the final database
                                    layer
``tubeworm4.v``                     final netlist with scan chains, clock trees,    the flow's finishing stage, copied
                                    spare cells, decap and filler cells
``tubeworm4_func.sdc``              constraints of ``func``                         the place-and-route tool, from the
                                                                                    mode's constraints read on the final
                                                                                    layout (section 2.4)
``tubeworm4_shift.sdc``             constraints of ``shift``                        as for ``func``
``tubeworm4_CORNER_fill.spef``      parasitics of the final layout at each corner   OpenROAD, from the final DEF in one
                                    (slow, typ, fast) with the metal fill tied to   session a bound (section 2.2)
                                    ground, the upper bound
``tubeworm4_CORNER_nofill.spef``    the same without fill, the lower bound          as above
``tubeworm4_CORNER_fill.lib``       timing model of the block at each corner on     the place-and-route tool's model
                                    the parasitics with fill                        writer, one session a corner and bound
                                                                                    (section 2.3)
``tubeworm4_CORNER_nofill.lib``     the same on the parasitics without fill         as above
==================================  ==============================================  =======================================

The nominal SPEF and the single SDC of the three-lane hand-off are no longer written. The final netlist of run 79
holds 113,589 decap and filler cells, which carry no signal.

2.2 Parasitics
--------------

The parasitics are extracted in OpenROAD on one thread, once for each bound, from the final DEF with the kit's
nominal extraction rules, which hold one corner. The extractor skips metal fill shapes, so an extraction of the
layout as it stands holds no fill at all, and that is what the sign-off times. The hand-off session therefore copies
each fill shape of the layout, 659,490 in run 79, onto ``VSS``, whose shapes the extractor counts as ground, and
then removes the fill. The real fill floats, and a floating shape adds to a wire's capacitance at most what the same
shape tied to ground adds. Every wire's capacitance in these files is thus an upper bound, and the sign-off's
extraction without fill gives the lower bound. In run 79 the extraction with fill holds 2,333,858 wires of 182,351
nets, and the one without fill 1,723,012 wires of the same nets.

The session sets the resistance of every cut as sign-off sets it, from the technology LEF (22 ohm a contact,
20 ohm on Via1 to Via4, 4.0 ohm on TopVia1 and 2.2 ohm on TopVia2). The three files differ only in their
``*C_UNIT`` line, which scales every capacitance by the kit's sign-off RC corner. Resistance is not scaled.
The files named ``nofill`` are extracted from the same DEF with every fill shape removed, as the sign-off extracts.

The real wire capacitance lies between the two bounds, so each check takes the bound that is pessimistic for it.
Setup at the block's inputs and the latest clock to output at its outputs come from the slow corner with fill, where
the clock and data arrive latest. Hold at the inputs and the earliest clock to output come from the fast corner
without fill, where they arrive earliest. The chip should time its setup paths to and from the block on the
``slow_fill`` model and its hold paths on the ``fast_nofill`` model, and may use the typical sets for estimates. The
port timing summary of section 7.2 gives each pin's figures from exactly those two sets.

The corners of the parasitics and models are as follows.

======  =================  =====================================  =================
Corner  Cell Liberty       SRAM Liberty                           Capacitance scale
======  =================  =====================================  =================
slow    slow_1p08V_125C    slow_1p08V_125C                        1.12
typ     typ_1p20V_25C      typ_1p20V_25C                          1.0
fast    fast_1p32V_m40C    fast_1p32V_m55C (the kit's only fast)  0.88
======  =================  =====================================  =================

2.3 Timing models
-----------------

Each model is written from the final database, its corner's SPEF and its corner's Liberty views, in a session that
loads that corner alone, because with several corners in one session every model would get the slow corner's
clock to output. The model's constraints are the three clocks and the clock-domain exceptions. They set no driving
cell, port delay, load or derate, because the chip applies its own, and they leave ``test_mode`` and ``scan_en``
free, so each model holds the arcs of both modes. The model writer leaves out exceptions that use ``-through`` or
``-to``, which can only make a model tighter. Every model carries the insertion delay of each clock as its clock
tree path, so the chip's tree builder sees the figures of section 6.2.

2.4 Mode constraints
--------------------

``tubeworm4_func.sdc`` holds ``func`` (``test_mode`` and ``scan_en`` at 0) and ``tubeworm4_shift.sdc`` holds
``shift`` (both at 1, every clock at 50 ns). Each is the mode's constraints as read on the final layout with its
nominal parasitics, with propagated clocks, the uncertainties and port budgets of section 7, the drivers and loads
of the budgets and 5% OCV. The port delays name one register clock pin near the mean clock arrival
(``-reference_pin``), so the files need no project script. The reference pins of both files in run 79 follow. The
pin of ``clk`` is that of a spare flop (section 13), which the ``clk`` tree clocks like every other register.

=========  ==========  ================================================================
Clock      Ports       Reference pin
=========  ==========  ================================================================
``clk``    211         ``spare_4_sg13g2_sdfrbpq_1_2/CLK``
``pclk``   83          ``u_regs.u_apb.pready$_DFF_PP0_/CLK``
``tck``    6           ``u_tap.dr[14]$_DFFE_PN0P_/CLK``
=========  ==========  ================================================================

The driving cells name the slow corner's cell library. The sign-off picks its reference pins on its own parasitics
of each corner, so its pins may differ from these by a register at the same mean arrival.

2.5 Model check
---------------

``make model-check`` compares each model with flat timing of the final layout at the same corner. The flat timing
reads the corner's SPEF and the models' constraints, with 0.1 ns slew on every input, 20 fF on ``tx_*``, 10 fF on
every other output and no derates. It gives setup and hold at every input and the earliest and latest clock to
output at every output, per clock edge, and the model's tables are read at the same slew and load. A figure passes
within 20 ps, which is 0.3% of the ``clk`` period and well inside the least port margin. A port that is missing on
either side, a direction that differs or a table that cannot be read fails the check. Its self-test rejects an
altered model and a broken table.

The check gave the following results in run 79, at each corner with the fill tied to ground and without fill. At
slow with fill ``paddr[8]`` setup differs by the same -12.6 ps as ``scan_in[5]`` setup.

======  =======  ================  ========  ====================================
Corner  Bound    Figures compared  Failures  Largest difference (model less flat)
======  =======  ================  ========  ====================================
slow    fill     567               0         -12.6 ps, ``scan_in[5]`` setup
slow    no fill  567               0         -12.6 ps, ``scan_in[7]`` setup
typ     fill     567               0         -12.6 ps, ``scan_in[13]`` setup
typ     no fill  567               0         -12.6 ps, ``scan_in[7]`` setup
fast    fill     567               0         -12.5 ps, ``scan_in[7]`` setup
fast    no fill  567               0         -12.3 ps, ``scan_in[7]`` setup
======  =======  ================  ========  ====================================

The largest difference in each port group over both bounds of a corner follows (model less flat), with the bound
that gave it. Where both bounds give the same figure, the one with fill is named.

=============  ==================================  ==================================  ==================================
Port group     slow (ps)                           typ (ps)                            fast (ps)
=============  ==================================  ==================================  ==================================
receive        -0.1 ``rxa_data[9]`` hold, fill     -0.1 ``rxb_data[4]`` hold, fill     -0.1 ``rxb_data[25]`` hold, fill
merged         -2.8 ``tx_status[11]``              -1.8 ``tx_status[5]`` earliest,     -1.1 ``tx_status[17]``
               earliest, fill                      fill                                earliest, fill
APB inputs     -12.6 ``paddr[8]`` setup, fill      -12.4 ``paddr[8]`` setup, fill      -12.1 ``paddr[8]`` setup, fill
APB outputs    1.1 ``prdata[24]`` latest, fill     -0.9 ``prdata[28]`` earliest,       -0.8 ``prdata[1]`` earliest, fill
                                                   fill
TAP            1.0 ``tdo`` latest, fill            1.0 ``tdo_en`` latest, fill         0.8 ``tdo_en`` latest, fill
scan inputs    -12.6 ``scan_in[5]`` setup, fill    -12.6 ``scan_in[13]`` setup, fill   -12.5 ``scan_in[7]`` setup, fill
scan outputs   -5.7 ``scan_out[13]`` earliest,     0.7 ``scan_out[0]`` latest, fill    0.8 ``scan_out[4]`` latest, fill
               fill
resets         -6.1 ``rst_n`` setup, fill          -5.5 ``rst_n`` setup, fill          -4.9 ``rst_n`` setup, fill
test controls  -1.5 ``scan_en`` setup, fill        -1.4 ``scan_en`` setup, fill        -1.3 ``scan_en`` setup, fill
=============  ==================================  ==================================  ==================================

2.6 Timing with fill
--------------------

``make timing-with-fill`` times each mode at the slow, typ and fast corners, one session each, on the final DEF with
the hand-off parasitics, the corner's Liberty as the sign-off reads it, propagated clocks and the derates of the
mode's constraints. Its check fails on a negative slack, an unparsed line, a session error or a missing report, and
its self-test holds one bad case of each. No miss of it is listed for release 2.4. The repair on the routed and
extracted design keeps the flow's 0.10 ns setup margin for the fill to spend, and before its last stage the flow
sizes up cells on the paths that then miss that margin with the fill tied to ground. In run 79 it grew 27 cells this
way and added or removed none.

The sign-off's ``slack`` check times the same layout on its own parasitics, which leave the fill out. In run 80 its
slow extraction holds 1,810,820 fF of wire capacitance, the same as the hand-off's extraction without fill (1,810,820
fF), against 1,949,264 fF with every fill shape tied to ground. Every wire's capacitance lies between the two
extractions, because the real fill lies between no fill and fill tied to ground. The worst slack over every path
group with the fill tied to ground follows in ns, from the timing with fill of run 79. Without fill the sign-off gave
setup +0.258 ns at slow and hold +0.094 ns at fast in ``func``, and +13.121 ns and +0.101 ns in ``shift`` (run 80).

=====  ======  ================  ================
Mode   Corner  Setup, fill       Hold, fill
=====  ======  ================  ================
func   slow    +0.2178           +0.3035
func   typ     +2.3412           +0.1746
func   fast    +2.6454           +0.0884
shift  slow    +13.0226          +0.3036
shift  typ     +13.5849          +0.1746
shift  fast    +13.9020          +0.0884
=====  ======  ================  ================

No endpoint fails in any of the six sessions. The worst setup path at slow runs within the key-equation solver of
lane 0's merged decoder (``u_keyeq.gamma[6]`` to ``u_keyeq.lambda[65]``), and the worst hold path, at fast in both
modes, runs from a Chien search register of lane 1's branch A decoder into the scan data pin of a key-equation
register of the same decoder (``u_chien.evaluator_term[0][4]`` to ``u_keyeq.evaluator[0][4]``).

Only the wire capacitance is bounded, so a path's slack need not lie between the figures with and without fill.

3 Outline and pins
==================

3.1 Outline
-----------

The block is placed in R0 with its origin at the lower left corner of the die. The outline was frozen in the
layout settings before the first four-lane layout (Tubeworm-RSM specification and floorplan, section 4.1), and the
core is centred in the die. The frozen outline follows.

=================  ===============================================================
Figure             Value
=================  ===============================================================
Die                2,931.36 x 1,852.20 um (5.429 mm2, 1.583:1)
Core               2,891.04 x 1,806.84 um from (20.16, 22.68) um, 1.600:1
Rows               478 rows of 6,023 sites, 3.78 um high
Macros             20 SRAMs of 416.64 x 118.78 um, R0, five per lane band
=================  ===============================================================

Each lane band carries its five macros in one strip along its north side, from x = 323.04 um to 2,526.24 um, and
the south band holds the shared units. The bands and strips of run 79's layout follow (y in um).

==========  ======================  ======================
Band        Band                    Macro strip
==========  ======================  ======================
Lane 0      1,417.50 to 1,829.52    1,693.44 to 1,812.22
Lane 1      1,005.48 to 1,417.50    1,281.42 to 1,400.20
Lane 2      593.46 to 1,005.48      869.40 to 988.18
Lane 3      181.44 to 593.46        457.38 to 576.16
South       22.68 to 181.44
==========  ======================  ======================

From west to east each strip holds deskew A, deskew B, delay line A, merged and delay line B, whose lower left
corners lie at x = 323.04, 769.68, 1,216.32, 1,662.96 and 2,109.60 um.

3.2 Pins
--------

Signal pins are 0.2 um wide and reach 0.72 um in from the die edge, on Metal3 on the west and east edges and on
Metal2 on the south edge. The north edge carries only the supply pins of section 4. The abstract holds 308 signal
pins (173 inputs and 135 outputs), the same ports and directions as the netlist.

The flow places each pin group inside a fixed region of its edge. The receive ports take the west edge with branch A
above branch B and ``clk`` and ``rst_n`` between them at the middle, each lane's merged bytes lie beside its band on
the east edge with the frame signals below lane 3, and the APB, TAP and test ports take the west, middle and east
thirds of the south edge. The positions below are pin centres from the final DEF of run 79, y from the south edge
and x from the west edge, given as the range over each group. Within a bus the pins follow the order of their full names as
text, which puts the bits in the order 0, 10 to 19, 1, 20 to 29, 2, 30, 31, 3 and 4 to 9. That order runs north to
south on the west edge, south to north on the east edge and west to east on the south edge. The abstract gives every
pin's own position.

======  =======  ====================================================  =====  ==========================
Edge    Layer    Ports                                                 Pins   Position (um)
======  =======  ====================================================  =====  ==========================
west    Metal3   ``rxa_data[31:0]``                                    32     y 1,005.48 to 1,070.58
west    Metal3   ``rxa_start``                                         1      y 1,003.38
west    Metal3   ``rxa_tag[15:0]``                                     16     y 969.78 to 1,001.28
west    Metal3   ``rxa_valid``                                         1      y 967.68
west    Metal3   ``clk``                                               1      y 927.78
west    Metal3   ``rst_n``                                             1      y 925.68
west    Metal3   ``rxb_data[31:0]``                                    32     y 820.68 to 885.78
west    Metal3   ``rxb_start``                                         1      y 818.58
west    Metal3   ``rxb_tag[15:0]``                                     16     y 784.98 to 816.48
west    Metal3   ``rxb_valid``                                         1      y 782.88
east    Metal3   ``tx_status[7:0]`` (lane 0)                           8      y 1,435.98 to 1,450.68
east    Metal3   ``tx_data[7:0]`` (lane 0)                             8      y 1,419.18 to 1,433.88
east    Metal3   ``tx_status[15:8]`` (lane 1)                          8      y 1,022.28 to 1,036.98
east    Metal3   ``tx_data[15:8]`` (lane 1)                            8      y 1,005.48 to 1,020.18
east    Metal3   ``tx_status[23:16]`` (lane 2)                         8      y 927.78 to 942.48
east    Metal3   ``tx_data[23:16]`` (lane 2)                           8      y 910.98 to 925.68
east    Metal3   ``tx_status[31:24]`` (lane 3)                         8      y 577.08 to 591.78
east    Metal3   ``tx_data[31:24]`` (lane 3)                           8      y 560.28 to 574.98
east    Metal3   ``tx_valid``                                          1      y 241.08
east    Metal3   ``tx_tag[15:0]``                                      16     y 207.48 to 238.98
east    Metal3   ``tx_start``                                          1      y 205.38
east    Metal3   ``tx_end``                                            1      y 203.28
south   Metal2   ``paddr[1:0]``, then ``pwdata[31:12]``,               25     x 21.12 to 78.72
                 ``pwdata[3:2]`` and ``pwdata[7]`` in text order
south   Metal2   ``paddr[11:2]``                                       10     x 839.52 to 861.12
south   Metal2   ``pclk``                                              1      x 863.52
south   Metal2   ``penable``                                           1      x 865.92
south   Metal2   ``prdata[31:0]``                                      32     x 868.32 to 942.72
south   Metal2   ``pready``, ``presetn``, ``psel``, ``pslverr``        4      x 945.12 to 952.32
south   Metal2   ``pwdata[1:0]``, ``pwdata[6:4]``, ``pwdata[11:8]``    9      x 954.72 to 973.92
south   Metal2   ``pwrite``                                            1      x 976.32
south   Metal2   ``tck``, ``tdi``, ``tdo``, ``tdo_en``, ``tms``,       6      x 1,458.72 to 1,470.72
                 ``trst_n`` (west to east, 2.40 um apart)
south   Metal2   ``scan_en``                                           1      x 1,955.52
south   Metal2   ``test_mode``                                         1      x 1,957.92
south   Metal2   ``scan_in[0]``, ``scan_in[10]``                       2      x 1,991.52 and 1,993.92
south   Metal2   ``scan_out[15:0]``                                    16     x 2,008.32 to 2,044.32
south   Metal2   ``scan_in[15:11]``, ``scan_in[9:1]``                  14     x 2,879.52 to 2,910.72
======  =======  ====================================================  =====  ==========================

The APB pins thus lie in two stretches of the south edge with 761 um between them, and both ``paddr`` and
``pwdata`` have bits in each. The ``scan_in`` pins lie in two stretches with 886 um between them. The chip's routes
to these buses must reach both stretches.

3.3 Layout check
----------------

The project's layout check (``make check-layout``) ran on run 79's layout in the make call of run 80. It passed all
12 of its checks, and no miss of it is listed for release 2.4. Its figures follow.

=================  ======================================================  ==================
Check              Measured                                                Limit
=================  ======================================================  ==================
Outline            core 1.600:1                                            1.5:1 to 1.7:1
Utilization        63.8% of the core, cells and macros                     62% +- 2 points
Decap              53.93% of the free row area (582,840 of 1,080,747       at least 50%
                   um2)
Spare share        0.81% of 182,713 instances without fill, decap and      0.8% to 1.5%
                   diodes
Spare reach        244.5 um from a group's centre, at (2,911, 1,433) um    250 um
Spare ties         every spare input except the clocks tied low            all tied
TopMetal2 spacing  least gap 40.00 um, 0 pairs under 5 um                  5 um
Pin edges          308 signal pins, 0 on a wrong edge                      section 3.2
Port registers     183 port paths, farthest cell 81.5 um from its pin      100 um
                   (``tx_data[25]``)
Scan chain ends    16 chains traced, none ends on a receive or merged      no port register
                   port register
Supply pins        6 of 6 a rail, on TopMetal2 at the north edge           6 a rail
Signal layers      Metal1 to Metal5                                        Metal1 to Metal5
=================  ======================================================  ==================

The port register check holds every cell between a receive or merged pin and its register within 100 um of the pin,
measured along x plus y, so that the chip sees the same short wire at every pin of a port. The hold repair behind
the clock tree puts a delay cell on nearly every receive path, and the flow keeps these cells near their pins. On
the west edge a strip 20 um wide lies beside the port rows, which reach 45 um in from the core edge, and runs for
each branch from 20 um below its lowest to 20 um above its highest receive pin (x 65.16 to 85.16 um, y 947.68 to
1,090.58 um for branch A and 762.88 to 905.78 um for branch B). Global placement keeps the strips free of cells
until that repair, and they lie outside the corridors' density limit, to which the legalizer keeps. A hold cell of a
receive path that the repair places farther than 65 um (x plus y) from its pin is moved into the strip at its pin's
row before legalization, which moved 81 cells in run 79. The farthest cell of run 79 is a hold cell
(``hold169081``) between lane 3's merged-port register and the output buffer of ``tx_data[25]``, and the port timing
of section 7.2 includes it.

The decap goes in on the global routes, once the corridors' density limit is removed there, so it fills the row gaps
that remain in the corridors as well as in the bands. The flow measured 60.0% decap when it placed the decap
(582,840 of 971,406 um2), and the layout check takes the free area as the open rows less every cell of the detailed
placement and the decap area from the final layout. On that measure run 79's layout holds 53.93%, over the
specification's half (Tubeworm-RSM specification and floorplan, section 4.4).

4 Supply
========

The block is fed only through six TopMetal2 pins per rail on the north edge. Each pin is 10 um wide, reaches 12 um
in from the edge and sits on the north end of a TopMetal1 strap of its rail. The chip's grid must connect all twelve
pins, because the block's drop is computed with every pin as a feed, and a rail with an open pin has a higher drop
than section 11 allows.

The current through each pin follows, at the workload's power in run 80, the sign-off of release 2.4's layout. It is
the sum of the currents in the resistors that leave the pin's shape in the sign-off's static analysis, which feeds
each rail from its six pins as ideal sources. Pins are numbered from the west, and x is the pin's centre from the
west edge of the die.

===  ================  ==============  ================  ==============
Pin  ``VDD`` x (um)    ``VDD`` (mA)    ``VSS`` x (um)    ``VSS`` (mA)
===  ================  ==============  ================  ==============
1    238.16            30.53           271.16            27.17
2    766.16            26.90           799.16            29.29
3    1,228.16          27.21           1,261.16          28.78
4    1,690.16          27.70           1,723.16          29.44
5    2,218.16          27.43           2,251.16          28.83
6    2,680.16          30.28           2,713.16          26.53
all                    170.05                            170.04
===  ================  ==============  ================  ==============

Each rail's sum lies within 0.04 mA of the power divided by 1.2 V. The twelve pins carry from 26.53 mA to 30.53 mA,
within 8% of their mean of 28.34 mA. The conditions of these currents follow, with the currents at 1.25 times the
workload's power, where the drop limit is set.

===============================  ============================================================================
Figure                           Run 80
===============================  ============================================================================
Workload                         bench run ``+test=workload`` in ``func``, ``clk`` at 160 MHz, 40 frames back
                                 to back on both branches with 37 cycles of skew, power at typ_1p20V_25C with
                                 the sign-off's parasitics of the final layout
Power window                     6,646.9 to 65,221.9 ns (9,372 ``clk`` cycles), from the first frame that
                                 leaves as a pair to the last receive beat, while every decoder is busy
Power                            204.09 mW (11,954.7 nJ over the window)
Current per rail                 170.08 mA
Current per rail at 1.25 times   212.60 mA
Largest pin at 1.25 times        38.16 mA (``VDD`` at x 238.16)
===============================  ============================================================================

The power splits into 36.29 mW in the clock trees, 110.06 mW in sequential cells, 35.76 mW in combinational logic
and 21.98 mW in the 20 SRAMs, the last an estimate from the SRAM's typical Liberty view. It is the mean over the busy
window at the typical corner from a simulation without cell delays, so it leaves out glitches and peaks within the
window (Tubeworm-RSM static IR drop report, section 3).

Inside the block the grid runs on Metal1 rails, Metal5 straps, TopMetal1 and TopMetal2 (Tubeworm-RSM static IR drop
report, section 2), and the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to ``VDD`` and ``VSS``
through Metal5 straps. TopMetal2 lines wider than 5 um that run side by side for more than 50 um must stay 5 um
apart (the kit's TM2.bR), and this holds for the chip's straps beside the block's pins too.

5 Routing layers
================

Signals inside the block use Metal1 to Metal5. The abstract obstructs every layer from Metal1 to TopMetal2 over the
whole block, with openings only at the pins, because the block's grid and metal fill cover TopMetal1 and TopMetal2
as well. The chip therefore routes nothing over the block, and reaches each signal pin from outside the edge on the
pin's own layer. The pins carry antenna data for the chip's antenna check.

6 Clocks
========

6.1 Clocks and trees
--------------------

The block has three clocks, each from its own port and asynchronous to the others. In ``shift`` every clock runs
at 20 MHz.

=========  ==========  ============  =============================================================
Clock      ``func``    ``shift``     Domain
=========  ==========  ============  =============================================================
``clk``    160 MHz     20 MHz        receive and merged ports, lanes, selector, BIST engines
``pclk``   50 MHz      20 MHz        APB3 register file
``tck``    20 MHz      20 MHz        TAP (``tdo`` and ``tdo_en`` change on the falling edge)
=========  ==========  ============  =============================================================

Each tree starts at one root buffer after its pin, ``sg13g2_buf_16`` for ``clk`` and ``pclk`` and ``sg13g2_buf_8`` for
``tck``. The tree builder picks its own cells among ``sg13g2_buf_1`` to ``_16`` and is barred from inverters. The
layout script sets each root to its cell, inserts one where the builder drove the first level straight from the pin,
and stops when a cell of the trees is outside these
(Tubeworm-RSM specification and floorplan, section 7.1). Every register therefore sees the edge of its clock's pin.
The ``clk`` tree runs from the middle of the west edge into the four lane bands and the south band, and the tree
builder places each of its buffers. The ``pclk`` registers lie in the south band. Of the 53 ``tck`` registers, 44 lie
in the south band and 9 in lane bands 1 to 3, the nearest of these 115 um north of the south band. The trees of
release 2.4's layout (run 79) follow, with the buffers, levels and sinks as the tree builder reports them. The noise
ECO leaves their cells and nets as they are. Together they hold 3,751 buffers as built and 3,731 on the final
layout, and the builder's double-spacing rule lies on 44 of their nets. From release 2.6 on, every ``clk`` tree net
that drives tree cells alone takes the same rule as well.

=========  ========  ======  ======  ==================================================
Clock      Buffers   Levels  Sinks   Place of the sinks
=========  ========  ======  ======  ==================================================
``clk``    3,713     11      18,953  every band
``pclk``   18        6       71      south band
``tck``    20        6       53      south band, 9 in lane bands 1 to 3
=========  ========  ======  ======  ==================================================

Each SRAM takes ``A_CLK`` and ``A_BIST_CLK`` from its wrapper's clock gate, so that the macro is clocked ahead of
the registers that capture its read data. Once the tree is built and the macro's pins hang on the gate, the flow
moves the gate and the first buffers of its branch below the macro's clock pin, so that the long wire to the macro
lies ahead of the gate, on the leaf buffer that clocks it. In the flow's final report of run 79 every macro leads its
capture registers by 0.403 to 0.515 ns at the slow corner, and no macro is clocked after them.

6.2 Insertion delay
-------------------

The models carry the insertion delay below as their clock tree paths, at each corner and bound, from the model
sessions of section 2.3 in run 79. It is timed with the models' constraints and the set's hand-off SPEF, without a
driver at the clock pin and without OCV. The least and the most are taken over every clock pin of the tree, the
SRAMs' included, and the mean is the mean arrival at the registers, which the port budgets count from.

=========  ======  ===================  =========  ===================  =========
Clock      Corner  Fill, least to most  Fill,      No fill, least to    No fill,
                   (ns)                 mean (ns)  most (ns)            mean (ns)
=========  ======  ===================  =========  ===================  =========
``clk``    slow    1.52 to 2.14         1.994      1.44 to 2.04         1.883
``clk``    typ     1.00 to 1.41         1.308      0.95 to 1.36         1.236
``clk``    fast    0.70 to 1.00         0.910      0.67 to 0.97         0.861
``pclk``   slow    0.87 to 0.90         0.885      0.81 to 0.86         0.828
``pclk``   typ     0.56 to 0.59         0.572      0.52 to 0.55         0.533
``pclk``   fast    0.38 to 0.41         0.392      0.36 to 0.38         0.367
``tck``    slow    1.03 to 1.11         1.053      0.97 to 1.03         0.991
``tck``    typ     0.67 to 0.74         0.686      0.63 to 0.69         0.643
``tck``    fast    0.46 to 0.53         0.477      0.43 to 0.49         0.448
=========  ======  ===================  =========  ===================  =========

The least ``clk`` delay is at an SRAM clock pin, which the tree clocks ahead of the macro's read registers. The port
budgets of section 7 count from the mean arrival, so the chip's tree must reach the block's ``clk`` pin about one
mean insertion delay earlier than the registers of the demodulators and the framer. The same holds for ``pclk`` and
``tck`` against the APB master and the test controller.

The project's clock report (``make clock-report``) measures the trees against the budgets of the specification
(Tubeworm-RSM specification and floorplan, section 7.1) on the same hand-off parasitics, one session a corner and
bound. It takes the late arrival at every register and macro clock pin in ``func``, with the 5% OCV derate and the
budgets' ``sg13g2_buf_4`` driving the clock pin, so its figures lie above those of the models. The register skew is
the spread over the register clock pins, and the macro offset the largest distance of a macro clock pin from the
mean register arrival. Its results on release 2.4's hand-off parasitics follow, from the arrivals and the clock
report that ran on run 79's layout in the make call of run 80, per clock pin, corner and fill bound, with the budget
of each figure (specification, section 7.1.1). The chip's clock tree should count the block's ``clk`` insertion
delay as the figures with fill at the slow corner for setup and without fill at the fast corner for hold.

=========  ======  =======  ======  =========  ==================  ==================  =================
Clock      Corner  Bound    Pins    Mean (ns)  Least to most (ns)  Register skew (ns)  Macro offset (ns)
=========  ======  =======  ======  =========  ==================  ==================  =================
``clk``    slow    fill     18,933  2.189      1.701 to 2.320      0.248 of 0.20       0.488 of 0.50
``clk``    slow    no fill  18,933  2.065      1.607 to 2.206      0.233 of 0.20       0.458 of 0.50
``clk``    typ     fill     18,933  1.435      1.126 to 1.528      0.169 of 0.18       0.309 of 0.50
``clk``    typ     no fill  18,933  1.355      1.067 to 1.470      0.179 of 0.18       0.289 of 0.50
``clk``    fast    fill     18,933  0.997      0.792 to 1.077      0.142 of 0.16       0.205 of 0.50
``clk``    fast    no fill  18,933  0.944      0.753 to 1.037      0.147 of 0.16       0.192 of 0.50
``pclk``   slow    fill     71      1.024      1.011 to 1.033      0.022 of 0.40       none
``pclk``   slow    no fill  71      0.950      0.941 to 0.972      0.031 of 0.40       none
``pclk``   typ     fill     71      0.658      0.647 to 0.668      0.021 of 0.40       none
``pclk``   typ     no fill  71      0.609      0.603 to 0.622      0.019 of 0.40       none
``pclk``   fast    fill     71      0.446      0.436 to 0.456      0.020 of 0.40       none
``pclk``   fast    no fill  71      0.415      0.409 to 0.424      0.014 of 0.40       none
``tck``    slow    fill     53      1.185      1.159 to 1.233      0.074 of 1.00       none
``tck``    slow    no fill  53      1.111      1.101 to 1.144      0.043 of 1.00       none
``tck``    typ     fill     53      0.768      0.754 to 0.821      0.066 of 1.00       none
``tck``    typ     no fill  53      0.718      0.708 to 0.759      0.051 of 1.00       none
``tck``    fast    fill     53      0.529      0.519 to 0.580      0.061 of 1.00       none
``tck``    fast    no fill  53      0.497      0.487 to 0.538      0.051 of 1.00       none
=========  ======  =======  ======  =========  ==================  ==================  =================

The ``pclk`` and ``tck`` trees and every macro offset lie within their budgets, the macro offset at slow with fill
by 0.012 ns only. The ``clk`` tree misses its latest insertion delay at every corner and bound and its register skew
at the slow corner with and without fill, and its register skew meets the budget at the typical and fast corners.
Release 2.4 lists these misses with these figures (row ``project:clock_report_2_4`` of ``signoff/pending``, section
14), and the clock report, which ran in the make call of run 80, passes only within that row. The ``clk`` pins
include the 165 spare flops of section 13. At slow with fill the latest registers capture the read data of lane 0's
merged decoder SRAM (2.320 ns), and four fifths of the register pins arrive between 2.15 and 2.23 ns, so the bulk of
the tree and not only its latest pins lies over the insertion budget of 2.00 ns.

On release 2.6's layout (run 109) the ``clk`` tree reaches 2.390 ns with 0.332 ns of register skew and a macro
offset of 0.302 ns at slow with fill. The clock report's figures for ``clk`` follow, over all 18,953 pins.

=======  =======  =========  ==================  ==================  =================
Corner   Bound    Mean (ns)  Least to most (ns)  Register skew (ns)  Macro offset (ns)
=======  =======  =========  ==================  ==================  =================
slow     fill     2.159      1.857 to 2.390      0.332 of 0.20       0.302 of 0.50
slow     no fill  2.017      1.718 to 2.164      0.258 of 0.20       0.299 of 0.50
typ      fill     1.436      1.236 to 1.570      0.213 of 0.18       0.200 of 0.50
typ      no fill  1.342      1.141 to 1.444      0.196 of 0.18       0.202 of 0.50
fast     fill     1.013      0.864 to 1.137      0.201 of 0.16       0.149 of 0.50
fast     no fill  0.948      0.799 to 1.045      0.181 of 0.16       0.149 of 0.50
=======  =======  =========  ==================  ==================  =================

It misses the latest insertion delay and the register skew at every corner and bound. Its insertion delay at slow
with fill is below the 2.412 ns of release 2.6's earlier layout (run 101) but beyond release 2.4's 2.320 ns, and its
register skew of 0.332 ns at slow and 0.213 ns at typ with fill is above run 101's 0.251 ns and 0.194 ns. Release
2.6 lists these misses in row ``project:clock_report_2_6`` of ``signoff/pending``, and the clock report passes
within that row. The latest registers are lane 1's branch-B decoder registers ``packed_word[20]`` to
``packed_word[30]`` (2.367 to 2.390 ns at slow with fill), on an ungated leaf of the main tree below two levels of
``sg13g2_buf_2``. The earliest is lane 0's merged key-equation register ``omega[67]`` (2.058 ns), and 99% of the registers arrive between 2.085 and 2.265 ns,
so a few weak leaves at either end set the skew. The row gives the attempts made on releases 2.5 and 2.6. The
``pclk`` and ``tck`` trees and every macro offset lie within their budgets, and no macro is clocked after its
capture registers.

The sign-off's ``clocks`` check measures the spread of the port registers and the clock slew on the sign-off's own
parasitics. It did not finish in run 111. In run 102, on run 101's layout, it gave a port skew of 67 ps (``clk`` in
``shift`` at slow) and 50 ps in ``func``. In run 80 it passed its 22 items with a port skew of 77 ps (``clk`` in ``shift``
at slow, 71 ps in ``func``) and a clock skew of 0.212 ns.

6.3 Noise on reset, clock and test nets
---------------------------------------

The project's noise check (``make noise-check``) estimates the peak noise that switching neighbours couple onto
every reset, clock and test-control net, as a share of the supply, against the limit of 0.30 that the specification
derives from the receivers' thresholds (Tubeworm-RSM specification and floorplan, section 7.3).

The layout quiets the reset and test nets by a noise ECO in three rounds. The first works on the routed design,
the second on the design after the sizing for fill, whose rerouted nets can run beside a net that the first round
quieted, and the last on the design after the second round, whose own reroutes can do the same. Each round extracts
the router's own parasitics of its design, and the noise check selects every reset and test net whose peak exceeds
0.20 of the supply at the slow or the fast corner. The last round takes only the nets over 0.25, so that its own
reroutes stay few. Each selected net's driver becomes ``sg13g2_buf_4`` or ``sg13g2_inv_4`` where it was weaker, the
net gets a non-default rule of twice the spacing, the cells that grew are legalized and every net of a cell that
grew or moved is routed again. Clock nets over the bound are left as the tree builder made them. The final stage
fills the design after the last round. The rounds of run 79 did the following.

=======================================  ==================  ==========================  ==================
Figure                                   After routing       After the sizing for fill   After round two
=======================================  ==================  ==========================  ==================
Bound (share of the supply)              0.20                0.20                        0.25
Nets over the bound                      579                 179                         41
Test-control nets on the spacing rule    444                 72                          11
Reset nets on the spacing rule           34                  20                          0
Drivers sized up to 4x                   468                 55                          1
Clock nets left as built                 101                 87                          30
Cells sized or moved                     7,699               2,641                       5
Nets routed again                        13,944              5,637                       26
=======================================  ==================  ==========================  ==================

The check's results on release 2.4's layout (run 79) follow, from the make call of run 80, on the hand-off
parasitics with the fill tied to ground and without fill and on the router's own parasitics, which count coupling at
every spacing. Each run covers 961 reset nets, 3,809 clock nets and 4,063 test nets.

======  ==========  ============  ============  ============  ===========
Corner  Parasitics  Reset worst   Clock worst   Test worst    ``trst_n``
======  ==========  ============  ============  ============  ===========
slow    fill        0.191         0.200         0.183         0.024
slow    no fill     0.195         0.202         0.184         0.025
fast    fill        0.166         0.163         0.149         0.027
fast    no fill     0.170         0.164         0.154         0.028
slow    router's    0.224         0.284         0.249         0.080
fast    router's    0.231         0.298         0.286         0.085
======  ==========  ============  ============  ============  ===========

No net exceeds the limit in any run. The largest figure, 0.298 at fast on the router's parasitics, is that of a
net of the ``clk`` tree (``clknet_7_61_0_clk``), and lies only 0.002 under the limit. On the hand-off parasitics the
worst clock net reaches 0.202, at slow without fill. Every reset net stays at or under 0.231 and every test-control
net at or under 0.286, both at fast on the router's parasitics.

Release 2.5's last round also sizes up by one step the tree buffer of each clock net on its list, and release 2.6's
gives each reset and test net on its list an 8x driver. Release 2.6's layout also keeps the metal fill twice its
clearance from clock wires and puts every inner ``clk`` tree net on the double-spacing rule (section 6.1). The check's
results on release 2.6's layout (run 109) follow. Each run covers 1,060 reset nets, 3,753 clock nets and 3,993
test nets.

======  ==========  ============  ============  ============  ===========
Corner  Parasitics  Reset worst   Clock worst   Test worst    ``trst_n``
======  ==========  ============  ============  ============  ===========
slow    fill        0.194         0.126         0.193         0.011
slow    no fill     0.202         0.127         0.200         0.012
fast    fill        0.162         0.119         0.159         0.010
fast    no fill     0.167         0.120         0.165         0.011
slow    router's    0.238         0.260         0.235         0.021
fast    router's    0.226         0.277         0.254         0.021
======  ==========  ============  ============  ============  ===========

No net exceeds the limit in any of the six runs. The largest figure, 0.277 at fast on the router's parasitics, is
that of a leaf net of the ``clk`` tree (``clknet_leaf_845_clk``). On the hand-off parasitics the worst net is a
reset net at 0.202, at slow without fill.

7 Port timing
=============

7.1 Budgets
-----------

The budgets below are those of the specification (Tubeworm-RSM specification and floorplan, section 6), counted from
the mean clock arrival at the block's registers. Minimum external delays are 0 ns. The budgets assume every input
driven by a ``sg13g2_buf_4`` or an equal driver, and the block is timed with 5% OCV, setup uncertainties of 0.2 ns on
``clk`` and 0.6 ns on ``pclk`` and ``tck``, and a hold uncertainty of 50 ps.

=========================================  ==============================  =====================================
Ports                                      External delay                  Load
=========================================  ==============================  =====================================
``rxa_*``, ``rxb_*``                       2.8 ns input, against ``clk``
``tx_*``                                   2.5 ns output, against ``clk``  20 fF
APB inputs and outputs                     10 ns each way, ``pclk``        10 fF on outputs
``tms``, ``tdi``, ``tdo``, ``tdo_en``      10 ns each way, ``tck``         10 fF on outputs
``scan_in``, ``scan_out``                  10 ns each way, own clock       10 fF on outputs
=========================================  ==============================  =====================================

``tdo`` and ``tdo_en`` leave on the falling edge of ``tck`` and are taken on the next rising edge, so their budget
counts against the rising edge. The setup of the scan ports is timed in ``shift`` only, and their hold in both
modes.

7.2 Receive and merged pins
---------------------------

``make port-timing`` times the receive and merged pins of the final layout at each corner in ``func``, with the
corner's hand-off SPEF, propagated clocks and the drivers, loads and 5% OCV of the budgets, but without port delays
and clock uncertainty. Setup is how long before the clock edge the data must be at the pin and hold how long after
it the data must stay, and clock to output is the time from the edge to the data at the pin. A negative setup or
hold is a requirement that is met that long on the other side of the edge.

The figures of run 79 follow in ns, as the range over the pins of each group at each corner, with the fill tied to
ground and without fill, counted from the rising edge at the ``clk`` pin with the budgets' driver.

=============================================  ==================  ==================  ==================
Group, figure and bound                        slow                typ                 fast
=============================================  ==================  ==================  ==================
``rxa_*`` setup, fill                          -1.0741 to -0.6882  -0.7096 to -0.4853  -0.5021 to -0.3570
``rxa_*`` setup, no fill                       -0.9861 to -0.6110  -0.6520 to -0.4337  -0.4638 to -0.3218
``rxa_*`` hold, fill                           1.1389 to 1.4827    0.7757 to 0.9827    0.5546 to 0.6828
``rxa_*`` hold, no fill                        1.0517 to 1.3862    0.7189 to 0.9198    0.5158 to 0.6408
``rxb_*`` setup, fill                          -0.8547 to -0.7091  -0.5750 to -0.4943  -0.4121 to -0.3621
``rxb_*`` setup, no fill                       -0.7485 to -0.6208  -0.5134 to -0.4375  -0.3712 to -0.3248
``rxb_*`` hold, fill                           1.1543 to 1.2953    0.7811 to 0.8671    0.5566 to 0.6055
``rxb_*`` hold, no fill                        1.0576 to 1.1853    0.7196 to 0.8003    0.5154 to 0.5607
``tx_*`` clock to output, earliest, fill       2.5996 to 2.8814    1.6738 to 1.8279    1.1424 to 1.2201
``tx_*`` clock to output, earliest, no fill    2.4814 to 2.7150    1.5891 to 1.7264    1.0742 to 1.1541
``tx_*`` clock to output, latest, fill         2.9749 to 3.2399    1.9231 to 2.0658    1.3191 to 1.3899
``tx_*`` clock to output, latest, no fill      2.8299 to 3.0531    1.8192 to 1.9519    1.2355 to 1.3186
=============================================  ==================  ==================  ==================

The same figures counted from the mean ``clk`` arrival at the registers, which the budgets count from, follow. The
mean is taken in the same conditions, so it includes the port driver and lies midway between the early and late
arrivals.

=============================================  ==================  ==================  ==================
Group, figure and bound                        slow                typ                 fast
=============================================  ==================  ==================  ==================
Mean ``clk`` arrival, fill                     2.0626              1.3487              0.9336
Mean ``clk`` arrival, no fill                  1.9448              1.2726              0.8831
``rxa_*`` setup, fill                          0.9884 to 1.3743    0.6391 to 0.8634    0.4316 to 0.5767
``rxa_*`` setup, no fill                       0.9588 to 1.3339    0.6206 to 0.8389    0.4193 to 0.5613
``rxa_*`` hold, fill                           -0.9237 to -0.5799  -0.5730 to -0.3660  -0.3790 to -0.2509
``rxa_*`` hold, no fill                        -0.8931 to -0.5587  -0.5537 to -0.3528  -0.3673 to -0.2423
``rxb_*`` setup, fill                          1.2079 to 1.3534    0.7737 to 0.8544    0.5215 to 0.5715
``rxb_*`` setup, no fill                       1.1963 to 1.3240    0.7592 to 0.8351    0.5119 to 0.5583
``rxb_*`` hold, fill                           -0.9082 to -0.7673  -0.5675 to -0.4816  -0.3770 to -0.3281
``rxb_*`` hold, no fill                        -0.8873 to -0.7596  -0.5530 to -0.4723  -0.3677 to -0.3224
``tx_*`` clock to output, earliest, fill       0.5370 to 0.8189    0.3252 to 0.4793    0.2087 to 0.2865
``tx_*`` clock to output, earliest, no fill    0.5365 to 0.7702    0.3164 to 0.4538    0.1911 to 0.2710
``tx_*`` clock to output, latest, fill         0.9123 to 1.1773    0.5744 to 0.7171    0.3855 to 0.4563
``tx_*`` clock to output, latest, no fill      0.8851 to 1.1083    0.5466 to 0.6793    0.3524 to 0.4355
=============================================  ==================  ==================  ==================

The largest setup and the least hold of branch A are both at ``rxa_tag[1]`` at every corner and bound. Those of
branch B are both at ``rxb_data[15]``, except without fill at slow and typ, where they are at ``rxb_data[5]``. At slow
with fill the receive setup spreads over 0.39 ns on branch A and 0.15 ns on branch B. The merged port's latest clock
to output is at ``tx_data[23]`` at slow and typ with and without fill, at ``tx_status[21]`` at fast with fill and at
``tx_data[7]`` at fast without fill.

7.3 Pin capacitance
-------------------

The models of run 79 give the following input capacitance, the largest of each group. The figures are those of the
models with fill, which give at least the capacitance of the models without fill at every pin.

===================================================  ===========  ===========  ===========
Inputs                                               slow (fF)    typ (fF)     fast (fF)
===================================================  ===========  ===========  ===========
``clk``                                              27.2         27.3         27.8
``pclk``                                             33.3         32.9         32.7
``tck``                                              26.8         25.4         24.3
``rxa_*``, ``rxb_*`` (``rxb_data[4]``)               12.1         11.2         10.4
APB inputs (``paddr[8]``)                            246.5        220.5        194.6
``rst_n``                                            101.0        90.7         80.4
``presetn``                                          7.9          7.5          7.2
``trst_n``                                           24.1         22.0         19.8
``test_mode``                                        20.4         18.7         16.9
``scan_en``                                          46.3         42.5         39.0
``scan_in``, ``tms``, ``tdi`` (``scan_in[8]``)       411.0        367.5        323.9
===================================================  ===========  ===========  ===========

8 Modes
=======

The block has two modes, set by the test controls, which the chip must hold static while the clocks run.

==========  ===============  =============  ===================================================================
Mode        ``test_mode``    ``scan_en``    Use
==========  ===============  =============  ===================================================================
``func``    0                0              traffic and memory BIST at speed
``shift``   1                1              scan shift at 20 MHz, resets from the ports, SRAMs disabled, clock
                                            gates open
==========  ===============  =============  ===================================================================

Each mode's constraints hold both controls by case analysis, and the controls change only with the clocks stopped.
No other setting of the two controls is constrained or timed.

9 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously. The chip must hold each reset for at least
the length below with the domain's clock running (Tubeworm-RSM interface specification, section 9).

===========  ========  =================================  ===========================================================
Reset        Domain    Release                            Minimum length
===========  ========  =================================  ===========================================================
``rst_n``    ``clk``   two-stage synchronizer             16 ``clk`` cycles
``presetn``  ``pclk``  two-stage synchronizer             4 ``pclk`` cycles
``trst_n``   ``tck``   direct to the TAP                  1 ``tck`` cycle, with ``tms`` at 1 while ``trst_n`` rises
===========  ========  =================================  ===========================================================

The release of ``rst_n`` is timed to one ``clk`` period, of ``presetn`` to one ``pclk`` period and of ``trst_n``
to one ``tck`` period, and the resets have no hold check. In ``shift`` the internal resets follow the ports directly,
past the synchronizers.

The state that software reads through APB and the TAP is kept or cleared by each reset as follows (Tubeworm-RSM
interface specification, section 9). The held counter copies and SKEW belong to the APB domain, although ``clk``
loads them, so a ``clk`` reset does not change a value that software may be reading.

=======================  =================================  ===========================
State                    ``rst_n``                          ``presetn``
=======================  =================================  ===========================
Live counters            0                                  kept
Held copies and SKEW     kept                               0
CTRL                     kept                               0x00000203
``clk`` copy of CTRL     0x203, then CTRL after its end     0x203 after its end
MBIST ``done``           0                                  kept
MBIST pass bits          kept until the next start          kept
=======================  =================================  ===========================

The ``clk`` copy of CTRL, which the aligner and the selector use, follows the APB side within the times below, in
``pclk`` cycles (Tubeworm-RSM interface specification, section 6.3).

==============================================  ===================================================================
Event                                           ``clk`` copy
==============================================  ===================================================================
CTRL write                                      the written value within 10 cycles of the write's access edge
End of ``presetn``                              0x203 within 8 cycles
``rst_n``                                       0x203 while it is low, CTRL within 2 cycles of its end
CTRL write during ``rst_n`` or up to 2 cycles   the written value within 11 cycles of the end of ``rst_n``, and
before it                                       possibly the value before the write in between
==============================================  ===================================================================

A ``rst_n``, a BIST run and the return of traffic after both branches were lost or disabled are restarts. The block
keeps the start-up rule of release 1.1, by which a branch counts as present after a restart only once it has started a
frame. While one branch stays silent the other branch's frames leave 317 cycles after their start beats. When both
branches send from a restart and the later branch's first start beat comes S cycles after the earlier branch's, the
frames pair from the first for S of 0 or 1 cycle. For S of 2 cycles or more the first 2 + floor((S - 1) / 255) frames
leave with one copy and every later frame pairs (Tubeworm-RSM interface specification, section 4.2).

10 Scan chains
==============

10.1 Chains
-----------

Every flip-flop of the three domains is a scan flop on one of 16 chains, and each chain stays in one clock
domain. The chains are stitched by location after the first global placement, so the order of bits follows the
placement. No chain ends on a synchronizer's first stage or on a receive or merged port register. Chain i runs from
``scan_in[i]`` to ``scan_out[i]`` and shifts on the rising edge of its clock. Chain 15 ends on the two flops behind
``tdo`` and ``tdo_en``, which take the falling edge of ``tck``, so a bit crosses it in one cycle less than its
length and ``scan_out[15]`` changes on the falling edge. A buffer beside each chain's last flop
(``scan_end_buffer_0`` to ``_15``) drives the wire to the scan-out buffer at the pin, which keeps that wire's load off
the flop's own logic. The chains of run 79's layout follow.

==========================================  ========  ===========  ============  =========
Chains                                      Clock     Flops each   Shift cycles  Inverting
==========================================  ========  ===========  ============  =========
0 to 2, 4 to 9 and 11 to 13                 ``clk``   1,339        1,339         no
3 and 10                                    ``clk``   1,340        1,340         no
14                                          ``pclk``  71           71            no
15                                          ``tck``   53           52            no
all                                                   18,872
==========================================  ========  ===========  ============  =========

The 165 spare flops of section 13 are scan flops as well (``sg13g2_sdfrbpq_1``) but lie on no chain. Each has its
clock on the ``clk`` tree and its ``D``, ``SCD``, ``SCE`` and ``RESET_B`` tied low, so it stays in reset, takes no
scan data and drives nothing. A pattern generator must treat them as flops that scan neither loads nor reads.

10.2 Shift
----------

The chains are loaded and unloaded as follows.

1. With the clocks stopped, set ``test_mode`` and ``scan_en`` to 1 and hold ``rst_n``, ``presetn`` and ``trst_n``
   at 1. In ``shift`` the internal resets follow the ports, so a reset held low clears its domain's flops. The
   other inputs may stay at any static value.
2. Run ``clk``, ``pclk`` and ``tck`` at up to 20 MHz. They may run together or one at a time, because no chain
   leaves its domain.
3. Drive ``scan_in[i]`` after each rising edge of the chain's clock and read ``scan_out[i]`` before the next
   rising edge.
4. A full load takes the chain's shift cycles from the table above, 1,339 or 1,340 on the ``clk`` chains. The first bit
   shifted in ends in the flop nearest ``scan_out[i]``, and the bits unloaded during a load are the chain's previous
   contents, the last flop's first.
5. Stop the clocks before ``scan_en`` or ``test_mode`` changes.

The timing of ``shift`` in run 79, at 20 MHz with the hand-off parasitics and the fill tied to ground, gives setup
+13.0226 ns at slow and hold +0.0884 ns at fast (section 2.6).

10.3 Registers added by a metal change
--------------------------------------

A register that a metal change adds takes a spare flop of a nearby group, whose clock is already on the ``clk``
tree, and joins one of the ``clk`` chains 0 to 13. The change cuts the flop's inputs from their tie cell and
connects them as follows.

1. ``D`` takes the register's new logic.
2. ``RESET_B`` takes the reset net of the neighbouring ``clk`` registers, or a tie-high cell for a register without
   reset. Left on its tie, the flop stays in reset.
3. ``SCE`` takes the scan-enable net of a neighbouring flop of the chain chosen.
4. The flop is spliced into that chain between two neighbouring flops. The ``SCD`` of the later flop is cut from the
   earlier flop's ``Q`` and connected to the spare's ``Q``, and the spare's ``SCD`` takes the earlier flop's ``Q``.

The chain then holds one flop more and shifts one cycle longer. The scan flush check traces the new length by
itself, and any test patterns must follow it. A register of ``pclk`` or ``tck`` needs its flop's clock moved onto
that tree and joins chain 14 or 15. The splice must keep the chain's end off port registers, and its new scan paths
must be timed for hold in ``shift`` at the fast corner.

10.4 Scan checks
----------------

``make scan-flush`` writes the netlist of the final database, traces every chain from its ``scan_in`` through the
scan inputs of its flops to its ``scan_out`` with the clock of each flop, and fails on a broken chain, a chain that
mixes clocks or a flop on no chain that is not a tied-off spare. It then shifts 64 random bits through every chain in
the simulator, without cell delays, with ``clk`` at 20 MHz, ``pclk`` at 10 MHz and ``tck`` at 5 MHz, so that a chain
that strays into another domain shifts at the wrong rate and fails. Its self-test ties ``scan_in[3]`` low and must
see both the trace and the shift fail at chain 3.

Both the trace and the shift passed on all 16 chains of run 79's layout in the make call of run 80, with the chain
lengths of the table above (18,872 flops), and left only the 165 tied-off spare flops off the chains. The self-test
failed the trace and the shift at chain 3, as it must.

11 IR drop
==========

The specification allows a static drop of 2% per rail at 1.25 times the peak workload's power, which is 1.6%
(19.2 mV) at the workload's own power (Tubeworm-RSM specification and floorplan, section 5). The limit covers the
whole path from the chip's supply to the cells. The block's own drop is measured from its pins, which the analysis
feeds as ideal sources, so the chip's grid up to the pins may take what the block leaves of the limit.

The share of each rail follows, from the sign-off's ``ir`` check of run 80 at the power and currents of section 4.
The figures at 1.25 times the power are scaled linearly, as static drop is.

=========================================  ===========================  ===========================
Figure                                     ``VDD``                      ``VSS``
=========================================  ===========================  ===========================
Limit at the workload's power              19.2 mV (1.6%)               19.2 mV (1.6%)
Block, worst from its pins                 14.74 mV (1.228%)            13.97 mV (1.164%)
Block, worst point (x, y in um)            (1,944.0, 237.6), lane 3     (1,815.8, 234.1), lane 3 band
                                           band
Block's share of the limit                 76.8%                        72.8%
Left for the chip up to the pins           4.46 mV (0.372%)             5.23 mV (0.436%)
Limit at 1.25 times the power              24.0 mV (2%)                 24.0 mV (2%)
Block at 1.25 times the power              18.42 mV                     17.46 mV
Left for the chip at 1.25 times            5.58 mV                      6.54 mV
Chip's grid to all six pins, at most       26.2 mohm                    30.8 mohm
=========================================  ===========================  ===========================

The last row is the drop left for the chip divided by the rail's current, for a chip grid that feeds the six pins
of a rail evenly. Both grids must be sized against the same limit before either is frozen. The worst point of
``VDD`` lies in lane 3's band, 1,615 um south of the north edge, at a buffer of the ``clk`` tree behind the clock gate
of lane 3's merged Chien search. That of ``VSS`` lies in the same band, 1,618 um south of the north edge, at a buffer
of the ``clk`` tree behind the clock gate of lane 3's branch B Chien search. The block takes about three quarters of
the limit, against under half in release 1.1, so a chip grid sized for release 1.1 (97.7 mohm on ``VDD``) does not
serve release 2.4. Release 2.0 left 31.1 mohm on ``VDD`` (run 25), so a chip grid sized for it must also come down to
26.2 mohm.

12 Memory BIST
==============

12.1 TAP instructions
---------------------

The memory BIST runs March C- at 160 MHz on all 20 SRAMs, one engine per lane, and is started and read through the
TAP (Tubeworm-RSM interface specification, section 7). The TAP follows IEEE 1149.1 with a 4-bit instruction register
and no boundary register. Capture-IR loads 0001, and registers shift least significant bit first. The instructions
are as follows.

==============  ======  ===========  ===================================================================
Instruction     Code    Data bits    Data register
==============  ======  ===========  ===================================================================
IDCODE          0001    32           0x15457001, selected after reset
BYPASS          1111    1            also selected by every unused code
MBIST_CTRL      0010    1            Update-DR with 1 starts a run, ignored while a run is busy
MBIST_STATUS    0011    22           busy, done and one pass bit per macro
==============  ======  ===========  ===================================================================

12.2 MBIST_STATUS
-----------------

MBIST_STATUS has the fields below. The pass bits read 0 until ``done`` is set, and the result holds until the next
start. A ``clk`` reset clears ``done``, so the pass bits then read 0, although the engines keep them until the next
start. A capture shows either the run's result or a cleared status with ``done`` 0, and in the first two ``tck``
cycles after a ``clk`` reset it can still show the result.

======  ========  ============================================================
Bits    Field     Meaning
======  ========  ============================================================
0       busy      a run is in progress
1       done      the last run has finished
21:2    pass      bit 2 + 5 x lane + m is 1 when macro m of that lane passed
======  ========  ============================================================

The pass bits map to the macros as follows, each macro being ``u_lane[k].UNIT.u_ram.u_macro`` of lane k.

===  =============  ==============  =======  =======  =======  =======
m    Macro          ``UNIT``        Lane 0   Lane 1   Lane 2   Lane 3
===  =============  ==============  =======  =======  =======  =======
0    deskew A       ``u_deskew_a``  2        7        12       17
1    deskew B       ``u_deskew_b``  3        8        13       18
2    delay line A   ``u_dec_a``     4        9        14       19
3    merged         ``u_dec_m``     5        10       15       20
4    delay line B   ``u_dec_b``     6        11       16       21
===  =============  ==============  =======  =======  =======  =======

12.3 Running the BIST
---------------------

A run is started and read as follows.

1. Hold the block in ``func`` with ``clk`` running at 160 MHz and ``rst_n`` released. Run ``tck`` at up to
   20 MHz, drive ``tms`` and ``tdi`` for the rising edge and sample ``tdo`` on the rising edge.
2. Reset the TAP with ``trst_n`` low for at least one ``tck`` cycle and ``tms`` at 1 while it rises, or with five
   ``tck`` cycles at ``tms`` 1, then go to Run-Test/Idle.
3. Shift 0010 (MBIST_CTRL) into the instruction register. ``tdo`` shows the captured 0001.
4. Shift one bit of 1 into the data register and pass Update-DR. The run starts, and traffic stops. Both branches
   count as disabled, the frames in flight are cut and ``tx_valid`` falls.
5. Shift 0011 (MBIST_STATUS) into the instruction register, then capture and shift its 22 bits until ``done``
   (bit 1) is 1 and ``busy`` (bit 0) is 0. A run drains traffic for 1,024 ``clk`` cycles and then makes 2,560
   March C- accesses to every macro of a lane at once, so it ends about 3,600 ``clk`` cycles (22.5 us) after the
   start reaches ``clk``.
6. Read the pass bits of the same shift. All 20 bits at 1 means every macro passed.

The first frame after the run starts a new sequence. A ``trst_n`` during the start handshake returns it to idle
without a run, and a run in progress continues through ``trst_n``. A ``rst_n`` stops the engines and clears
``done``.

13 Spare cells
==============

About 1% of the instances are spare cells for metal changes, in groups that the flow places after scan stitching
and before detailed placement (Tubeworm-RSM specification and floorplan, section 4.4). Every group holds the cells
below, side by side in one cell row.

======================  ================  ================================================
Cell                    Cells a group     Connection
======================  ================  ================================================
``sg13g2_sdfrbpq_1``    3                 ``CLK`` on the ``clk`` tree, ``D``, ``SCD``,
                                          ``SCE`` and ``RESET_B`` tied low
``sg13g2_nand2_1``      4                 inputs tied low
``sg13g2_nor2_1``       4                 inputs tied low
``sg13g2_inv_2``        4                 input tied low
``sg13g2_buf_2``        3                 input tied low
``sg13g2_a21oi_1``      3                 inputs tied low
``sg13g2_tielo``        6                 drives at most eight spare inputs
======================  ================  ================================================

Every spare input is tied to a ``sg13g2_tielo`` of its own group and every output is open. A metal change cuts an
input from its tie cell and connects it, and section 10.3 gives the connections of a flop. The cells are named
``spare_G_CELL_N``, the tie cells ``spare_G_tie_N`` and their nets ``spare_G_tie_N_low`` for group G. Every cell is
fixed in place. All are marked don't-touch except the flops, which the tree builder drives as sinks of the ``clk``
tree. One row of groups lies 40 um below the keep-out of each lane's macro strip and one 60 um above the core's
south edge, and the groups are spaced along the rows so that no point of the core lies more than 250 um from a
group's centre.

The spare cells of run 79's layout follow.

=========================================  ==================================================================
Figure                                     Value
=========================================  ==================================================================
Groups                                     55, in 5 rows of 11, 262.8 um apart, centres from x = 151.4 um to
                                           2,779.4 um
Rows (cell row of the groups, y um)        79.38 (south band), 400.68 (lane 3), 812.70 (lane 2),
                                           1,224.72 (lane 1), 1,636.74 (lane 0)
Group size                                 one cell row, 99.36 um wide
Cells                                      1,485 (1,155 spare cells and 330 tie cells)
Share of the instances (layout check)      0.81% of 182,713 instances without fill, decap and diodes
Largest distance to a row (flow)           206.0 um
Furthest core point (flow)                 244.2 um from a group's centre
Furthest core point (layout check)         244.5 um from a group's centre, at (2,911, 1,433) um, and 219.9 um
                                           from a group's nearest cell
Free                                       all 1,155: 165 ``sg13g2_sdfrbpq_1``, 220 ``sg13g2_nand2_1``,
                                           220 ``sg13g2_nor2_1``, 220 ``sg13g2_inv_2``, 165 ``sg13g2_buf_2``,
                                           165 ``sg13g2_a21oi_1``
=========================================  ==================================================================

14 Open items
=============

The following is open for release 2.6.

* The ``clk`` tree misses the specification's latest insertion delay and register skew at every corner and bound
  (section 6.2), a listed miss of release 2.6. It reaches 2.390 ns and 0.332 ns at slow with fill on run 109's
  layout, beyond release 2.4's 2.320 ns of insertion delay, and 0.213 ns of skew at typ with fill against 0.18 ns.
  The attempts on the tree of releases 2.3, 2.5 and 2.6 are given in row ``project:clock_report_2_6``, and
  a trunk laid out from the floorplan was tried in earlier trial layouts and broke targets held from release 2.0, so
  the tree stays the tree builder's.
* The flow's hold at fast is +0.069 ns on release 2.6's layout (run 109), and the sign-off's +0.067 ns (run 111).
* No capture mode is constrained or timed (``test_mode`` 1 with ``scan_en`` 0), and no test patterns have been
  generated, so there is no stuck-at coverage. A pattern generator must treat the 165 spare flops as flops that scan
  neither loads nor reads.
* The two hand-off bounds bracket each wire's capacitance, not each path's slack (section 2.6).
* The abstract leaves the chip no routing over the block (section 5).
* The mode constraints name the slow corner's library for the port drivers at every corner (section 2.4).
* The sign-off takes the power and the drop from the SRAM's typical Liberty view, so the SRAMs' share of them is an
  estimate, and it analyses static drop only. No dynamic drop has been run.

15 Release 1.1
==============

Release 1.1 (commit 121702b) is the three-lane block ``tubeworm``, release 1.0's layout with a metal change on 17 of
its spare cells that adds the start-up rule of section 9 and moves the ends of scan chains 1 and 8 off the port
registers (Tubeworm-RSM specification and floorplan, section 12). Its figures come from run 10, ``make eco-signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of that commit with an empty build folder, which ended in SIGNOFF PASS with
30 checks passed. Run 11, the release pass on the same build, passed 31 checks. The current sources rebuild it with
``make release-1.1``, which writes its views into ``build/eco1/handoff/`` of a work tree of that commit under
``build/releases/1.1/``.

The figures of release 1.1 that a chip needs follow beside those of release 2.4, whose column gives run 79's
layout. The rows of power, supply current, drop and chip grid in that column come from that layout's sign-off, run
80 (sections 4 and 11). The four-lane block of releases 2.0 to 2.4 is a new block with its own outline, pins and
views.

=====================================  ============================================  ====================================
Figure                                 Release 1.1 (run 10)                          Release 2.4 (run 79)
=====================================  ============================================  ====================================
Block and ``ID``                       ``tubeworm``, 0x54570101                      ``tubeworm4``, 0x54570204
Lanes and SRAMs                        3 and 15                                      4 and 20
Die                                    2,530.56 x 1,602.72 um                        2,931.36 x 1,852.20 um
Core                                   2,490.24 x 1,557.36 um at (20.16, 22.68) um   2,891.04 x 1,806.84 um at
                                                                                     (20.16, 22.68) um
Signal pins                            276 (157 inputs, 119 outputs)                 308 (173 inputs, 135 outputs)
Supply pins                            6 a rail on TopMetal2, north edge, ``VDD``    6 a rail on TopMetal2, north edge,
                                       at x 238.16 to 2,284.16 um                    ``VDD`` at x 238.16 to 2,680.16 um
Views                                  ``tubeworm.*``, one SDC of ``func``,          ``tubeworm4.*``, one SDC a mode,
                                       parasitics without fill                       parasitics and models with the fill
                                                                                     tied to ground and without fill
Model check                            slow and fast, 502 figures each, largest      slow, typ and fast at both bounds,
                                       -11.9 ps (``scan_in[9]`` setup)               567 figures each, largest -12.6 ps
                                                                                     (``scan_in[7]`` setup)
``clk`` insertion delay in the models  1.44 to 1.98 ns, mean 1.825 ns                1.52 to 2.14 ns, mean 1.994 ns with
at slow                                                                              fill, and 1.44 to 2.04 ns, mean
                                                                                     1.883 ns without
Workload power                         125.58 mW, reset to the end of traffic        204.09 mW, busy window
Supply current a rail                  104.63 mA, 16.26 to 17.98 mA a pin            170.08 mA, 26.53 to 30.53 mA a pin
Block's static drop, ``VDD``, ``VSS``  8.97 and 8.14 mV                              14.74 and 13.97 mV
Chip's grid to all six pins, at most   97.7 mohm on ``VDD``, 105.7 mohm on ``VSS``   26.2 mohm on ``VDD``, 30.8 mohm on
                                                                                     ``VSS``
Scan chains                            16, ``clk`` chains of 968 and 969 flops,      16, ``clk`` chains of 1,339 and
                                       13,676 flops                                  1,340 flops, 18,872 flops
MBIST_STATUS                           17 bits                                       22 bits
Spare cells                            84 groups of 15 and their ties, plain flops,  55 groups of 27, scan flops, 1,155
                                       1,243 free after the change                   free
=====================================  ============================================  ====================================

Release 1.1's notes left open a typ model without a comparison, port timing at slow and fast only, parasitics
without the fill's coupling, no constrained capture mode and no test patterns, and a spare reach of 251.8 um from
one group's centre. Release 2.4 checks the typ model, times the ports at all three corners and gives parasitics
with the fill tied to ground beside those without fill. Its spare reach is measured from group centres.
The capture mode and the patterns stay open (section 14).
