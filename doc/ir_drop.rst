==================================
Tubeworm-RSM static IR drop report
==================================

This is the static IR drop report of release 1.1 (commit 121702b), the three-lane block, and release 2.0's report
follows at its closure.

1 Design
========

Tubeworm-RSM has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, and draws it only through six TopMetal2 pins per
rail on the north edge. Inside the block the current flows south along vertical TopMetal1 straps, which horizontal
TopMetal2 straps tie together, and down through Metal5 to the Metal1 rails of the rows and to the SRAMs' supply
pins. The specification allows a static drop of 2% per rail at 1.25 times the peak workload's power, which is 1.6%
(19.2 mV) at the workload's own power (Tubeworm-RSM specification and floorplan, section 5).

This report covers release 1.1, the layout of release 1.0 with a metal-only change on 17 spare cells. The change
keeps the grid, the pins, the cells and their places, and moves no shape on TopVia1 to TopMetal2 (Tubeworm-RSM
specification and floorplan, section 12). Every figure comes from run 10, ``make eco-signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 121702b, which ended in SIGNOFF PASS, unless it names release
1.0 and run 07. The power is that of the sign-off's ``power`` check and the drop that of its ``ir`` check, both on
the final, filled layout of 1.1. Both rails meet the limit with more than half of it to spare. Run 11, the release
pass (``signoff run signoff/tubeworm_eco1.toml --release``) on the build of run 10, is recorded in ``runs/``.
Section 9 lists the changes from release 1.0.

2 Power grid
============

The grid has the layers below. Widths and pitches are the flow's grid settings, and the counts are those of run
07's final layout of 1.0. The supply nets of the 1.1 layout in run 10 are those of 1.0 shape for shape, because
the special nets of the two final DEFs are identical. A pitch is given per rail, and the two rails' straps
alternate on every layer.

============================  ==========  =======  =============  ===============================================
Layer                         Direction   Width    Pitch a rail   Shapes in runs 07 and 10
============================  ==========  =======  =============  ===============================================
Metal1 rails                  horizontal  0.44 um  7.56 um        one on every row edge, along the rows
Metal5, core                  horizontal  2 um     60.48 um       17 ``VDD`` and 19 ``VSS`` across the core,
                                                                  and 18 ``VDD`` and 12 ``VSS`` pieces in the
                                                                  corridors beside the macro strips
Metal5, over each SRAM        horizontal  2 um     20 um          6 a rail on each macro, 90 a rail in all
TopMetal1                     vertical    10 um    66 um          38 ``VDD`` and 37 ``VSS``, die edge to die edge
TopMetal2                     horizontal  10 um    100 um         16 ``VDD`` and 15 ``VSS`` across the core
Supply pins, TopMetal2        vertical    10 um    see below      6 a rail, 12 um deep from the north edge
============================  ==========  =======  =============  ===============================================

The core's Metal5 straps lie over Metal1 rails of their own net and stop 8 um short of the macros, whose own
Metal5 straps cross the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. A core strap whose row meets a
macro strip is cut into a piece in each corridor, so the split between whole straps and pieces follows the
position of the macro strips. Via stacks join Metal1 and Metal5 to TopMetal1 at every crossing of a strap of the
same net, and via arrays join TopMetal1 to TopMetal2. The TopMetal1 straps cover 15% of the core per rail. One
more ``VSS`` TopMetal1 piece, 73 um long, lies at x 120.02 um near the north edge.

Each supply pin sits on the north end of a TopMetal1 strap of its net. The pin centres follow (x from the west
edge of the die).

======  =============================================================
Rail    Pin centres (x, um)
======  =============================================================
VDD     238.16, 634.16, 1,030.16, 1,492.16, 1,888.16, 2,284.16
VSS     271.16, 667.16, 1,063.16, 1,459.16, 1,855.16, 2,251.16
======  =============================================================

The wide TopMetal2 lines keep at least 40 um apart where they run side by side for over 50 um, against the kit's
5 um, as the project's layout check measured in run 10. The sign-off's ``grid`` check found both nets in one piece
and fed, and the drop analysis found every shape of each net connected (1,214,350 resistors on ``VDD`` and
1,180,456 on ``VSS``, as in run 07).

3 Workload and power
====================

The sign-off's ``power`` check simulates the bench's workload run on the final netlist at the signed-off period,
and computes the power at the typical corner with the parasitics of the final layout. The conditions of run 10
follow.

==========================  ================================================================================
Condition                   Run 10
==========================  ================================================================================
Bench run                   ``+test=workload``, 40 frames back to back on both branches, 37 cycles of skew,
                            8 errors per codeword on each branch, 3 lanes, then 600 cycles of drain and an
                            idle window of 512 cycles for the bench's idle checks, 84,591 ns in all
Power window                0 to 77,641 ns, ending at the run's ``FIGURE run_end_ns`` (``[power] to_ns`` of
                            ``signoff/tubeworm_eco1.toml``)
Mode and clocks             ``func``, ``clk`` 6.25 ns (160 MHz), ``pclk`` 20 ns, ``tck`` 50 ns
Corner                      typ_1p20V_25C, cells and SRAM from their typical Liberty views
Parasitics                  extracted by the sign-off from the final layout at the typical corner
Activity                    zero-delay simulation of the final netlist, 100% of 443,538 pins annotated
Window length and energy    77,641 ns (12,423 ``clk`` cycles), 9,750 nJ
==========================  ================================================================================

The power of run 10 splits as follows.

==============================  ==========  ======
Part                            Power (mW)  Share
==============================  ==========  ======
Clock tree                      23.80       19.0%
Sequential cells                71.72       57.1%
Combinational logic             20.08       16.0%
SRAM macros (15)                9.98        7.9%
Total                           125.58      100%
Internal                        92.52       73.7%
Switching                       33.00       26.3%
Leakage                         0.06        0.04%
==============================  ==========  ======

The workload's power is taken up to the end of its traffic, ahead of the idle window that every 1.1 run ends in.
The window thus runs from reset to the last frame's output, as the whole run of 1.0 did, and the frames fill
10,200 of its 12,423 cycles. The mean while frames flow is therefore higher than 125.58 mW, and run 10 did not
measure it. Even if the window's whole energy fell within 10,200 cycles, the mean over them would be 152.9 mW,
which stays below the 156.97 mW (1.25 times 125.58 mW) that the limit is set at. Glitches are not counted,
because the activity comes from a simulation without cell delays.

4 Static drop
=============

The sign-off's ``ir`` check solves each rail statically with the current of every instance from the power run, the
kit's resistances and an ideal source on each of the rail's six pins. Run 10 gave the drop at the workload's power
only. Static drop is linear in the current drawn, so the figures at 1.25 times the power are those at the
workload's power multiplied by 1.25.

The drop of each rail in run 10 follows, as a share of 1.2 V.

==================================  ===================  ===================
Figure                              ``VDD``              ``VSS``
==================================  ===================  ===================
Worst at 125.58 mW                  8.97 mV, 0.748%      8.14 mV, 0.678%
Mean at 125.58 mW (analysis log)    7.03 mV              6.40 mV
Limit at 125.58 mW                  19.2 mV, 1.6%        19.2 mV, 1.6%
Worst at 156.97 mW (1.25 times)     11.22 mV, 0.935%     10.17 mV, 0.848%
Limit at 156.97 mW                  24.0 mV, 2%          24.0 mV, 2%
Margin at 156.97 mW                 12.78 mV             13.83 mV
==================================  ===================  ===================

The sign-off holds each rail to 1.6% at the workload's power, which is the same bound. ``VDD`` sets the headroom.
With the same spread of current, its drop would reach 2% at 335.9 mW, so the workload's power could rise to 268.7
mW before ``VDD`` reached 2% at 1.25 times it. The specification sized the grid for 400 mW. At that power the
measured drop would scale to 28.6 mV (2.38%), more than 2%, so that sizing does not hold for the grid as built,
although the workload's power lies well within it. Run 07 gave the same bounds within 1 mW, because the grid and
the spread of current are those of 1.0.

Run 07, release 1.0 on the same grid, measured 9.05 mV (0.754%) on ``VDD`` at 126.46 mW. Run 05, with the same
grid settings, measured 9.12 mV (0.760%) at 125.24 mW, and run 04, before the TopMetal2 straps were added, 12.0 mV
(1.00%) at 126.7 mW.

5 Where the drop lies
=====================

The drop grows with the distance from the north edge, as the specification's estimate expects. The worst ``VDD``
point lies in lane 2's band, about 1,205 um south of the north edge, and the worst ``VSS`` point in the south band,
about 1,528 um south of it. The worst points that the ``ir`` check reported in run 10 follow (x and y from the lower
left corner of the die). They are the terminals of run 07, since the grid and the cells are those of 1.0.

======  ====================  =====================================================  ==================================
Rail    Worst point (um)      Instance                                               Area
======  ====================  =====================================================  ==================================
VDD     (2,316.46, 397.32)    ``clkbuf_leaf_13_u_lane_2__u_dec_b_u_chien__0001_``,   lane 2's branch B decoder, 79 um
                              a clock buffer of its Chien section                    below lane 2's branch B delay-line
                                                                                     SRAM, 32 um east of the pin at
                                                                                     x 2,284.16
VSS     (958.80, 75.21)       ``clkbuf_6_24_0_clk``, a buffer of the ``clk`` tree    south band, among the register
                                                                                     file's cells, 104 um west of the
                                                                                     pin at x 1,063.16
======  ====================  =====================================================  ==================================

Four terminals on ``VDD`` and five on ``VSS`` share the worst value to the microvolt, all within 10 um of these
points. The maps of section 6 mark the first of them in each voltage file.

The drop of each band follows, over the instance terminals of the voltage files of run 10. The bands are those of
the floorplan of 1.0, which 1.1 keeps (y in um).

===========  =====================  ============  ===========  ============  ===========
Band         y                      VDD worst     VDD mean     VSS worst     VSS mean
===========  =====================  ============  ===========  ============  ===========
Lane 0       1,096.20 to 1,580.04   6.40 mV       5.26 mV      5.38 mV       4.92 mV
Lane 1       612.36 to 1,096.20     7.92 mV       7.14 mV      7.33 mV       6.17 mV
Lane 2       128.52 to 612.36       8.97 mV       8.14 mV      8.00 mV       7.55 mV
South        22.68 to 128.52        8.89 mV       8.29 mV      8.14 mV       7.71 mV
===========  =====================  ============  ===========  ============  ===========

The south band, which holds the shared units, lies furthest from the pins and has the highest mean drop on both
rails. It holds the worst ``VSS`` point, while its worst ``VDD`` drop stays 0.08 mV below that of lane 2's logic
just above it.

6 Drop maps
===========

The maps below show the worst terminal drop in each 10 um square of the die in run 10, with north at the top. Grey
squares hold no cell terminal, which marks the macro strips, and a ring marks the worst point. Each map has its own
colour scale, from the rail's least to its worst drop. They are generated by ``make doc/ir_drop_vdd.png
doc/ir_drop_vss.png SIGNOFF_OUT=build/signoff/tubeworm_eco1``, which reads ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of the sign-off output folder of 1.1 (``SIGNOFF_OUT`` is ``build/signoff/tubeworm`` by
default, the folder of 1.0).

.. figure:: ir_drop_vdd.png

   Static drop of ``VDD`` at 125.58 mW, run 10 (commit 121702b)

.. figure:: ir_drop_vss.png

   Static drop of ``VSS`` at 125.58 mW, run 10 (commit 121702b)

7 What the analysis leaves out
==============================

The figures above do not cover the following.

* Only static drop was analysed. No dynamic drop, vectorless or from the workload, was run.
* The pins are ideal sources, so the drop of the chip's grid up to the pins adds to these figures (Tubeworm-RSM
  integration notes, section 11).
* Current density is not judged. The analysis gives a largest segment current of 17.9 mA on ``VDD`` and 15.1 mA on
  ``VSS``, and no electromigration limit was checked against it.
* The SRAMs' current comes from their typical Liberty view and enters at their supply pins. Their abstract view
  holds no internal grid, so the drop inside a macro is not analysed.
* The power is the mean of the workload run up to the end of its traffic, at the typical corner and without
  glitches (section 3).

8 Sources of the figures
========================

A later run refreshes this report from the same files of its sign-off output folder, as listed below. For release
1.1 that folder is ``build/signoff/tubeworm_eco1``.

===================================  ===========================================================================
Figures                              Source in the sign-off output folder
===================================  ===========================================================================
Power and its parts                  ``report.json``, figures ``power_mw``, ``clock_power_mw``,
                                     ``sequential_power_mw``, ``combinational_power_mw``, ``macro_power_mw``,
                                     ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``,
                                     ``workload_ns``, ``workload_energy_nj``, and ``bench_run_end_ns`` for
                                     the end of the power window
Worst drop, its point and instance   ``report.json``, items ``drop/VDD`` and ``drop/VSS`` of the ``ir`` check
Mean drop, segment current           ``ir/VDD.log`` and ``ir/VSS.log``
Band figures and maps                ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, through
                                     ``scripts/drop_map.py``, whose ``--band NAME=Y0:Y1`` prints a band's figures
===================================  ===========================================================================

The strap counts of section 2 come from the special nets of ``final/tubeworm.def`` in the build folder, which are
those of ``eco1/final/tubeworm.def``, and the band edges from the floorplan log of the same folder.

9 Changes from release 1.0
==========================

The figures that moved between release 1.0 (run 07, commit f81b726) and release 1.1 (run 10) follow. The grid,
the pins, the worst points, the resistor counts and the 12,423 cycles over which the power is taken did not
change.

=============================  =====================================================  ==============  ==============
Figure                         Why                                                    1.0 (run 07)    1.1 (run 10)
=============================  =====================================================  ==============  ==============
Workload run                   the bench adds 600 cycles of drain and an idle window  12,423 cycles   13,535 cycles
                               of 512 cycles, which the power window leaves out
Energy of the power window     less energy in the sequential cells and the logic      9,819 nJ        9,750 nJ
Workload power                 follows the energy over the same window                126.46 mW       125.58 mW
Worst ``VDD`` drop             follows the power                                      9.05 mV         8.97 mV
Worst ``VSS`` drop             follows the power                                      8.19 mV         8.14 mV
``VDD`` drop at 1.25 times     follows the power                                      11.31 mV        11.22 mV
Bound on the mean while        the window's energy over the 10,200 cycles of frames   154.0 mW        152.9 mW
frames flow
=============================  =====================================================  ==============  ==============

The energy over the window fell by 0.7%, 34 nJ of it in the sequential cells and 30 nJ in the combinational
logic, while the clock tree and the SRAMs stayed within 5 nJ of 1.0. The change itself adds 17 connected spare
cells to some 133,000, and the drop maps of the two releases share their worst points.
