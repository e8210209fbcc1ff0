==================================
Tubeworm-RSM static IR drop report
==================================

1 Design
========

Tubeworm-RSM has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, and draws it only through six TopMetal2 pins per
rail on the north edge. Inside the block the current flows south along vertical TopMetal1 straps, which horizontal
TopMetal2 straps tie together, and down through Metal5 to the Metal1 rails of the rows and to the SRAMs' supply
pins. The specification allows a static drop of 2% per rail at 1.25 times the peak workload's power, which is 1.6%
(19.2 mV) at the workload's own power (Tubeworm-RSM specification and floorplan, section 5).

Every figure in this report comes from run 05, the whole sign-off run on commit 3c7996b, which ended in SIGNOFF
PASS. The power is that of the sign-off's ``power`` check and the drop that of its ``ir`` check, both on the
final, filled layout. Both rails meet the limit with about half of it to spare.

2 Power grid
============

The grid has the layers below. Widths and pitches are the flow's grid settings, and the counts are those of run
05's final layout. A pitch is given per rail, and the two rails' straps alternate on every layer.

============================  ==========  =======  =============  ===============================================
Layer                         Direction   Width    Pitch a rail   Shapes in run 05
============================  ==========  =======  =============  ===============================================
Metal1 rails                  horizontal  0.44 um  7.56 um        one on every row edge, along the rows
Metal5, core                  horizontal  2 um     60.48 um       19 ``VDD`` and 18 ``VSS`` across the core,
                                                                  14 pieces a rail in the corridors beside the
                                                                  macro strips
Metal5, over each SRAM        horizontal  2 um     20 um          6 a rail on each macro, 90 a rail in all
TopMetal1                     vertical    10 um    66 um          38 ``VDD`` and 37 ``VSS``, die edge to die edge
TopMetal2                     horizontal  10 um    100 um         16 ``VDD`` and 15 ``VSS`` across the core
Supply pins, TopMetal2        vertical    10 um    see below      6 a rail, 12 um deep from the north edge
============================  ==========  =======  =============  ===============================================

The core's Metal5 straps lie over Metal1 rails of their own net and stop 8 um short of the macros, whose own
Metal5 straps cross the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Via stacks join Metal1 and
Metal5 to TopMetal1 at every crossing of a strap of the same net, and via arrays join TopMetal1 to TopMetal2. The
TopMetal1 straps cover 15% of the core per rail. One more ``VSS`` TopMetal1 piece, 73 um long, lies at x 120.02
um near the north edge.

Each supply pin sits on the north end of a TopMetal1 strap of its net. The pin centres follow (x from the west
edge of the die).

======  =============================================================
Rail    Pin centres (x, um)
======  =============================================================
VDD     238.16, 634.16, 1,030.16, 1,492.16, 1,888.16, 2,284.16
VSS     271.16, 667.16, 1,063.16, 1,459.16, 1,855.16, 2,251.16
======  =============================================================

The wide TopMetal2 lines keep at least 40 um apart where they run side by side for over 50 um, against the kit's
5 um, as the project's layout check measured in run 05. The sign-off's ``grid`` check found both nets in one piece
and fed, and the drop analysis found every shape of each net connected (1,214,118 resistors on ``VDD`` and
1,189,208 on ``VSS``).

3 Workload and power
====================

The sign-off's ``power`` check simulates the bench's workload run on the final netlist at the signed-off period,
and computes the power at the typical corner with the parasitics of the final layout. The conditions of run 05
follow.

==========================  ================================================================================
Condition                   Run 05
==========================  ================================================================================
Bench run                   ``+test=workload``, 40 frames back to back on both branches, 37 cycles of skew,
                            8 errors per codeword on each branch, 3 lanes
Mode and clocks             ``func``, ``clk`` 6.25 ns (160 MHz), ``pclk`` 20 ns, ``tck`` 50 ns
Corner                      typ_1p20V_25C, cells and SRAM from their typical Liberty views
Parasitics                  extracted by the sign-off from the final layout at the typical corner
Activity                    zero-delay simulation of the final netlist, 100% of 430,785 pins annotated
Length and energy           77,641 ns (12,423 ``clk`` cycles), 9,724 nJ
==========================  ================================================================================

The power of run 05 splits as follows.

==============================  ==========  ======
Part                            Power (mW)  Share
==============================  ==========  ======
Clock tree                      23.13       18.5%
Sequential cells                71.32       56.9%
Combinational logic             20.76       16.6%
SRAM macros (15)                10.04       8.0%
Total                           125.24      100%
Internal                        92.30       73.7%
Switching                       32.89       26.3%
Leakage                         0.06        0.05%
==============================  ==========  ======

The power is the mean over the whole run, from reset to the last frame's output, and the frames fill 10,200 of its
12,423 cycles. The mean while frames flow is therefore higher than 125.24 mW, and run 05 did not measure it. Even
if the run's whole energy fell within 10,200 cycles, the mean over them would be 152.5 mW, which stays below the
156.55 mW (1.25 times 125.24 mW) that the limit is set at. Glitches are not counted, because the activity comes from
a simulation without cell delays.

4 Static drop
=============

The sign-off's ``ir`` check solves each rail statically with the current of every instance from the power run, the
kit's resistances and an ideal source on each of the rail's six pins. Run 05 gave the drop at the workload's power
only. Static drop is linear in the current drawn, so the figures at 1.25 times the power are those at the
workload's power multiplied by 1.25.

The drop of each rail in run 05 follows, as a share of 1.2 V.

==================================  ===================  ===================
Figure                              ``VDD``              ``VSS``
==================================  ===================  ===================
Worst at 125.24 mW                  9.12 mV, 0.760%      8.16 mV, 0.680%
Mean at 125.24 mW (analysis log)    7.03 mV              6.38 mV
Limit at 125.24 mW                  19.2 mV, 1.6%        19.2 mV, 1.6%
Worst at 156.55 mW (1.25 times)     11.40 mV, 0.950%     10.20 mV, 0.850%
Limit at 156.55 mW                  24.0 mV, 2%          24.0 mV, 2%
Margin at 156.55 mW                 12.60 mV             13.80 mV
==================================  ===================  ===================

The sign-off holds each rail to 1.6% at the workload's power, which is the same bound. ``VDD`` sets the headroom.
With the same spread of current, its drop would reach 2% at 329.6 mW, so the workload's power could rise to 263.7
mW before ``VDD`` reached 2% at 1.25 times it. The specification sized the grid for 400 mW. At that power the
measured drop would scale to 29.1 mV (2.43%), more than 2%, so that sizing does not hold for the grid as built,
although the workload's power lies well within it.

Run 04, before the TopMetal2 straps were added, measured 12.0 mV (1.00%) at 126.7 mW.

5 Where the drop lies
=====================

The drop grows with the distance from the north edge, as the specification's estimate expects, and both worst points
lie in lane 2's band, about 1,200 to 1,430 um south of the pins. The worst points that the ``ir`` check reported in
run 05 follow (x and y from the lower left corner of the die).

======  ====================  =====================================================  ==================================
Rail    Worst point (um)      Instance                                               Area
======  ====================  =====================================================  ==================================
VDD     (1,600.56, 169.59)    ``clkbuf_3_2__f_u_lane_2__u_dec_m_u_chien__0002_``,    lane 2's merged decoder, 7 um
                              a clock buffer of its Chien section                    above the south band and below
                                                                                     lane 2's merged-decoder SRAM,
                                                                                     between the pins at x 1,492.16
                                                                                     and 1,888.16
VSS     (21.09, 400.47)       ``rebuffer10655``, a buffer of ``scan_en``             west corridor at the core's west
                                                                                     edge, among lane 2's branch A
                                                                                     syndrome cells, 250 um west of
                                                                                     the pin at x 271.16
======  ====================  =====================================================  ==================================

Six terminals on ``VDD`` and eight on ``VSS`` share the worst value to the microvolt, all within 16 um of these
points. The maps of section 6 mark the first of them in each voltage file.

The drop of each band follows, over the instance terminals of the voltage files of run 05. The bands are those of
the floorplan of run 05 (y in um).

===========  =====================  ============  ===========  ============  ===========
Band         y                      VDD worst     VDD mean     VSS worst     VSS mean
===========  =====================  ============  ===========  ============  ===========
Lane 0       1,107.54 to 1,580.04   6.51 mV       5.25 mV      5.62 mV       4.95 mV
Lane 1       635.04 to 1,107.54     7.84 mV       7.12 mV      7.15 mV       6.12 mV
Lane 2       162.54 to 635.04       9.12 mV       8.12 mV      8.16 mV       7.45 mV
South        22.68 to 162.54        8.74 mV       8.25 mV      7.86 mV       7.58 mV
===========  =====================  ============  ===========  ============  ===========

The south band, which holds the shared units, lies furthest from the pins, but its worst drop stays below that of
lane 2's logic just above it.

6 Drop maps
===========

The maps below show the worst terminal drop in each 10 um square of the die in run 05, with north at the top. Grey
squares hold no cell terminal, which marks the macro strips, and a ring marks the worst point. Each map has its own
colour scale, from the rail's least to its worst drop. They are generated by ``make doc/ir_drop_vdd.png
doc/ir_drop_vss.png``, which reads ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the sign-off output
folder (``SIGNOFF_OUT``, by default ``build/signoff/tubeworm``).

.. figure:: ir_drop_vdd.png

   Static drop of ``VDD`` at 125.24 mW, run 05 (commit 3c7996b)

.. figure:: ir_drop_vss.png

   Static drop of ``VSS`` at 125.24 mW, run 05 (commit 3c7996b)

7 What the analysis leaves out
==============================

The figures above do not cover the following.

* Only static drop was analysed. No dynamic drop, vectorless or from the workload, was run.
* The pins are ideal sources, so the drop of the chip's grid up to the pins adds to these figures (Tubeworm-RSM
  integration notes, section 11).
* Current density is not judged. The analysis gives a largest segment current of 18.1 mA on ``VDD`` and 15.2 mA on
  ``VSS``, and no electromigration limit was checked against it.
* The SRAMs' current comes from their typical Liberty view and enters at their supply pins. Their abstract view
  holds no internal grid, so the drop inside a macro is not analysed.
* The power is the mean of the workload run, at the typical corner and without glitches (section 3).

8 Sources of the figures
========================

A later run refreshes this report from the same files of its sign-off output folder, as listed below.

===================================  ===========================================================================
Figures                              Source in the sign-off output folder
===================================  ===========================================================================
Power and its parts                  ``report.json``, figures ``power_mw``, ``clock_power_mw``,
                                     ``sequential_power_mw``, ``combinational_power_mw``, ``macro_power_mw``,
                                     ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``,
                                     ``workload_ns``, ``workload_energy_nj``
Worst drop, its point and instance   ``report.json``, items ``drop/VDD`` and ``drop/VSS`` of the ``ir`` check
Mean drop, segment current           ``ir/VDD.log`` and ``ir/VSS.log``
Band figures and maps                ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, through
                                     ``scripts/drop_map.py``, whose ``--band NAME=Y0:Y1`` prints a band's figures
===================================  ===========================================================================
