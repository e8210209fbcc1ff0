==============================
Tubeworm-RSM tapeout checklist
==============================

1 Design
========

Tubeworm-RSM is the 1+1 hot-standby Reed-Solomon merger, built as one flat hard block, ``tubeworm4``, in IHP
SG13G2 with four lanes, 20 single-port 256x32 SRAMs and one supply pair, and signed off at 160 MHz. This is the
tapeout checklist of release 2.0 (``ID`` reads 0x54570200, the lane field of ``CONFIG`` reads 4). It holds every
target of the requirements and of the specification and every item of a block tapeout checklist, each with the
check that covers it, its limit, the figure measured on the release layout and the run that gave it. Release 1.1,
the three-lane block, is summarized in section 12.

The release layout is the final layout of run 15, which the release flow of commit 746bc46 rebuilds byte for byte.
The figures come from the runs below on that layout.

=============  ==========  =====================================================================================
Run            Commit      What it ran
=============  ==========  =====================================================================================
15             8f7c85a     ``signoff run signoff/tubeworm4.toml --record`` on the filled layout, the whole
                           sign-off. It ended in SIGNOFF PASS with 29 checks passed and nothing pending
15 (CI trial)  ed483b0     the flow check, scan shift, four-state run, idle check and final-netlist proof on a
                           layout whose routed DEF is byte for byte that of run 15
16             a8e8197     ``make -j4 handoff-ci``, every hand-off view with port timing, model check and timing
                           with the metal fill tied to ground
17             e71ce3b     ``signoff run signoff/tubeworm4.toml --only power,ir`` over the window in which every
                           decoder is busy
CI             8f7c85a     ``.ci/run`` on a fresh clone beside run 15, the three-lane proof among its steps
after 15, 16   746bc46     the layout check and the floorplan check on run 15's build folder, the clock report
                           and the verdict of the timing with fill on run 16's reports, and the proof of mutant
                           101, each run read-only from a clone of this commit
=============  ==========  =====================================================================================

Run 21, ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 746bc46, and run 22, ``signoff run
signoff/tubeworm4.toml --release`` on the same build, are the release runs. Run 21 rebuilt this layout from the
RTL, passed every step of the make call (hand-off views, port timing, model check, timing with fill with its
listed miss, clock report, the project's own checks, the final-netlist proof and the proof of mutant 101) and
ended in SIGNOFF PASS with 29 checks passed in 110 minutes. Each of its figures equals run 15's, but for the power
and drop, which equal run 17's, since run 15 took them over the whole run. Run 22 is recorded in the run record of
runs 18 to 22.

In the Check column, "sign-off" names a check of the sign-off command and ``make`` names a target of the project.
A limit marked "req." is a target of the requirements, "spec. N" that of section N of the Tubeworm-RSM
specification and floorplan, "limits file" marks the specification's locked sign-off limits and "sign-off" marks a
bar of the sign-off command itself. In the Run column, "after 15" and "after 16" name the checks of commit 746bc46
listed above.

One item of the requirements is not met. With the metal fill tied to ground, one setup path misses by 3.2 ps at the
slow corner (section 2), and it stands as a listed miss of release 2.0 with its cause. The rows marked "listed
miss", "E3 open", "not checked" or "not run" return in section 11, which lists what was not run or not counted.

2 Timing
========

The worst setup and hold slack of each mode and corner in run 15 follow. The sign-off timed the final netlist on
parasitics that it extracted from the final layout, with 5% OCV and the uncertainties of spec. 6. Its extraction
leaves the metal fill out, so these are the figures without fill. Setup includes the output ports' setup and hold
their hold.

=======  ==================  ===========  ==========
Mode     Corner              Setup (ns)   Hold (ns)
=======  ==================  ===========  ==========
func     slow_1p08V_125C     +0.372       +0.278
func     typ_1p20V_25C       +2.339       +0.159
func     fast_1p32V_m40C     +2.652       +0.076
shift    slow_1p08V_125C     +12.835      +0.316
shift    typ_1p20V_25C       +13.465      +0.186
shift    fast_1p32V_m40C     +13.826      +0.098
=======  ==================  ===========  ==========

The worst setup path runs inside lane 3's branch A decoder, from ``solver_update`` to ``u_keyeq.delta[4]``. The
worst hold path runs from lane 1's BIST engine (``bist_read``) to ``A_BIST_REN`` of lane 1's branch B decoder SRAM at
the fast corner.

The worst slack over every path group of run 16 follows in ns, without fill (the sign-off's parasitics, which give
run 15's slack to the fourth decimal) and with the fill tied to ground (the hand-off parasitics). Real fill floats,
so each wire's capacitance lies between the two extractions. The fill tied to ground raises the total wire
capacitance by 8.8% at every corner.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup, no fill   Setup, fill      Hold, no fill    Hold, fill
=====  ======  ===============  ===============  ===============  ===============
func   slow    +0.3718          -0.0032          +0.2776          +0.2957
func   fast    +2.6521          +2.6477          +0.0757          +0.0839
shift  slow    +12.8351         +12.6824         +0.3165          +0.2957
shift  fast    +13.8257         +13.7750         +0.0985          +0.0839
=====  ======  ===============  ===============  ===============  ===============

With the fill tied to ground one endpoint misses setup by 3.2 ps, on lane 3's branch B pre-scan path from
``high_zero[11]`` to ``found_count[2]``. Without fill the same path has +0.455 ns. Its three long nets are driven by
1x cells at transitions above 1 ns, so the fill's capacitance costs it at least 0.46 ns. The launch register is
also the last flop of scan chain 1, and its output net runs to both its NAND load (about 257 um away along x plus
y) and ``scan_out_buffer_1`` at the south edge (about 902 um away). Repair held to 0.75 ns transitions met timing
with fill on three trial layouts (+0.49 to +0.50 ns) but took the row space that decap and the port paths' hold
buffers need, so the release keeps run 15's layout and ``runs/listed_misses`` lists the miss as row
``fill_timing_2_0``. The timing with fill passes it as a listed miss while the layout is no worse and fails a worse
miss or a stale row.

The port budgets and the worst slack against them in run 15 follow, setup at the slow corner and hold at the fast
corner, in ``func`` and for the scan ports in ``shift``. They were read after the run from the sign-off's slack of
every endpoint, as the worst endpoint whose worst path starts or ends at a port of the group.

=========================  ===============================  ===========================  ===========================
Ports                      Budget (spec. 6, req.)           Worst setup (ns)             Worst hold (ns)
=========================  ===============================  ===========================  ===========================
``rxa_*``, ``rxb_*``       2.8 ns input, ``clk``            +1.793 (``rxa_data[9]``)     +0.218 (``rxb_valid``)
``tx_*``                   2.5 ns output, 20 fF, ``clk``    +2.237 (``tx_tag[7]``)       +0.236 (``tx_status[7]``)
APB inputs                 10 ns, ``pclk``                  +3.546 (``paddr[4]``)        +0.114 (``pwdata[10]``)
APB outputs                10 ns, 10 fF, ``pclk``           +7.506 (``prdata[11]``)      +0.157 (``prdata[17]``)
``tms``, ``tdi``           10 ns, ``tck``                   +37.630 (``tms``)            +0.198 (``tdi``)
``tdo``, ``tdo_en``        10 ns, 10 fF, ``tck``            +13.678 (``tdo``)            +25.169 (``tdo_en``)
``scan_in``                10 ns, own clock                 +35.657 (``scan_in[10]``)    +0.336 (``scan_in[1]``)
``scan_out``               10 ns, 10 fF, own clock          +12.835 (``scan_out[15]``)   +0.364 (``scan_out[1]``)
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
   * - Setup, every mode and corner, without fill
     - sign-off ``slack`` (39 items)
     - >= 0 at 6.25 ns, slow 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty (req., spec. 6)
     - +0.372 ns (func, slow)
     - 15, 8f7c85a
     - pass
   * - Hold, every mode and corner, without fill
     - sign-off ``slack``
     - >= 0 with 50 ps uncertainty, at the fast corner too (req., spec. 6)
     - +0.076 ns (func, fast)
     - 15, 8f7c85a
     - pass
   * - Timing with fill extracted
     - ``make timing-with-fill``
     - setup and hold >= 0 in both modes at the slow and fast corners, with the fill tied to ground (req., spec. 6)
     - func slow setup -0.0032 ns on 1 endpoint, listed by row ``fill_timing_2_0``. The other three sessions pass,
       least setup +2.648 ns and least hold +0.084 ns
     - 16, a8e8197, after 16
     - listed miss
   * - Recovery, removal, pulse width
     - sign-off ``slack``
     - >= 0 (sign-off)
     - recovery +0.427 ns, removal +0.302 ns, pulse width +2.636 ns
     - 15, 8f7c85a
     - pass
   * - Clocks, uncertainty and derates
     - sign-off ``sdc`` (22 items)
     - ``clk`` 6.25 ns, ``pclk`` 20 ns and ``tck`` 50 ns, all asynchronous, setup uncertainty 0.2 ns on ``clk``
       and 0.6 ns on the others, hold 50 ps, 5% OCV (req., limits file)
     - held in both modes at 3 corners, no looser than the limits file
     - 15, 8f7c85a
     - pass
   * - Modes
     - sign-off ``corners`` (12 items), ``slack``
     - ``func`` with BIST at 160 MHz, ``shift`` at 20 MHz, each at a slow and a fast corner (req., spec. 8)
     - both modes timed at slow, typical and fast
     - 15, 8f7c85a
     - pass
   * - Port budgets
     - sign-off ``sdc``, ``slack``
     - table above (req., spec. 6)
     - every budget held, worst port setup +1.793 ns
     - 15, 8f7c85a
     - pass
   * - Port skew
     - sign-off ``clocks`` (22 items)
     - <= 0.5 ns on ``clk`` in ``func`` (sign-off)
     - 0.050 ns at slow, 0.055 ns at typical, 0.057 ns at fast, 183 port registers
     - 15, 8f7c85a
     - pass
   * - Clock slew
     - sign-off ``clocks``
     - <= 150 ps at the typical corner (sign-off). The constraints set no transition limit on clock paths
     - 87.1 ps, 0 of 18,025 pins over
     - 15, 8f7c85a
     - pass
   * - Clock tree
     - sign-off ``clocks``
     - propagated through a built tree (sign-off)
     - 18,045 clock pins, mean ``clk`` arrival 2.122 ns and skew 0.299 ns (slow)
     - 15, 8f7c85a
     - pass
   * - Clock budgets
     - ``make clock-report`` on the hand-off parasitics with fill
     - insertion delay, register skew and macro offset of each clock and corner (spec. 7.1)
     - ``clk`` slow 2.071 to 2.659 ns against 1.70 to 2.95 ns, register skew 0.399 of 0.60 ns, macro offset 0.355
       of 0.50 ns. Every figure of the typical and fast corners and of ``pclk`` and ``tck`` within budget, the
       largest share being that macro offset. The self-test rejected its bad cases
     - after 16
     - pass
   * - Placement gate
     - flow check of the layout run
     - ``clk`` logic paths >= +0.3 ns before the tree, SRAM read paths >= +0.25 ns before and >= +0.3 ns after
       it, slow corner (spec. 6)
     - logic +0.382 ns, reads +0.316 ns before the tree and +0.572 ns after it over 20 macros
     - 15, 8f7c85a
     - pass
   * - Crossings
     - sign-off ``crossings`` (9 items), ``constrained``
     - every crossing has a listed scheme (spec. 7.2), every path between clocks timed or bounded
     - 802 crossings, 0 unlisted, 0 unbounded paths
     - 15, 8f7c85a
     - pass
   * - Constraints
     - sign-off ``constrained`` (19 items)
     - nothing unconstrained (sign-off)
     - 80,364 timed endpoints, 0 unconstrained, 0 ports without a delay
     - 15, 8f7c85a
     - pass
   * - Exceptions
     - sign-off ``exceptions`` (3 items)
     - each with a written reason, matching real paths, no blanket (sign-off)
     - 20 exceptions over 7,288 endpoints, 0 without a reason, 0 matching no path
     - 15, 8f7c85a
     - pass
   * - Parasitics
     - sign-off ``parasitics`` (3 items)
     - every loaded net extracted from the final layout (sign-off)
     - 0 of 172,636 nets without parasitics, at each of 3 corners, without the fill
     - 15, 8f7c85a
     - pass
   * - Slew, capacitance, fanout, port buffers
     - sign-off ``electrical`` (19 items)
     - Liberty's and the constraints' limits, a buffer at every port (sign-off)
     - 0 pins over at any corner, worst slew 0.309 of 0.595 ns (slow), 0 ports without a buffer
     - 15, 8f7c85a
     - pass

3 Layout
========

The layout items follow. The project's layout check is ``make check-layout`` (``scripts/check_layout.py`` on the
final layout with ``LAYOUT_RELEASE=2.0``), which passed 12 of 12 checks on run 15's build folder, and its self-test
rejected the bad layout in the same session. The floorplan check (``scripts/check_floorplan.py``) passed all 45 of
its items on run 15's placement.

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
     - ``make check-layout``, sign-off ``goals`` (8 items)
     - about 1.6:1, long axis west to east, 62% utilization at the start within 2 points (req., spec. 4.1), die
       aspect 1.55 to 1.65 (limits file)
     - core 2,891.04 x 1,806.84 um at 1.600:1 and 62.0% at the start, die 2,931.36 x 1,852.20 um at 1.583:1
     - 15, 8f7c85a, after 15
     - pass
   * - Frozen outline and die area goal
     - floorplan settings, floorplan check, sign-off ``goals``
     - outline fixed before the first four-lane layout (req., spec. 4.1), die area 5,424,000 to 5,435,000 um2
       (limits file)
     - die as frozen, core from (20.16, 22.68) to (2,911.20, 1,829.52) um, die area 5,429,465 um2. Run 15's
       ``goals`` check held the wider range of 5.15 to 5.65 mm2 that the limits file had then
     - 15, 8f7c85a, after 15
     - pass
   * - Placement
     - sign-off ``placement`` (3 items), ``macros`` (7 items)
     - every instance placed legally, macros inside, on grid, without overlap (sign-off)
     - 173,108 placed cells, check_placement clean, 20 macros with 0 faults
     - 15, 8f7c85a
     - pass
   * - Pin sides
     - ``make check-layout``
     - ``rx`` west with A above B, ``tx`` east, APB, TAP and scan south, supply north (req., spec. 4.3)
     - 308 signal pins, 0 on a wrong side
     - after 15
     - pass
   * - Port registers
     - ``make check-layout``
     - register and every buffer between it and its pin within 100 um of the pin, along x plus y (spec. 4.2)
     - 183 receive and merged pins, farthest cell 93.2 um (a hold buffer behind ``rxb_data[27]``), 0 faults
     - after 15
     - pass
   * - Scan chain ends
     - ``make check-layout``
     - no scan chain ends on a receive or merged port register (spec. 8). A miss is accepted only as a row of
       ``runs/listed_misses`` for the release
     - 16 chains traced at both ends, 0 ending on a port register, and no row for release 2.0
     - after 15
     - pass
   * - Routing layers
     - sign-off ``routing``, ``make check-layout``
     - signals on Metal1 to Metal5, supply up to TopMetal2 (req., limits file)
     - 0 nets above Metal5, 0 above TopMetal2, signal wires on Metal1 to Metal5 only
     - 15, 8f7c85a
     - pass
   * - Routing
     - sign-off ``routing`` (6 items)
     - no open, short or rule violation (sign-off)
     - 0 of 172,661 nets open, 0 shorts, 0 violations
     - 15, 8f7c85a
     - pass
   * - DRC with density
     - sign-off ``drc`` (3 items)
     - no marker from the kit's deck and density rules on the filled GDS (req., sign-off)
     - 0 markers, 590 rules of the main deck and the density rules (section 8)
     - 15, 8f7c85a
     - pass
   * - GDS against the database
     - sign-off ``drc``, ``lvs``
     - same shapes and cells as the database (sign-off)
     - 0 shapes missing, 0 cells differing, 0 macros differing from their own GDS
     - 15, 8f7c85a
     - pass
   * - LVS
     - sign-off ``lvs`` (10 items)
     - every pin and port on its net in the extracted filled GDS (req., sign-off)
     - 282,208 instances, 173,923 nets and 310 ports compared, 0 opens, 0 shorts
     - 15, 8f7c85a
     - pass
   * - Antennas
     - sign-off ``antenna``
     - no violation (req., sign-off)
     - 0 nets
     - 15, 8f7c85a
     - pass
   * - Spare cells
     - ``make check-layout``
     - about 1% of the instances, every point within 250 um of a group's centre, every input but the clock tied
       (req., spec. 4.4)
     - 0.94% (1,620 cells in 60 groups of 173,128 instances), furthest point 242.9 um from a group's centre,
       0 of 2,640 inputs untied
     - after 15
     - pass
   * - Decap share
     - ``make check-layout``
     - >= 50% of the row space free after placement (req., spec. 4.4)
     - 50.9% on the final layout (607,819 of 1,193,752 um2), 55.6% as the flow measured it when placing the decap
     - after 15
     - pass
   * - TopMetal2 spacing
     - ``make check-layout``
     - 5 um beside lines over 5 um wide, over runs above 50 um (spec. 5, the kit's TM2.bR)
     - least gap 40.00 um over 630 pairs, 0 under 5 um
     - after 15
     - pass

4 Power and supply
==================

The supply items follow. The Tubeworm-RSM static IR drop report gives the grid, the workload window and the drop in
full.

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
     - Metal5, TopMetal1 and TopMetal2 straps, six TopMetal2 pins per rail on the north edge (req., spec. 4.3, 5)
     - straps on all three layers in the final layout, 6 of 6 pins per rail on TopMetal2 at the north edge
     - 15, 8f7c85a, after 15
     - pass
   * - Grid connectivity
     - sign-off ``grid`` (7 items), ``macros``
     - every supply pin on its net, each net in one piece and fed (sign-off)
     - both rails fed and connected, 0 pins or shapes cut off, 0 macro supply faults
     - 15, 8f7c85a
     - pass
   * - Power intent
     - sign-off ``grid``, ``lvs``
     - one pair ``VDD`` and ``VSS``, no gating (spec. 9)
     - 0 kinds of supply net missing, 0 crossed supply ports
     - 15, 8f7c85a
     - pass
   * - Workload power
     - sign-off ``power`` (5 items)
     - workload at the signed-off period, >= 95% of pins annotated (sign-off), taken while every decoder is busy
       (spec. 5)
     - 195.58 mW (clock tree 36.47 mW, SRAMs 21.98 mW) over 6,646.9 to 65,221.9 ns (9,372 cycles), 100% of
       574,055 pins. An estimate, on the SRAM's typical view
     - 17, e71ce3b
     - pass
   * - Static IR drop, ``VDD``
     - sign-off ``ir``
     - 2% at 1.25 times the peak workload's power (req.), 1.6% at the workload's (spec. 5, limits file)
     - 1.178% (14.13 mV), and 1.472% (17.67 mV) at 1.25 times by linear scaling. An estimate, on the SRAM's
       typical view
     - 17, e71ce3b
     - pass
   * - Static IR drop, ``VSS``
     - sign-off ``ir``
     - as ``VDD`` (req., spec. 5)
     - 1.126% (13.51 mV), and 1.407% (16.88 mV) at 1.25 times by linear scaling. An estimate, as for ``VDD``
     - 17, e71ce3b
     - pass

Run 15 took the power from reset to the end of the traffic, 166.9 mW with a static drop of 1.02% (12.2 mV) on
``VDD`` and 0.97% (11.7 mV) on ``VSS``. The window of run 17 is the one that the limit is applied to. The block is
one flat level, so the whole limit is its own. The chip's grid adds its drop to the block's, and the Tubeworm-RSM
integration notes, section 11, give the share that the block leaves it.

5 Test structures
=================

The test items follow. ``make scan-flush`` traces the chains through the final netlist and shifts a pattern through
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
     - ``make scan-flush`` (chain trace), floorplan check
     - full scan, every flop on a chain, 16 chains, each in one clock domain (req., spec. 8)
     - 17,845 of 17,845 flops on 16 chains, lengths in section 9. The 180 spare flops are on no chain, with their
       scan enables tied low
     - 15 (CI trial), ed483b0, after 15
     - pass
   * - Scan shift run
     - ``make scan-flush`` (shift)
     - every chain shifts its pattern out unchanged
     - 16 passed, 0 failed
     - 15 (CI trial), ed483b0
     - pass
   * - Scan shift timing
     - sign-off ``slack``
     - ``shift`` at 20 MHz (req., spec. 8)
     - setup +12.835 ns, hold +0.098 ns
     - 15, 8f7c85a
     - pass
   * - Clock gating
     - none
     - clock gating throughout (req.), clock gates with test enable on the decoder sections, macros and register
       banks (spec. 8)
     - 74 clock gates (73 on ``clk``, 1 on ``pclk``) probed in every bench run, which no check compares with the
       specification's list
     - 15, 8f7c85a
     - not checked
   * - Memory BIST through the TAP
     - sign-off ``bench`` and ``gatesim``, run ``+test=tap``
     - March C- on all 20 macros, started and read through the TAP (req., spec. 8)
     - ``+test=tap`` passed on the RTL and on the synthesized and final netlists, with 512,000 BIST accesses over
       the 20 macros in the RTL run (25,600 a macro)
     - 15, 8f7c85a
     - pass
   * - Four-state run
     - ``make xprop``
     - no unknown control output after reset
     - passed on the RTL
     - 15 (CI trial), ed483b0
     - pass
   * - Gate-level runs from unknown starts
     - sign-off ``gatesim`` (24 items)
     - every bench run passes from three random starts and from all ones (sign-off)
     - 12 runs on each of the synthesized and the final netlist
     - 15, 8f7c85a
     - pass

6 Function and logic
====================

The function and logic items follow. Every bench run checks the idle properties through the bench's models of the
clock-gate cell (``sg13g2_slgcp_1``) and of the SRAM, which report a gated clock edge or an active memory pin during
a reset or during the idle window of 512 cycles that closes each run. ``make idle-check`` runs the RTL with probes
inside the decoders as well.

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
     - 15, 8f7c85a
     - pass
   * - Latency
     - sign-off ``bench``, every frame
     - <= 320 cycles from the later port (req.) outside the cases that spec. 2 lists, and never over 1,319
     - 317 for every paired frame of the 12 runs (601 frames), at most 320 for the other frames outside a held
       phase. The 61 frames released in a held phase leave by 619 cycles in ``+test=failover`` and by 1,319 in
       ``+test=skew`` and ``+test=tags``
     - 15, 8f7c85a
     - pass
   * - Resets
     - sign-off ``bench``, runs ``+test=skew``, ``+test=resets_alone`` and ``+test=resets_together``
     - each reset alone in traffic with an access in the first cycle after it, all together, and in each cycle of
       a transfer between clocks, at the minimum lengths of the interface specification, section 9
     - the three runs passed
     - 15, 8f7c85a
     - pass
   * - Start-up after a restart
     - sign-off ``bench``, runs ``+test=skew`` and ``+test=tap``
     - a branch that has started no frame since a restart is absent, and at a skew S the first 2 + floor((S - 1) /
       255) frames leave with one copy (interface specification, section 4.2)
     - 24 cases, each with the expected number of one-copy frames. The latest frame of each case left at 317
       cycles in 15 cases, 318 in 4 and 320 in 5
     - 15, 8f7c85a
     - pass
   * - Model counterexamples
     - sign-off ``bench``, runs named in spec. 11.4
     - M1 to M5 and the review case F2 driven on the RTL, each run passing
     - M1 in ``+test=skew``, M2, M5 and F2 in ``+test=review_cases``, M3 in ``+test=framing``, M4 in
       ``+test=tags``, all passing
     - 15, 8f7c85a
     - pass
   * - Throughput
     - sign-off ``goals``
     - one symbol a cycle a lane and branch, >= 1,278 Mb/s a lane and 5,112 Mb/s a branch (req., limits file)
     - 1,280 Mb/s a lane and 5,120 a branch from the first paired frame, 5,101.5 a branch over the whole run with
       the frames that leave with one copy at start-up
     - 15, 8f7c85a
     - pass
   * - Coverage
     - sign-off ``coverage`` (3 items)
     - >= 90% of lines and of branches (sign-off)
     - lines 99.88% (1,637 of 1,639), branches 99.66% (873 of 876)
     - 15, 8f7c85a
     - pass
   * - Mutants
     - sign-off ``mutants`` (2 items)
     - >= 85% of 30 over all modules, >= 70% of 20 in control logic (sign-off)
     - 100% (30 of 30), 95% (19 of 20). The survivor, 101, is lane 3's merged-decoder Chien ``last1`` without its
       reset
     - 15, 8f7c85a
     - pass
   * - Mutant 101
     - ``make mutant-101-proof``, ``make mutant-101-proof-selftest``
     - the mutant shows at no output of the Chien search that has a reader (README, section Mutant 101)
     - proved for every depth by abc pdr in 36 s, ``out_last`` having no reader. The self-test required and got
       counterexamples for an observable mutant and for ``out_last``, and the reader check refused ``last3``.
       Proved unobservable, not killed
     - after 15
     - pass
   * - Idle properties in every bench run
     - sign-off ``bench`` and ``gatesim``, the bench's models of the clock-gate cell and the SRAM
     - no gated clock edge and no active memory pin in a reset or an idle window
     - in each of the 12 runs 74 gates and 20 memories probed, 512 idle cycles, 0 failures
     - 15, 8f7c85a
     - pass
   * - Idle behaviour
     - ``make idle-check``
     - no gated clock edge and no SRAM access while idle, no SRAM pin active in reset, each solver's evaluator
       loaded once after its last update
     - passed, and failed its three mutant cases
     - 15 (CI trial), ed483b0
     - pass
   * - Equivalence of the final netlist with the RTL
     - ``make equivalence-final``
     - proved equal, ``scan_en`` and ``test_mode`` at 0
     - equivalent, scan outputs left out, 20 macros compared at their pins
     - 15 (CI trial), ed483b0
     - pass
   * - Final netlist against the synthesized one
     - sign-off ``equiv`` (6 items)
     - proved equal with each register's clock, edge, reset and set (sign-off)
     - 119 outputs, 17,865 register next states and 3,080 macro inputs proved, and the clock, edge, reset and set
       of 17,845 registers
     - 15, 8f7c85a
     - pass
   * - Final netlist against the RTL
     - sign-off ``rtl`` (7 items)
     - proved, and random cycles where the proof is incomplete (sign-off)
     - 18,113 of 18,377 register next states proved, 264 of 58,290 points on 64 runs of 20,000 cycles, 0
       differences
     - 15, 8f7c85a
     - pass
   * - Three lanes against release 1.1
     - ``make equivalence-three-lane``
     - the RTL at three lanes with release 1.1's ``ID`` equal to release 1.1's patched RTL, both ways
     - equivalent both ways
     - CI, 8f7c85a
     - pass
   * - Netlist structure
     - sign-off ``structure`` (7 items)
     - no latch, loop, constant output, unread input or bad driver unless listed (sign-off)
     - 0 unlisted findings, 25 listed unread inputs
     - 15, 8f7c85a
     - pass
   * - Protocol models
     - ``make model``
     - both models pass (spec. 11)
     - not run for release 2.0
     - none
     - not run
   * - Design review
     - the review table, the runs named in it
     - every finding fixed or given a reason
     - D2 to D4 covered by runs 12, 13 and 15 and the floorplan check, E1 and E2 by runs 16 and 17, E4 by the
       clock report and E5 by the flow of commit 746bc46. E3's fix, the transition limit, was withdrawn, and the
       path that run 16 found stands as the listed miss of section 2
     - 12 to 17, after 16
     - E3 open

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
     - about 110,000 cells as estimated before trial synthesis (req.), about 150,000 at four lanes (spec. 10), at
       most 300,000 (limits file)
     - 144,860 cells without buffers and ties, 150,881 synthesized, 17,845 registers
     - 15, 8f7c85a
     - pass
   * - Lanes
     - sign-off ``goals``
     - two to four lanes, four planned (req.), exactly 4 (limits file)
     - 4
     - 15, 8f7c85a
     - pass
   * - SRAMs
     - sign-off ``macros``, floorplan check
     - five 256x32 macros a lane, 20 in all (req., spec. 4.2)
     - 20 macros in 4 strips, R0, in the order of spec. 4.2
     - 15, 8f7c85a, after 15
     - pass
   * - Cell area
     - sign-off ``placement``
     - roughly 2.0 mm2 of cells and 1.0 mm2 of macros (req.), no limit
     - 2.780 mm2 of placed cells, 0.990 mm2 of macros
     - 15, 8f7c85a
     - no limit

8 Density
=========

The density of each layer over the whole die in run 15 follows, as the kit's density deck in the sign-off's ``drc``
check reported it on the filled GDS. The deck found no marker.

==========  ========  ==============
Layer       Density   Kit's range
==========  ========  ==============
Activ       40.50%    35% to 55%
GatPoly     16.46%    at least 15%
Metal1      42.91%    35% to 60%
Metal2      38.57%    35% to 60%
Metal3      39.15%    35% to 60%
Metal4      51.02%    35% to 60%
Metal5      39.36%    35% to 60%
TopMetal1   53.30%    25% to 70%
TopMetal2   50.04%    25% to 70%
==========  ========  ==============

9 Scan chains
=============

The chains of run 15's layout follow, as the layout check traced them and ``make scan-flush`` shifted them.

===========  ===========  ==========  ==========
Chains       Clock        Flops each  Shift run
===========  ===========  ==========  ==========
0 to 13      ``clk``      1,266       pass
14           ``pclk``     68          pass
15           ``tck``      53          pass
===========  ===========  ==========  ==========

Chain 15 holds the two flops behind ``tdo`` and ``tdo_en``, which take the falling edge of ``tck``. No chain ends on
a receive or merged port register. Chain 1 ends on lane 3's branch B pre-scan register ``high_zero[11]``, the
launch register of the path of section 2.

10 Hand-off views
=================

The views that the requirements ask for follow. Run 16 wrote them from run 15's final layout, and the release
flow writes them again. The Tubeworm-RSM integration notes give their content.

================================  ================================================  ==========================
View                              Files                                             Check
================================  ================================================  ==========================
Filled GDS                        ``tubeworm4.gds``                                 sign-off ``drc``, ``lvs``
Abstract                          ``tubeworm4.lef``                                 none
Final netlist                     ``tubeworm4.v``                                   sign-off ``equiv``, ``rtl``
Constraints of each mode          ``tubeworm4_func.sdc``, ``tubeworm4_shift.sdc``   none
Parasitics, fill tied to ground   ``tubeworm4_{slow,typ,fast}.spef``                timing with fill
Timing models                     ``tubeworm4_{slow,typ,fast}.lib``                 model check
IR drop report                    Tubeworm-RSM static IR drop report                none
Checklist                         this document                                     none
================================  ================================================  ==========================

The hand-off items follow.

.. list-table::
   :header-rows: 1
   :widths: 17 17 20 28 9 9

   * - Item
     - Check
     - Limit
     - Measured
     - Run
     - Result
   * - Hand-off parasitics
     - ``make handoff``
     - one file a corner, extracted as the sign-off extracts, with the fill tied to ground
     - with the fill removed, the extraction equals the sign-off's files at all three corners past the date line.
       With the fill tied to ground, 2,251,310 wires and 8.8% more capacitance at every corner
     - 16, a8e8197
     - pass
   * - Timing models against flat timing
     - ``make model-check``
     - every figure of each model within 20 ps of flat timing of the final layout at that corner
     - 566 figures at each of the slow, typical and fast corners, 0 over, largest difference 12.4 ps (``scan_in``
       setup). The self-test rejected an altered model and a broken table
     - 16, a8e8197
     - pass
   * - Port timing
     - ``make port-timing``
     - none, figures for the chip at the budgets' drivers and loads
     - from the mean ``clk`` arrival at the slow corner, receive setup 1.12 to 1.38 ns and hold -0.90 to -0.65 ns,
       merged clock to output 0.52 to 1.51 ns, and at the fast corner 0.49 to 0.57, -0.35 to -0.28 and 0.23 to
       0.58 ns. The merged port's latest clock to output at slow spreads over 3.167 to 3.794 ns from the ``clk``
       pin
     - 16, a8e8197
     - no limit

11 Not run or not counted
=========================

The following items were not run, not met or not counted in the figures above.

* Timing with fill is not met at the slow corner. With the fill tied to ground, lane 3's branch B pre-scan path
  from ``high_zero[11]`` to ``found_count[2]`` misses setup by 3.2 ps in ``func``, and it passes only as the listed
  miss ``fill_timing_2_0`` (section 2 gives the cause). The real fill floats, so the path's slack lies between
  -0.003 ns and +0.455 ns, and the bound is of each wire's capacitance rather than of each path's slack.
  The path's launch register drives scan chain 1's scan-out wire as well, and the share of that net's
  capacitance which the scan-out wire adds was not measured.
* The sign-off's own extraction leaves the metal fill out. Its SPEF of the filled layout equals one taken with every
  fill shape removed, so no figure of the sign-off counts the fill. ``signoff/pending`` keeps this as a row marked as
  a fault of the sign-off command, with the timing with fill standing in for it.
* The typical corner is not timed with fill. The timing with fill covers the slow and fast corners only.
* Mutant 101 is proved unobservable rather than killed. The sign-off counts it as a survivor, and the proof rests
  on the assumptions listed in the README's section Mutant 101.
* The ``rtl`` check rests 264 of 58,290 compare points on random cycles, among them the pre-scan's ``found_count``
  and ``high_zero`` registers. The three netlist comparisons hold ``scan_en`` and ``test_mode`` at 0
  and leave out ``scan_out``, which the scan shift run covers.
* The kit's extra DRC rules were left out, as a release of over 10,000 cells does. Only the main deck and the
  density rules ran. The kit's own antenna deck was not run, and antennas were judged on the routed database by the
  technology LEF's rules.
* The SRAMs are the kit's black boxes in DRC and LVS, so nothing inside a macro was checked.
* The power and the static drop rest on the typical Liberty views of the cells and the SRAMs, so both are estimates.
  The clock slew is judged at the typical corner only. The macros' current enters at their supply pins, and the drop
  inside them is not analysed.
* No dynamic drop was analysed, and current density was not judged. The power is the mean over the busy window from
  a simulation without cell delays, so glitches and peaks within the window are left out.
* The fast corner times the cells at -40 C against the SRAM's fast view at -55 C, the only fast view that the kit
  has.
* The extraction rules hold one nominal corner, and the slow and fast corners scale its capacitance by 1.12 and
  0.88.
* The bench, BIST, scan shift, four-state, idle and gate-level runs use behavioural models of the SRAM. No run makes
  a macro fail, so a BIST fail bit was never seen set.
* Three crossing schemes are listed with a reason and not verified (``test_mode``, the held counters and
  ``trst_n``), and the ``shift`` mode was not searched for crossings.
* No test patterns were generated, so there is no stuck-at coverage.
* The protocol models were not run for release 2.0, and the specification's table holds their last results. Neither
  model checks the passed-copy rule with its 2-cycle tolerance, which only the bench runs check.
* A frame can leave later than 320 cycles in the cases that spec. 2 lists, up to 1,319 cycles.
* The clock gates were not compared with the specification's list, and no check reads that no chain ends on a
  synchronizer's first stage, which the scan stitching keeps.
* The sign-off's ``rebuilt`` check lists no hand-off view. The models are compared with flat timing by the
  project's model check alone.
* The scan shift, four-state run, idle check and final-netlist proof ran on the CI trial's layout, whose routed DEF
  is byte for byte that of run 15, and not on run 15's own build folder. The run record keeps their verdicts and the
  chain lengths, and not their other figures.
* The per-port slack of section 2, the layout check, the floorplan check, the clock report, the verdict of the
  timing with fill and the proof of mutant 101 were run or read after runs 15 and 16 and are not checks of the
  sign-off.
* Run 15's ``goals`` check held the die area to 5.15 to 5.65 mm2. Run 21's held it to the locked 5,424,000 to
  5,435,000 um2, which the die of 5,429,465 um2 meets.
* The sign-off's ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` checks had nothing to judge in run
  15. It wrote its 20 figures into ``runs/signoff.csv`` and compared none with an earlier run.

12 Release 1.1
==============

Release 1.1 (commit 121702b, ``ID`` 0x54570101) is the three-lane block ``tubeworm``, with 15 SRAMs, release 1.0's
layout and a metal-only change on its spare cells (Tubeworm-RSM specification and floorplan, section 12). Run 10,
``make eco-signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 121702b, built the 1.0 layout, made the
change and ended in SIGNOFF PASS with 30 checks passed, and run 11, the release pass on the same build, ended in
SIGNOFF PASS with 31 checks passed. Its main figures in run 10 follow.

==================================  ==========================================================
Item                                Run 10
==================================  ==========================================================
Setup, func slow                    +0.525 ns
Hold, func fast                     +0.068 ns
Port skew, ``clk``                  0.074 ns
Synthesized cells                   117,638 (112,499 without buffers and ties)
Die                                 2,530.56 x 1,602.72 um (4.056 mm2)
Placed cells                        133,251, with 2.102 mm2 of cells and 0.742 mm2 of macros
Decap share                         55.3%
Spare cells                         1.20%, 241.1 um to the nearest cell of a group
Workload power                      125.58 mW, from reset to the end of the traffic
Static drop                         0.748% (8.97 mV) on ``VDD``, 0.678% (8.14 mV) on ``VSS``
Coverage, lines and branches        99.76%, 98.97%
Mutants, all and control            29 of 30, 20 of 20
DRC, LVS                            0 markers, 246,839 instances compared with 0 faults
Model check                         slow and fast, largest difference 11.9 ps
==================================  ==========================================================

The present sources rebuild release 1.1 from its own commit. Run 20, ``make release-1.1-signoff`` on a clone of
commit 4456a62, ended in SIGNOFF PASS with 30 checks passed, and its ``record`` check found each of run 10's 21
recorded figures unchanged (setup +0.525 ns, hold +0.068 ns, 125.58 mW among them).
