==============================
Tubeworm-RSM tapeout checklist
==============================

1 Design
========

Tubeworm-RSM is the 1+1 hot-standby Reed-Solomon merger, built as one flat hard block in IHP SG13G2 with three
lanes, 15 single-port 256x32 SRAMs and one supply pair, and signed off at 160 MHz. This checklist holds every
target of the specification and every item of a block tapeout checklist, each with the check that covers it, its
limit and the figure measured.

Every figure comes from run 05, the whole sign-off run (``make signoff``) on a fresh clone of commit 3c7996b,
unless its row names another source. The sign-off command ended in SIGNOFF PASS with 29 checks passed, and the
project's own checks passed in the same make call. In the Check column, "sign-off" names a check of the sign-off
command and ``make`` names a target of the project. A limit marked "spec. N" is that of section N of the
Tubeworm-RSM specification and floorplan, "limits file" marks the specification's locked sign-off limits, and
"sign-off" marks a bar of the sign-off command itself.

One target is open, the placement gate of section 2. Section 10 lists what was not run or not counted.

2 Timing
========

The worst setup and hold slack of each mode and corner in run 05 (commit 3c7996b) follow. The sign-off timed the
final netlist on parasitics that it extracted from the final layout with its metal fill in place, with 5% OCV and
the uncertainties of spec. 6. Setup includes the output ports' setup and hold their hold.

=======  ==================  ===========  ==========
Mode     Corner              Setup (ns)   Hold (ns)
=======  ==================  ===========  ==========
func     slow_1p08V_125C     +0.305       +0.265
func     typ_1p20V_25C       +2.344       +0.166
func     fast_1p32V_m40C     +2.658       +0.088
shift    slow_1p08V_125C     +12.755      +0.347
shift    typ_1p20V_25C       +13.429      +0.198
shift    fast_1p32V_m40C     +13.814      +0.111
=======  ==================  ===========  ==========

The worst setup path runs from lane 0's BIST write data into its branch B delay-line macro (``A_BIST_DIN[31]``),
and the worst hold path from lane 2's BIST address into its deskew A macro at the fast corner.

The port budgets and the worst slack against them in run 05 follow, setup at the slow corner and hold at the fast
corner. Where no endpoint's worst hold path starts at a port, the port's own hold slack is larger than the
endpoint's and was not recorded.

=========================  ===============================  ===========================  ===========================
Ports                      Budget (spec. 6)                 Worst setup (ns)             Worst hold (ns)
=========================  ===============================  ===========================  ===========================
``rxa_*``, ``rxb_*``       2.8 ns input, ``clk``            +1.754 (``rxb_tag[3]``)      +0.171 (``rxb_data[7]``)
``tx_*``                   2.5 ns output, 20 fF, ``clk``    +1.903 (``tx_tag[11]``)      +0.209 (``tx_data[19]``)
APB inputs                 10 ns, ``pclk``                  +5.224 (``paddr[7]``)        +0.111 (``pwdata[5]``)
APB outputs                10 ns, 10 fF, ``pclk``           +8.173 (``prdata[1]``)       +0.139 (``prdata[20]``)
``tms``, ``tdi``           10 ns, ``tck``                   +36.111 (``tms``)            not recorded
``tdo``, ``tdo_en``        10 ns, 10 fF, ``tck``            +13.863 (``tdo``)            +25.136 (``tdo_en``)
``scan_in``                10 ns, own clock                 +37.526 (``scan_in[11]``)    +0.200 (``scan_in[14]``)
``scan_out``               10 ns, 10 fF, own clock          +12.755 (``scan_out[15]``)   +0.242 (``scan_out[1]``)
=========================  ===============================  ===========================  ===========================

The timing items of the checklist follow.

.. list-table::
   :header-rows: 1
   :widths: 17 17 20 28 9 9

   * - Item
     - Check
     - Limit
     - Measured
     - Run
     - Result
   * - Setup, every mode and corner
     - sign-off ``slack`` (39 items)
     - >= 0 at 6.25 ns, slow 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty (spec. 6)
     - +0.305 ns (func, slow)
     - 05, 3c7996b
     - pass
   * - Hold, every mode and corner
     - sign-off ``slack``
     - >= 0 with 50 ps uncertainty (spec. 6)
     - +0.088 ns (func, fast)
     - 05, 3c7996b
     - pass
   * - Recovery, removal, pulse width
     - sign-off ``slack``
     - >= 0 (sign-off)
     - recovery +1.431 ns, removal +0.314 ns, pulse width +2.641 ns
     - 05, 3c7996b
     - pass
   * - Clocks, uncertainty and derates
     - sign-off ``sdc`` (22 items)
     - ``clk`` 6.25 ns, ``pclk`` 20 ns, ``tck`` 50 ns, all asynchronous, uncertainty and 5% OCV as spec. 6
     - held in both modes at 3 corners, no looser than the specification
     - 05, 3c7996b
     - pass
   * - Modes
     - sign-off ``corners`` (12 items), ``slack``
     - ``func`` with BIST at 160 MHz, ``shift`` at 20 MHz, each at a slow and a fast corner (spec. 8)
     - both modes timed at slow, typical and fast
     - 05, 3c7996b
     - pass
   * - Port budgets
     - sign-off ``sdc``, ``slack``
     - table above (spec. 6)
     - every budget held, worst port setup +1.754 ns
     - 05, 3c7996b
     - pass
   * - Port skew
     - sign-off ``clocks`` (22 items)
     - <= 0.5 ns on ``clk`` in ``func`` (sign-off)
     - 0.059 ns
     - 05, 3c7996b
     - pass
   * - Clock slew
     - sign-off ``clocks``
     - <= 150 ps at the typical corner (sign-off)
     - 83.5 ps
     - 05, 3c7996b
     - pass
   * - Clock tree
     - sign-off ``clocks``
     - propagated through a built tree (sign-off), no figure in the specification
     - 13,340 clock pins, ``clk`` latency 1.886 ns and skew 0.218 ns (slow)
     - 05, 3c7996b
     - pass
   * - Placement gate
     - flow report of ``make place`` (placement timing)
     - >= +0.3 ns on every ``clk`` path before the tree, slow corner (spec. 6)
     - +0.260 ns (``u_lane[1].u_dec_a.u_prescan.found[4]``), +0.296 ns on the SRAM read paths
     - 05, 3c7996b
     - open, in ``signoff/pending``
   * - Crossings
     - sign-off ``crossings`` (9 items), ``constrained``
     - every crossing has a listed scheme (spec. 7), every path between clocks timed or bounded
     - 653 crossings, 0 unlisted, 0 unbounded paths
     - 05, 3c7996b
     - pass
   * - Constraints
     - sign-off ``constrained`` (19 items)
     - nothing unconstrained (sign-off)
     - 59,925 timed endpoints, 0 unconstrained, 0 ports without a delay
     - 05, 3c7996b
     - pass
   * - Exceptions
     - sign-off ``exceptions`` (3 items)
     - each with a written reason, matching real paths, no blanket (sign-off)
     - 20 exceptions over 5,944 endpoints, 0 without a reason, 0 matching no path
     - 05, 3c7996b
     - pass
   * - Parasitics
     - sign-off ``parasitics`` (3 items)
     - every loaded net extracted from the final layout (sign-off)
     - 0 of 129,071 nets without parasitics, at each of 3 corners
     - 05, 3c7996b
     - pass
   * - Slew, capacitance, fanout, port buffers
     - sign-off ``electrical`` (19 items)
     - Liberty's and the constraints' limits, a buffer at every port (sign-off)
     - 0 pins over, 0 ports without a buffer
     - 05, 3c7996b
     - pass

3 Layout
========

The layout items follow. The project's layout check is ``make check-layout`` (``scripts/check_layout.py`` on the
final layout), and it rejected its bad case in the same run.

.. list-table::
   :header-rows: 1
   :widths: 17 17 20 28 9 9

   * - Item
     - Check
     - Limit
     - Measured
     - Run
     - Result
   * - Outline
     - ``make check-layout``, sign-off ``placement``
     - about 1.6:1 and 62% utilization at the start (spec. 4.1)
     - core 2,490.24 x 1,557.36 um at 1.599:1 and 62.0%, die 2,530.56 x 1,602.72 um
     - 05, 3c7996b
     - pass
   * - Placement
     - sign-off ``placement`` (3 items), ``macros`` (7 items)
     - every instance placed legally, macros inside, on grid, without overlap (sign-off)
     - 129,514 placed cells, check_placement clean, 15 macros with 0 faults
     - 05, 3c7996b
     - pass
   * - Pin sides
     - ``make check-layout``
     - ``rx`` west with A above B, ``tx`` east, APB, TAP and scan south, supply north (spec. 4.3)
     - 276 signal pins, 0 on a wrong side
     - 05, 3c7996b
     - pass
   * - Routing layers
     - sign-off ``routing``, ``make check-layout``
     - signals on Metal1 to Metal5, supply up to TopMetal2 (limits file)
     - 0 nets above Metal5, 0 above TopMetal2, signal wires on Metal1 to Metal5 only
     - 05, 3c7996b
     - pass
   * - Routing
     - sign-off ``routing`` (6 items)
     - no open, short or rule violation (sign-off)
     - 0 of 129,096 nets open, 0 shorts, 0 violations
     - 05, 3c7996b
     - pass
   * - DRC with density
     - sign-off ``drc`` (3 items)
     - no marker from the kit's deck and density rules on the filled GDS (sign-off)
     - 0 markers, 590 rules of the main deck and the density rules (section 8)
     - 05, 3c7996b
     - pass
   * - GDS against the database
     - sign-off ``drc``, ``lvs``
     - same shapes and cells as the database (sign-off)
     - 0 shapes missing, 0 cells differing, 0 macros differing from their own GDS
     - 05, 3c7996b
     - pass
   * - LVS
     - sign-off ``lvs`` (10 items)
     - every pin and port on its net in the extracted GDS (sign-off)
     - 241,400 instances, 130,118 nets and 278 ports compared, 0 opens, 0 shorts
     - 05, 3c7996b
     - pass
   * - Antennas
     - sign-off ``antenna``
     - no violation (sign-off)
     - 0 nets
     - 05, 3c7996b
     - pass
   * - Spare cells
     - ``make check-layout``
     - about 1% of the instances, every point within 250 um of a group (spec. 4.4)
     - 1.00% (1,292 cells in 68 groups), furthest point 237.4 um
     - 05, 3c7996b
     - pass
   * - Decap share
     - ``make check-layout``
     - >= 50% of the row space free after placement (spec. 4.4)
     - 55.8%
     - 05, 3c7996b
     - pass
   * - TopMetal2 spacing
     - ``make check-layout``
     - 5 um beside lines over 5 um wide, over runs above 50 um (spec. 5)
     - least gap 40.00 um, 0 under 5 um
     - 05, 3c7996b
     - pass

4 Power and supply
==================

The supply items follow. The Tubeworm-RSM static IR drop report gives the grid, the workload and the drop in full.

.. list-table::
   :header-rows: 1
   :widths: 17 17 20 28 9 9

   * - Item
     - Check
     - Limit
     - Measured
     - Run
     - Result
   * - Grid and supply pins
     - ``make check-layout``, sign-off ``grid``
     - Metal5, TopMetal1 and TopMetal2 straps, six TopMetal2 pins per rail on the north edge (spec. 4.3, 5)
     - straps on all three layers in the final layout, 6 of 6 pins per rail on TopMetal2 at the north edge
     - 05, 3c7996b
     - pass
   * - Grid connectivity
     - sign-off ``grid`` (7 items), ``macros``
     - every supply pin on its net, each net in one piece and fed (sign-off)
     - both rails fed and connected, 0 pins or shapes cut off, 0 macro supply faults
     - 05, 3c7996b
     - pass
   * - Power intent
     - sign-off ``grid``, ``lvs``
     - one pair ``VDD`` and ``VSS``, no gating (spec. 9)
     - 0 kinds of supply net missing, 0 crossed supply ports
     - 05, 3c7996b
     - pass
   * - Workload power
     - sign-off ``power`` (5 items)
     - workload at the signed-off period, >= 95% of pins annotated (sign-off)
     - 125.24 mW (clock tree 23.13 mW, SRAMs 10.04 mW), 100% of 430,785 pins
     - 05, 3c7996b
     - pass
   * - Static IR drop, ``VDD``
     - sign-off ``ir``
     - 2% at 1.25 times the workload's power, 1.6% at the workload's (spec. 5)
     - 0.760% (9.12 mV), and 0.950% (11.40 mV) at 1.25 times by linear scaling
     - 05, 3c7996b
     - pass
   * - Static IR drop, ``VSS``
     - sign-off ``ir``
     - as ``VDD`` (spec. 5)
     - 0.680% (8.16 mV), and 0.850% (10.20 mV) at 1.25 times by linear scaling
     - 05, 3c7996b
     - pass

5 Test structures
=================

The test items follow. ``make scan-flush`` traces the chains through the final netlist and shifts 64 bits through
each one in the simulator. ``make xprop`` runs the RTL in four-state simulation with unknown data at the inputs and
reads the control outputs after reset. Each rejected its bad case in the same run.

.. list-table::
   :header-rows: 1
   :widths: 17 17 20 28 9 9

   * - Item
     - Check
     - Limit
     - Measured
     - Run
     - Result
   * - Scan chains
     - ``make scan-flush`` (chain trace)
     - every flop on a chain, 16 chains, each in one clock domain (spec. 8)
     - 13,189 of 13,189 flops on 16 chains, lengths in section 9
     - 05, 3c7996b
     - pass
   * - Scan shift run
     - ``make scan-flush`` (shift)
     - every chain shifts its pattern out unchanged
     - 16 passed, 0 failed
     - 05, 3c7996b
     - pass
   * - Scan shift timing
     - sign-off ``slack``
     - ``shift`` at 20 MHz (spec. 8)
     - setup +12.755 ns, hold +0.111 ns
     - 05, 3c7996b
     - pass
   * - Clock gating
     - none
     - clock gates with test enable on the decoder sections, macros and register banks (spec. 8)
     - 56 ``sg13g2_slgcp_1`` counted in the final netlist, which no check compares with the specification
     - 05, 3c7996b
     - not checked
   * - Memory BIST through the TAP
     - sign-off ``bench`` and ``gatesim``, run ``+test=tap``
     - March C- on all 15 macros, started and read through the TAP (spec. 8)
     - busy after each start and all 15 pass bits set, twice in the run, on the RTL and on the synthesized and final
       netlists
     - 05, 3c7996b
     - pass
   * - Four-state run
     - ``make xprop``
     - no unknown control output after reset
     - 484 samples, 0 unknown outputs (RTL)
     - 05, 3c7996b
     - pass
   * - Gate-level runs from unknown starts
     - sign-off ``gatesim`` (24 items)
     - every bench run passes from three random starts and from all ones (sign-off)
     - 12 runs on each of the synthesized and the final netlist
     - 05, 3c7996b
     - pass

6 Function and logic
====================

The function and logic items follow.

.. list-table::
   :header-rows: 1
   :widths: 17 17 20 28 9 9

   * - Item
     - Check
     - Limit
     - Measured
     - Run
     - Result
   * - Bench
     - sign-off ``bench`` (17 items)
     - every run passes at the design's clocks (sign-off)
     - 12 of 12 runs
     - 05, 3c7996b
     - pass
   * - Latency
     - sign-off ``bench``, every frame
     - <= 320 cycles (spec. 2)
     - 317 for every paired frame of the 12 runs, at most 319 for the other frames outside a held phase
       (``+test=failover``)
     - 05, 3c7996b
     - pass
   * - Throughput
     - sign-off ``goals``
     - >= 1,278 Mb/s per lane (limits file)
     - 1,280 Mb/s per lane, 3,840 per branch at 3 lanes
     - 05, 3c7996b
     - pass
   * - Coverage
     - sign-off ``coverage`` (3 items)
     - >= 90% of lines and of branches (sign-off)
     - lines 99.75% (1,610 of 1,614), branches 98.85% (858 of 868)
     - 05, 3c7996b
     - pass
   * - Mutants
     - sign-off ``mutants`` (2 items)
     - >= 85% of 30 over all modules, >= 70% of 20 in control logic (sign-off)
     - 96.7% (29 of 30), 90% (18 of 20)
     - 05, 3c7996b
     - pass
   * - Equivalence of the final netlist with the RTL
     - ``make equivalence-final``
     - proved equal, ``scan_en`` and ``test_mode`` at 0
     - equivalent, scan outputs left out
     - 05, 3c7996b
     - pass
   * - Final netlist against the synthesized one
     - sign-off ``equiv`` (6 items)
     - proved equal with each register's clock, edge, reset and set (sign-off)
     - 103 outputs, 13,204 registers and 2,310 macro inputs proved
     - 05, 3c7996b
     - pass
   * - Final netlist against the RTL
     - sign-off ``rtl`` (7 items)
     - proved, and random cycles where the proof is incomplete (sign-off)
     - 13,086 of 13,204 registers proved, 118 of 41,995 points on 64 runs of 20,000 cycles, 0 differences
     - 05, 3c7996b
     - pass
   * - Netlist structure
     - sign-off ``structure`` (7 items)
     - no latch, loop, constant output, unread input or bad driver unless listed (sign-off)
     - 0 unlisted findings, 25 listed unread inputs
     - 05, 3c7996b
     - pass
   * - Protocol models
     - ``make model``
     - both models pass (spec. 11)
     - not run in run 05
     - none
     - not run

7 Size
======

The size items follow.

.. list-table::
   :header-rows: 1
   :widths: 17 17 20 28 9 9

   * - Item
     - Check
     - Limit
     - Measured
     - Run
     - Result
   * - Size
     - sign-off ``size`` (2 items)
     - about 110,000 cells without buffers and ties (spec. 1), at most 1.5 times the 220,000 of the limits file
     - 109,308 cells (114,695 synthesized), 13,189 registers
     - 05, 3c7996b
     - pass
   * - Lanes
     - sign-off ``goals``
     - ``LANES`` 2 to 4 (spec. 1)
     - 3
     - 05, 3c7996b
     - pass
   * - Cell area
     - sign-off ``placement``
     - none
     - 2.028 mm2 of placed cells without fill, decap and taps, 0.742 mm2 of macros
     - 05, 3c7996b
     - no limit

8 Density
=========

The density of each layer over the whole die in run 05 (commit 3c7996b) follows, as the kit's density deck in the
sign-off's ``drc`` check reported it. The deck found no marker.

==========  ========  ==============
Layer       Density   Kit's range
==========  ========  ==============
Activ       39.60%    35% to 55%
GatPoly     17.51%    at least 15%
Metal1      42.71%    35% to 60%
Metal2      39.24%    35% to 60%
Metal3      39.03%    35% to 60%
Metal4      54.25%    35% to 60%
Metal5      40.43%    35% to 60%
TopMetal1   52.95%    25% to 70%
TopMetal2   49.81%    25% to 70%
==========  ========  ==============

9 Scan chains
=============

The chains of run 05 (commit 3c7996b) follow, as ``make scan-flush`` traced and shifted them.

===============================  ===========  ==========  ============  ==========
Chains                           Clock        Flops each  Shift cycles  Shift run
===============================  ===========  ==========  ============  ==========
0, 2, 4, 6, 7, 9, 11, 13         ``clk``      933         933           pass
1, 3, 5, 8, 10, 12               ``clk``      934         934           pass
14                               ``pclk``     68          68            pass
15                               ``tck``      53          52            pass
===============================  ===========  ==========  ============  ==========

Chain 15 holds the two flops behind ``tdo`` and ``tdo_en``, which take the falling edge of ``tck``, so it shifts
through in one cycle less than its length.

10 Not run or not counted
=========================

The following items were not run in run 05, or the figures above do not count them.

* The kit's extra DRC rules were left out, as a release of over 10,000 cells does. Only the main deck and the
  density rules ran.
* The kit's KLayout antenna deck was not run. Antennas were judged on the routed database by the technology LEF's
  rules.
* The SRAMs are the kit's black boxes in DRC and LVS, so nothing inside a macro was checked.
* The power and the static drop rest on the typical Liberty views of the cells and the SRAMs, and the clock slew is
  judged at the typical corner only. The macros' current enters at their supply pins, and the drop inside them is
  not analysed.
* The fast corner times the cells at -40 C against the SRAM's fast view at -55 C, the only fast view that the kit
  has.
* The BIST, scan shift, four-state and gate-level runs use the kit's behavioural model of the SRAM. No run makes a
  macro fail, so a BIST fail bit was never seen set.
* The power is the mean of the whole workload run, reset and drain included. The mean while frames flow was not
  measured. No dynamic drop was analysed, and current density was not judged.
* The extraction rules hold one nominal corner, and the slow and fast corners scale its capacitance by 1.12 and
  0.88. Whether the extraction counts the metal fill as neighbours of the signal wires was not checked.
* The placement gate is missed by 4 to 40 ps and stands in ``signoff/pending``.
* The bench prints no latency for frames released in a held phase (35 in ``+test=failover`` and 4 in
  ``+test=skew``), so the 320-cycle limit was read on the other frames only.
* Three mutants survive that change no port, and 12 were set aside by rule without proof.
* The ``rtl`` check rests 118 of 41,995 compare points (the pre-scan's root flags) on random cycles. The three
  netlist comparisons hold ``scan_en`` and ``test_mode`` at 0 and leave out ``scan_out``, which the scan shift run
  covers.
* Three crossing schemes are listed with a reason and not verified (``test_mode``, the held counters and
  ``trst_n``), and the ``shift`` mode was not searched for crossings.
* No test patterns were generated, so there is no stuck-at fault coverage.
* The protocol models were not run in run 05. The specification's table holds their last results.
* The clock gates were not compared with the specification's list, and no check reads that no chain ends on a
  synchronizer's first stage, which the scan stitching keeps.
* The hand-off views were written in run 05 but not compared by the sign-off (no view is listed for its
  ``rebuilt`` check), and the timing models were not compared with flat timing of the block. The integration notes
  still give the figures of run 03.
* The sign-off's ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` checks had nothing to judge. Run 05
  wrote the first sign-off record, so no figure was compared with an earlier one. Run 05 was not a ``--release``
  run.
