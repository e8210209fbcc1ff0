==================================
Tubeworm-RSM static IR drop report
==================================

1 Design
========

This is the static IR drop report of the four-lane block ``tubeworm4``. The block has one supply pair,
``VDD`` and ``VSS`` at 1.2 V, and draws it only through six TopMetal2 pins per rail on the north edge. Inside the
block the current flows south along vertical TopMetal1 straps, which horizontal TopMetal2 straps tie together, and
down through Metal5 to the Metal1 rails of the rows and to the supply pins of the 20 SRAMs. The specification allows
a static drop of 2% per rail at 1.25 times the peak workload's power, which is 1.6% (19.2 mV) at the workload's own
power (Tubeworm-RSM specification and floorplan, section 5).

The layout of release 2.6 is the final layout of run 109, whose sign-off is run 111. Run 109 built that layout with
``make ci-flow THREADS=8`` at commit beb2ae8, and run 111 called ``signoff run signoff/tubeworm4.toml -j 14
--record`` in the build folder of run 109, and ended unfinished for lack of memory after 14 of its checks had
passed, before its ``power`` and ``ir`` checks. Those checks take the power and the drop over the window in which
every decoder of every lane is busy, as commit e71ce3b set them. The sections after this one give release 2.4's
figures (runs 79 and 80) where they name those runs. Their tables were not read again from release 2.6's layout,
which keeps release 2.4's grid, outline and supply pins.

Release 2.6 is not signed off. Its ``clk`` tree misses the specification's latest insertion delay and register skew
at every corner and bound (Tubeworm-RSM specification and floorplan, section 7.1.1), with 2.390 ns and 0.332 ns at
the slow corner with the fill tied to ground on run 109's layout against 2.00 ns and 0.20 ns, a listed miss.

The power and the static drop of run 109's layout were therefore not measured. On run 101's layout release 2.6 drew
202.6 mW at the typical corner, and its worst static drop was 1.240% on ``VDD`` and 1.159% on ``VSS`` (run 102),
against the 1.6% (19.2 mV) that the limit leaves at the workload's own power. Release 2.0's figures appear only
where their runs are named. They come from its release run, run 25, ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone of commit 6336018 with an empty build folder, which ended in SIGNOFF PASS, and from runs 15 and 17 on
its first layout (section 9). Release 2.2's figures are given in the run record of runs 62 to 66, release 2.3's in
the run record of runs 69 to 76, release 2.4's in that of runs 77 to 80, release 2.5's in that of runs 81 to 87 and
those of release 2.6's earlier layout (run 101) in that of runs 98 to 104.

2 Power grid
============

The grid has the layers below. Widths and pitches are the flow's grid settings, which release 2.4 keeps from release
2.0, and the counts are those of the special nets of run 79's final layout, which run 80 analysed. A pitch is given
per rail, and the two rails' straps alternate on every layer.

============================  ==========  =======  =============  ===============================================
Layer                         Direction   Width    Pitch a rail   Shapes on run 79's layout
============================  ==========  =======  =============  ===============================================
Metal1 rails                  horizontal  0.44 um  7.56 um        one on every row edge, along the rows
Metal5, core                  horizontal  2 um     60.48 um       22 ``VDD`` and 19 ``VSS`` across the core,
                                                                  and 16 ``VDD`` and 20 ``VSS`` pieces in the
                                                                  corridors beside the macro strips
Metal5, over each SRAM        horizontal  2 um     20 um          6 a rail on each macro, 120 a rail in all
TopMetal1                     vertical    10 um    66 um          44 ``VDD`` and 44 ``VSS``, die edge to die edge
TopMetal2                     horizontal  10 um    100 um         18 ``VDD`` and 18 ``VSS`` across the core
Supply pins, TopMetal2        vertical    10 um    see section 6  6 a rail, 12 um deep from the north edge
============================  ==========  =======  =============  ===============================================

The core's Metal5 straps lie over Metal1 rails of their own net and stop 8 um short of the macros, whose own Metal5
straps cross the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. A core strap whose row meets a macro
strip is cut into a piece in each corridor, and the four strips give 8 ``VDD`` and 10 ``VSS`` pieces on each side.
Release 2.4's floorplan puts the lane bands and macro strips at other heights than release 2.0's, so the same
settings give other counts than run 25's layout, which had 21 ``VDD`` and 21 ``VSS`` core straps and 9 ``VDD`` and
8 ``VSS`` pieces on each side. Via stacks join Metal1 and Metal5 to TopMetal1 at every crossing of a strap of the
same net, and via arrays join TopMetal1 to TopMetal2. The TopMetal1 straps cover 15.2% of the core width per rail
(44 straps of 10 um over 2,891.04 um). Each supply pin sits on the north end of a TopMetal1 strap of its net.

The grid is the three-lane grid of releases 1.0 and 1.1 over the larger core, with more straps and the same twelve
pins (section 12). The wide TopMetal2 lines keep at least 40 um apart where they run side by side for over 50 um,
against the kit's 5 um, as the grid stage's own check measured on run 79's layout. Run 80's ``grid`` check found both
nets in one piece and fed, and its drop analysis found every shape of each net connected (1,607,409 resistors on
``VDD`` and 1,559,745 on ``VSS``).

3 Workload and power
====================

The sign-off's ``power`` check simulates the bench's workload run on the final netlist at the signed-off period, and
computes the power at the typical corner with the parasitics of the final layout. The bench prints the start and end
of the power window as figures of the run, and ``[power] from_ns`` and ``to_ns`` of ``signoff/tubeworm4.toml`` name
them. The conditions of run 80 follow.

==========================  ================================================================================
Condition                   Run 80
==========================  ================================================================================
Bench run                   ``+test=workload``, 40 frames back to back on both branches, 37 cycles of skew,
                            8 errors per codeword on each branch in every lane, 4 lanes, then 600 cycles of
                            drain and an idle window of 512 cycles, 85,128.1 ns in all
Window start                6,646.9 ns, cycle 1,064 (``FIGURE busy_start_ns``), the start of the first frame
                            that leaves as a pair, from which every decoder of every lane is busy
Window end                  65,221.9 ns, cycle 10,436 (``FIGURE rx_last_ns``), the last receive beat
Window length and energy    58,575.0 ns (9,372 ``clk`` cycles), 11,955 nJ
Mode and clocks             ``func``, ``clk`` 6.25 ns (160 MHz), ``pclk`` 20 ns, ``tck`` 50 ns
Corner                      typ_1p20V_25C, cells and SRAM from their typical Liberty views
Parasitics                  extracted by the sign-off from the final layout at the typical corner
Activity                    zero-delay simulation of the final netlist, 100% of 604,712 pins annotated
==========================  ================================================================================

The power of run 80 splits as follows. The SRAMs' share rests on their typical Liberty view and is an estimate
(section 10).

==============================  ==========  ======
Part                            Power (mW)  Share
==============================  ==========  ======
Clock tree                      36.29       17.8%
Sequential cells                110.06      53.9%
Combinational logic             35.76       17.5%
SRAM macros (20), estimate      21.98       10.8%
Total                           204.09      100%
Internal                        150.39      73.7%
Switching                       53.63       26.3%
Leakage                         0.07        0.04%
==============================  ==========  ======

The window leaves out the start-up, in which the frames leave with one copy and the lanes fill, and the tail after
the last receive beat, in which the decoders empty. Its mean is thus the power of full traffic on every lane, to
which the limit of section 1 is applied. Glitches are not counted, because the activity comes from a simulation
without cell delays. Against release 2.0's run 25, the clock tree draws 0.19 mW less, the sequential cells 6.89 mW
more and the combinational logic 1.80 mW more, and the SRAMs' estimate is unchanged.

4 Static drop
=============

The sign-off's ``ir`` check solves each rail statically with the current of every instance from the power run, the
kit's resistances and an ideal source on each of the rail's six pins. Run 80 gave the drop at the workload's power
only. Static drop is linear in the current drawn, so the figures at 1.25 times the power (255.11 mW) are those at
the workload's power multiplied by 1.25.

The drop of each rail in run 80 follows, as a share of 1.2 V.

==================================  ===================  ===================
Figure                              ``VDD``              ``VSS``
==================================  ===================  ===================
Worst at 204.09 mW                  14.74 mV, 1.228%     13.97 mV, 1.164%
Mean over the cell terminals        12.04 mV             11.17 mV
Limit at 204.09 mW                  19.2 mV, 1.6%        19.2 mV, 1.6%
Worst at 255.11 mW (1.25 times)     18.42 mV, 1.535%     17.46 mV, 1.455%
Limit at 255.11 mW                  24.0 mV, 2%          24.0 mV, 2%
Margin at 255.11 mW                 5.58 mV              6.54 mV
==================================  ===================  ===================

The sign-off holds each rail to 1.6% at the workload's power, which is the same bound, and both rails passed it with
1.2283% on ``VDD`` and 1.1641% on ``VSS``. ``VDD`` sets the headroom.

5 Margin of the grid
====================

The measured drop gives the grid's margin directly. With the same spread of current, the drop grows in proportion to
the power, at 0.0722 mV/mW on ``VDD`` and 0.0684 mV/mW on ``VSS`` in run 80. The powers at which each rail would
reach the limit follow.

=============================================  ==============  ==============
Figure (run 80)                                ``VDD``         ``VSS``
=============================================  ==============  ==============
Drop per unit of power                         0.0722 mV/mW    0.0684 mV/mW
Power at which the rail reaches 2% (24 mV)     332.3 mW        350.6 mW
Highest workload power, 2% at 1.25 times       265.9 mW        280.5 mW
Headroom over the workload's 204.09 mW         30%             37%
Drop at 400 mW                                 28.9 mV, 2.41%  27.4 mV, 2.28%
=============================================  ==============  ==============

The workload's power can thus rise to 265.9 mW before ``VDD`` reaches 2% at 1.25 times that power. The specification
sized the grid for 400 mW with a drop of 19.2 mV, 14.6 mV of it along the TopMetal1 straps. The measured drop scales
to 28.9 mV (2.41%) at 400 mW, 1.5 times that budget and above 2% even without the factor of 1.25, so the sizing does
not hold for the grid as built. On release 2.0's layout the slope was 0.0723 mV/mW on ``VDD`` in run 25, with 2% at
332.1 mW, and 0.0732 mV/mW in run 15, whose power was taken over the whole run. The slope thus changes little with
the window or the layout.

6 Supply pin currents
=====================

The current through each pin follows, at the workload's power in run 80. It is the sum of the currents in the
resistors that leave the pin's shape in the static analysis, from ``scripts/feed_currents.py`` on the final DEF and
the analysis' segment currents. Pins are numbered from the west, and x is the pin's centre from the west edge of the
die.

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

Each rail's sum lies within 0.04 mA of the power divided by 1.2 V (170.08 mA). The twelve pins carry from 26.53 mA
to 30.53 mA, within 8% of their mean of 28.34 mA. On ``VDD`` the two outer pins carry the most, and on ``VSS`` the
easternmost pin carries the least. At 1.25 times the power each rail draws 212.60 mA, and the largest pin 38.16 mA
(``VDD`` at x 238.16).

7 Where the drop lies
=====================

The drop grows with the distance from the north edge, as the specification's estimate expects. The worst points that
the ``ir`` check reported in run 80 follow (x and y from the lower left corner of the die).

======  ====================  ===================================================  ==================================
Rail    Worst point (um)      Instance                                             Area
======  ====================  ===================================================  ==================================
VDD     (1,944.0, 237.6)      ``clkbuf_leaf_0_u_lane_3__u_dec_m_u_chien__0002_``   lane 3's band, 1,615 um south of
                              of the ``clk`` tree, behind the clock gate of lane   the north edge
                              3's merged Chien search
VSS     (1,815.8, 234.1)      ``clkbuf_3_5__f_u_lane_3__u_dec_b_u_chien__0001_``   lane 3's band, 1,618 um south of
                              of the ``clk`` tree, behind the clock gate of lane   the north edge
                              3's branch B Chien search
======  ====================  ===================================================  ==================================

The drop of each band follows, over the cell terminals of the voltage files of run 80, through
``scripts/drop_map.py --band``. The bands are those of run 79's floorplan (y in um). The power of each band was not
derived for run 80.

======  ====================  =========  ========  =========  ========
Band    y                     VDD worst  VDD mean  VSS worst  VSS mean
======  ====================  =========  ========  =========  ========
Lane 0  1,417.50 to 1,829.52  10.27 mV   9.18 mV   9.23 mV    7.85 mV
Lane 1  1,005.48 to 1,417.50  12.39 mV   11.19 mV  12.12 mV   10.38 mV
Lane 2  593.46 to 1,005.48    13.95 mV   12.81 mV  13.10 mV   12.15 mV
Lane 3  181.44 to 593.46      14.74 mV   13.93 mV  13.97 mV   13.20 mV
South   22.68 to 181.44       14.67 mV   14.25 mV  13.91 mV   13.52 mV
======  ====================  =========  ========  =========  ========

The south band, which holds the shared units, lies furthest from the pins and holds the highest mean drop of each
rail. The worst point of ``VDD`` lies in lane 3's band, 0.07 mV above the south band's worst, and that of ``VSS`` in
the same band, 0.06 mV above the south band's worst. In release 2.0's floorplan the south band was 105.84 um high,
against 158.76 um in release 2.4's. The drop at the SRAMs' supply pins was not derived for run 80.

8 Drop maps
===========

The maps below show the worst terminal drop in each 10 um square of the die in run 80, with north at the top. Grey
squares hold no cell terminal, which marks the four macro strips, and a ring marks the worst point. Each map has its
own colour scale, from the rail's least to its worst drop. They are generated by ``make doc/ir_drop_vdd.png
doc/ir_drop_vss.png SIGNOFF_OUT=FOLDER``, which reads ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the
sign-off output folder. A run of the ``power`` and ``ir`` checks alone has no die size in ``report.json``, so the
script then reads it from the layout that the run exported.

.. figure:: ir_drop_vdd.png

   Static drop of ``VDD`` at 204.09 mW, run 80: worst 14.74 mV (1.228%), mean 12.04 mV over 296,322 terminals

.. figure:: ir_drop_vss.png

   Static drop of ``VSS`` at 204.09 mW, run 80: worst 13.97 mV (1.164%), mean 11.17 mV over 296,302 terminals

9 Power window
==============

Run 15 took the power from reset to the end of the traffic, 0 to 78,181.3 ns (12,509 ``clk`` cycles, the bench's
``FIGURE run_end_ns``), as releases 1.0 and 1.1 did. That window includes the start-up and the tail, which draw
81.1 mW on average (1,591 nJ over 19,606 ns), and so understates the power while every decoder is busy. Commit e71ce3b
moved the window to the busy part of the run. The figures before and after the change follow, on run 15's layout,
with the change from run 15 to run 17. Beside them stand the figures of run 25 over the busy window on release
2.0's release layout, which differs from run 15's by 34 cells that the flow sized up against the metal fill before
its last stage.

=================================  =======================  =======================  ========  =======================
Figure                             Run 15, 0 to 78,181.3    Run 17, 6,646.9 to       Change    Run 25, 6,646.9 to
                                   ns                       65,221.9 ns                        65,221.9 ns
=================================  =======================  =======================  ========  =======================
Window length                      12,509 cycles            9,372 cycles                       9,372 cycles
Energy of the window               13,047 nJ                11,456 nJ                          11,457 nJ
Workload power                     166.88 mW                195.58 mW                +17.2%    195.59 mW
Clock tree                         33.86 mW                 36.47 mW                 +7.7%     36.48 mW
Sequential cells                   92.35 mW                 103.17 mW                +11.7%    103.17 mW
Combinational logic                27.61 mW                 33.96 mW                 +23.0%    33.96 mW
SRAM macros, estimate              13.06 mW                 21.98 mW                 +68.4%    21.98 mW
Worst ``VDD`` drop                 12.22 mV, 1.018%         14.13 mV, 1.178%         +15.7%    14.13 mV, 1.178%
Worst ``VSS`` drop                 11.65 mV, 0.971%         13.51 mV, 1.126%         +15.9%    13.51 mV, 1.126%
``VDD`` drop at 1.25 times         15.27 mV, 1.272%         17.67 mV, 1.472%                   17.67 mV, 1.472%
Worst ``VDD`` point                south band, clock        lane 3, repair buffer              lane 3, repair buffer
                                   buffer at (489.67,       at (1,009.51, 343.70)              at (1,009.51, 343.70)
                                   72.10)
Worst ``VSS`` point                south band, clock        lane 3, clock buffer               lane 3, clock buffer
                                   buffer at (850.74,       at (758.36, 196.26)                at (758.36, 196.26)
                                   75.29)
Largest pin current                25.37 mA (``VDD``        29.59 mA (``VDD``                  29.59 mA (``VDD``
                                   at x 238.16)             at x 238.16)                       at x 238.16)
Least pin current                  20.74 mA (``VSS``        24.30 mA (``VSS``                  24.30 mA (``VSS``
                                   at x 2,713.16)           at x 2,713.16)                     at x 2,713.16)
=================================  =======================  =======================  ========  =======================

The SRAMs gain most, since they idle through the start-up and the tail. Each lane band draws 7.1 to 7.2 mW more
(about 19%), and the south band 0.17 mW more (1%), so the share of the current that flows furthest from the pins
falls. The drop therefore rises a little less than the power, and the worst points move from the aligner's cells in
the south band up into lane 3. The cells that the flow sized up for the fill leave run 25's figures within 0.01 mW
and 0.01 mV of run 17's, with the same worst points. Run 21, the whole sign-off of a fresh clone of commit 746bc46, a
release candidate withdrawn before hand-off, gave run 17's 195.58 mW on the first layout, and run 26, the release pass
on run 25's build, gave run 25's power and drop to the last digit. Release 2.4's run 80 takes its power over the same
window of the same bench run (section 3).

10 What the analysis leaves out
===============================

The figures above do not cover the following.

* Only static drop was analysed. No dynamic drop, vectorless or from the workload, was run.
* The pins are ideal sources, so the drop of the chip's grid up to the pins adds to these figures (Tubeworm-RSM
  integration notes, section 11).
* Current density is not judged. The analysis of run 80 gives a largest segment current of 27.7 mA on ``VDD`` and
  29.4 mA on ``VSS``, and no electromigration limit was checked against it.
* The SRAMs' current comes from their typical Liberty view and enters at their supply pins, so their power of
  21.98 mW in run 80 is an estimate. Their abstract view holds no internal grid, so the drop inside a macro is not
  analysed.
* The power is the mean over the busy window, at the typical corner and without glitches (section 3). Peaks over
  single frames or cycles within the window are not measured, and no other corner was analysed.

11 Sources of the figures
=========================

A later run refreshes this report from the same files of its sign-off output folder, as listed below. For runs 15,
25, 66 and 80 that folder was the build's ``signoff/tubeworm4``, and for run 17 the ``--out`` folder of the
``power`` and ``ir`` run.

===================================  ===========================================================================
Figures                              Source in the sign-off output folder
===================================  ===========================================================================
Power and its parts                  ``report.json``, figures ``power_mw``, ``clock_power_mw``,
                                     ``sequential_power_mw``, ``combinational_power_mw``, ``macro_power_mw``,
                                     ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``,
                                     ``workload_ns`` and ``workload_energy_nj``
Power window, pins annotated         ``report.json``, notes and items of the ``power`` check, and the bench's
                                     ``FIGURE busy_start_ns`` and ``FIGURE rx_last_ns`` in ``activity/run.log``
Worst drop, its point and instance   ``report.json``, items ``drop/VDD`` and ``drop/VSS`` of the ``ir`` check
Resistors, segment current           ``ir/VDD.log`` and ``ir/VSS.log``
Mean drop, band figures and maps     ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, through
                                     ``scripts/drop_map.py``, whose ``--band NAME=Y0:Y1`` prints a band's figures
Power of a band                      ``power/instances.tsv``, with each instance placed by its terminals in the
                                     voltage file
Pin currents                         ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` with the final DEF, through
                                     ``scripts/feed_currents.py``
Die size of a partial run            ``layout/final.def``
===================================  ===========================================================================

The strap counts and pin places of sections 2 and 6 come from the special nets and pins of ``final/tubeworm4.def``
in the build folder of runs 79 and 80, and the band edges and the spacing of the wide TopMetal2 lines from the logs
of the floorplan and grid stages in the same folder. The worst points and their neighbours of section 7 come from
the voltage files, and the cell of each worst instance from the final DEF.

12 Release 1.1
==============

Release 1.1 (commit 121702b) is the three-lane block on a core of 2,490.24 x 1,557.36 um, with the same layer
settings, 38 ``VDD`` and 37 ``VSS`` TopMetal1 straps, 16 and 15 TopMetal2 straps and the same six pins per rail on
the north edge. Its figures come from run 10, ``make eco-signoff SIGNOFF_FLAGS=--record`` on a fresh clone of that
commit, which ended in SIGNOFF PASS. Its power was taken from reset to the end of the traffic (0 to 77,641 ns,
12,423 ``clk`` cycles). Its main figures follow.

===================================  ===========================================================================
Figure                               Run 10
===================================  ===========================================================================
Workload power                       125.58 mW (clock tree 23.80, sequential 71.72, combinational 20.08,
                                     15 SRAMs 9.98)
Worst ``VDD`` drop                   8.97 mV, 0.748%, lane 2's band
Worst ``VSS`` drop                   8.14 mV, 0.678%, south band
Drop at 1.25 times (156.97 mW)       11.22 mV on ``VDD`` and 10.17 mV on ``VSS``, 0.935% and 0.848%
Power at which ``VDD`` reaches 2%    335.9 mW, so a workload of up to 268.7 mW met 2% at 1.25 times
Pin currents                         16.26 to 17.98 mA, 104.63 mA a rail
Resistors                            1,214,350 on ``VDD`` and 1,180,456 on ``VSS``
===================================  ===========================================================================
