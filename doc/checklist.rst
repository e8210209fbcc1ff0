==============================
Tubeworm-RSM tapeout checklist
==============================

This is the tapeout checklist of release 1.1 (commit 121702b), the three-lane block, and release 2.0's checklist
follows at its closure.

1 Design
========

Tubeworm-RSM is the 1+1 hot-standby Reed-Solomon merger, built as one flat hard block in IHP SG13G2 with three
lanes, 15 single-port 256x32 SRAMs and one supply pair, and signed off at 160 MHz. Release 1.1 (``ID`` reads
0x54570101) is the layout of release 1.0 with a metal-only change on its spare cells. The change adds the start-up
rule of review finding D1 and moves the ends of scan chains 1 and 8 off the port registers, and no cell is added,
removed, resized or moved (Tubeworm-RSM specification and floorplan, section 12). This checklist holds every target
of the specification and every item of a block tapeout checklist, each with the check that covers it, its limit and
the figure measured on release 1.1.

Every figure comes from run 10 unless its row names another source. Run 10 is ``make eco-signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 121702b with an empty build folder. The make call built the 1.0
layout from the RTL, and its final DEF came out identical to that of run 07. It then synthesized the patched copy,
planned and made the change on the 1.0 database, wrote the 1.1 views with their port timing and model check, ran the
flow checks, the project's own checks and the final netlist's equivalence on 1.1, and last ran the sign-off command
on ``signoff/tubeworm_eco1.toml``. The sign-off ended in SIGNOFF PASS with 30 checks passed, ``frozen`` and the
goals of the change among them, and the make call ended with exit 0 after 5,047 s, the sign-off running on 12
cores. Run 11, the release pass (``signoff run signoff/tubeworm_eco1.toml --release``) on the build of run 10, is
recorded in ``runs/``. Run 07 (commit f81b726) and the release pass of run 08 remain the record of release 1.0.

In the Check column, "sign-off" names a check of the sign-off command and ``make`` names a target of the project.
A limit marked "spec. N" is that of section N of the Tubeworm-RSM specification and floorplan, "limits file"
marks the specification's locked sign-off limits, "ECO" marks a goal of the 1.1 sign-off configuration and
"sign-off" marks a bar of the sign-off command itself.

No row fails. The rows marked "not checked" or "not run" return in section 10, which lists what was not run or
not counted. Section 11 lists the changes from release 1.0 with the figures that moved.

2 Timing
========

The worst setup and hold slack of each mode and corner in run 10 follow. The sign-off timed the final netlist on
parasitics that it extracted from the final layout, with 5% OCV and the uncertainties of spec. 6. Setup includes the
output ports' setup and hold their hold.

=======  ==================  ===========  ==========
Mode     Corner              Setup (ns)   Hold (ns)
=======  ==================  ===========  ==========
func     slow_1p08V_125C     +0.525       +0.224
func     typ_1p20V_25C       +2.447       +0.141
func     fast_1p32V_m40C     +2.723       +0.068
shift    slow_1p08V_125C     +13.100      +0.343
shift    typ_1p20V_25C       +13.618      +0.199
shift    fast_1p32V_m40C     +13.911      +0.114
=======  ==================  ===========  ==========

The worst setup path runs inside lane 2's branch A key equation (``locator[5][7]`` to ``delta[4]``), and the worst
hold path from the aligner's memory address into lane 2's deskew A macro (``A_ADDR[2]``) at the fast corner, as in
release 1.0. Every slack of the table equals run 07's to the last digit shown.

The port budgets and the worst slack against them in run 10 follow, setup at the slow corner and hold at the fast
corner, in ``func`` and for the scan ports in ``shift``. They were read after the run from the sign-off's slack of
every endpoint, as the worst endpoint whose worst path starts or ends at a port of the group. Where no endpoint's
worst hold path starts at a port, the port's own hold slack is larger than the endpoint's and was not recorded.

=========================  ===============================  ===========================  ===========================
Ports                      Budget (spec. 6)                 Worst setup (ns)             Worst hold (ns)
=========================  ===============================  ===========================  ===========================
``rxa_*``, ``rxb_*``       2.8 ns input, ``clk``            +1.957 (``rxa_data[2]``)     +0.179 (``rxb_data[17]``)
``tx_*``                   2.5 ns output, 20 fF, ``clk``    +2.625 (``tx_data[5]``)      +0.197 (``tx_status[15]``)
APB inputs                 10 ns, ``pclk``                  +4.889 (``paddr[6]``)        +0.119 (``pwdata[10]``)
APB outputs                10 ns, 10 fF, ``pclk``           +8.443 (``prdata[1]``)       +0.140 (``prdata[20]``)
``tms``, ``tdi``           10 ns, ``tck``                   +36.617 (``tms``)            not recorded
``tdo``, ``tdo_en``        10 ns, 10 fF, ``tck``            +13.825 (``tdo``)            +25.159 (``tdo_en``)
``scan_in``                10 ns, own clock                 +37.281 (``scan_in[11]``)    +0.145 (``scan_in[0]``)
``scan_out``               10 ns, 10 fF, own clock          +13.100 (``scan_out[15]``)   +0.430 (``scan_out[10]``)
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
     - +0.525 ns (func, slow)
     - 10, 121702b
     - pass
   * - Hold, every mode and corner
     - sign-off ``slack``
     - >= 0 with 50 ps uncertainty (spec. 6)
     - +0.068 ns (func, fast)
     - 10, 121702b
     - pass
   * - Recovery, removal, pulse width
     - sign-off ``slack``
     - >= 0 (sign-off)
     - recovery +0.895 ns, removal +0.299 ns, pulse width +2.649 ns
     - 10, 121702b
     - pass
   * - Clocks, uncertainty and derates
     - sign-off ``sdc`` (22 items)
     - ``clk`` 6.25 ns, ``pclk`` 20 ns, ``tck`` 50 ns, all asynchronous, uncertainty and 5% OCV as spec. 6
     - held in both modes at 3 corners, no looser than the specification
     - 10, 121702b
     - pass
   * - Modes
     - sign-off ``corners`` (12 items), ``slack``
     - ``func`` with BIST at 160 MHz, ``shift`` at 20 MHz, each at a slow and a fast corner (spec. 8)
     - both modes timed at slow, typical and fast
     - 10, 121702b
     - pass
   * - Port budgets
     - sign-off ``sdc``, ``slack``
     - table above (spec. 6)
     - every budget held, worst port setup +1.957 ns
     - 10, 121702b
     - pass
   * - Port skew
     - sign-off ``clocks`` (22 items)
     - <= 0.5 ns on ``clk`` in ``func`` (sign-off)
     - 0.074 ns
     - 10, 121702b
     - pass
   * - Clock slew
     - sign-off ``clocks``
     - <= 150 ps at the typical corner (sign-off)
     - 85.6 ps
     - 10, 121702b
     - pass
   * - Clock tree
     - sign-off ``clocks``
     - propagated through a built tree (sign-off), no figure in the specification
     - 13,859 clock pins, ``clk`` latency 1.943 ns and skew 0.210 ns (slow)
     - 10, 121702b
     - pass
   * - Placement gate
     - flow check of ``make eco-checks`` (placement and clock-tree reports of 1.0, which 1.1 keeps)
     - ``clk`` logic paths >= +0.3 ns before the tree, SRAM read paths >= +0.25 ns before and >= +0.3 ns after
       it, slow corner (spec. 6)
     - logic +0.398 ns (``u_lane[2].u_bist.mismatch[4]``), reads +0.317 ns before the tree and +0.577 ns after it
       over 15 macros, ``signoff/pending`` empty
     - 10, 121702b
     - pass
   * - Crossings
     - sign-off ``crossings`` (9 items), ``constrained``
     - every crossing has a listed scheme (spec. 7), every path between clocks timed or bounded
     - 653 crossings, 0 unlisted, 0 unbounded paths
     - 10, 121702b
     - pass
   * - Constraints
     - sign-off ``constrained`` (19 items)
     - nothing unconstrained (sign-off)
     - 61,895 timed endpoints, 0 unconstrained, 0 ports without a delay
     - 10, 121702b
     - pass
   * - Exceptions
     - sign-off ``exceptions`` (3 items)
     - each with a written reason, matching real paths, no blanket (sign-off)
     - 20 exceptions over 5,962 endpoints, 0 without a reason, 0 matching no path
     - 10, 121702b
     - pass
   * - Parasitics
     - sign-off ``parasitics`` (3 items)
     - every loaded net extracted from the final layout (sign-off)
     - 0 of 132,618 nets without parasitics, at each of 3 corners
     - 10, 121702b
     - pass
   * - Hand-off parasitics
     - ``make eco-views`` (hand-off)
     - one file a corner, extracted as the sign-off extracts, without coupling to the metal fill
     - the slow, typical and fast files equal the sign-off's own extraction of each corner except for the date
       line, compared byte by byte after the run
     - 10, 121702b
     - pass
   * - Timing models against flat timing
     - ``make eco-views`` (model check)
     - every figure of the slow and fast models within 20 ps of flat timing of the final layout at that corner
     - 502 figures a corner, 0 over, largest difference 11.9 ps slow and 10.6 ps fast (``scan_in[9]`` setup)
     - 10, 121702b
     - pass
   * - Port timing
     - ``make eco-views`` (port timing)
     - none, figures for the chip at the budgets' drivers and loads
     - from the mean ``clk`` arrival at the slow corner, receive setup 1.03 to 1.22 ns and hold -0.79 to
       -0.62 ns, merged clock to output 0.49 to 1.05 ns, and at the fast corner 0.43 to 0.50, -0.32 to -0.26
       and 0.19 to 0.42 ns. The merged port's latest clock to output at slow spreads over 2.747 to 2.988 ns
       from the ``clk`` pin
     - 10, 121702b
     - no limit
   * - Slew, capacitance, fanout, port buffers
     - sign-off ``electrical`` (19 items)
     - Liberty's and the constraints' limits, a buffer at every port (sign-off)
     - 0 pins over, 0 ports without a buffer
     - 10, 121702b
     - pass

3 Layout
========

The layout items follow. The project's layout check is ``make check-layout`` (``scripts/check_layout.py`` on the
final layout), which run 10 ran on the 1.1 layout with ``LAYOUT_RELEASE=1.1``, and it rejected its bad case, a
listed row and a stale row in the same run. The floorplan check, ``make check-floorplan``, is part of ``make ci``
and was not run in run 10. Release 1.1 keeps the placement and the outline of 1.0, as the ``frozen`` check shows,
and the floorplan check passed all of its 43 items on run 07's placement, which run 10 rebuilt unchanged.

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
     - about 1.6:1 and 62% utilization at the start, within 2 points (spec. 4.1)
     - core 2,490.24 x 1,557.36 um at 1.599:1 and 63.5% at the start, die 2,530.56 x 1,602.72 um
     - 10, 121702b
     - pass
   * - Frozen outline and die area goal
     - floorplan settings, ``make check-floorplan``, sign-off ``goals`` (10 items)
     - die 2,530.56 x 1,602.72 um with the core centred (spec. 4.1), die area 4,050,000 to 4,056,000 um2 (limits
       file)
     - die as frozen, core from (20.16, 22.68) to (2,510.40, 1,580.04) um, die area 4,055,779 um2
     - 10, 121702b
     - pass
   * - Placement
     - sign-off ``placement`` (3 items), ``macros`` (7 items)
     - every instance placed legally, macros inside, on grid, without overlap (sign-off)
     - 133,251 placed cells, check_placement clean, 15 macros with 0 faults
     - 10, 121702b
     - pass
   * - Frozen 1.0 layout
     - sign-off ``frozen`` (11 items), ``goals``
     - ports, placement, base layers, clock tree, pins, pin order and outline as in the 1.0 final DEF, and no change
       on TopVia1, TopMetal1, TopVia2 and TopMetal2. No cell added, removed, resized or moved, at most 100 nets
       rerouted (ECO)
     - 0 changes in each of the 11 items against the 1.0 final DEF that run 10 built, 0 cells added, removed,
       resized or moved, 55 nets rerouted
     - 10, 121702b
     - pass
   * - Pin sides
     - ``make check-layout``
     - ``rx`` west with A above B, ``tx`` east, APB, TAP and scan south, supply north (spec. 4.3)
     - 276 signal pins, 0 on a wrong side
     - 10, 121702b
     - pass
   * - Port registers
     - ``make check-layout``
     - register and every buffer between it and its pin within 100 um of the pin, along x plus y (spec. 4.2)
     - 151 receive and merged pins, farthest cell 90.4 um (a hold buffer behind ``rxa_data[0]``), 0 faults
     - 10, 121702b
     - pass
   * - Scan chain ends
     - ``make check-layout``, ``LAYOUT_RELEASE=1.1``
     - no scan chain ends on a receive or merged port register (spec. 12.1). A released layout's miss is accepted
       only as a row of ``runs/listed_misses`` for that release, and a row that names a chain end the layout lacks
       fails
     - 16 chains traced at both ends, 0 ending on a port register, and no row for release 1.1. On the 1.0 layout of
       run 10 the same check with ``LAYOUT_RELEASE=1.0``, run after the run, reports chain 1 on ``tx_tag[0]`` and
       chain 8 on ``rxa_tag[15]`` as the listed miss of row ``scan_chain_end_1_0``
     - 10, 121702b
     - pass
   * - Routing layers
     - sign-off ``routing``, ``make check-layout``
     - signals on Metal1 to Metal5, supply up to TopMetal2 (limits file)
     - 0 nets above Metal5, 0 above TopMetal2, signal wires on Metal1 to Metal5 only
     - 10, 121702b
     - pass
   * - Routing
     - sign-off ``routing`` (6 items)
     - no open, short or rule violation (sign-off)
     - 0 of 132,645 nets open, 0 shorts, 0 violations
     - 10, 121702b
     - pass
   * - DRC with density
     - sign-off ``drc`` (3 items)
     - no marker from the kit's deck and density rules on the filled GDS (sign-off)
     - 0 markers, 590 rules of the main deck and the density rules (section 8)
     - 10, 121702b
     - pass
   * - GDS against the database
     - sign-off ``drc``, ``lvs``
     - same shapes and cells as the database (sign-off)
     - 0 shapes missing, 0 cells differing, 0 macros differing from their own GDS
     - 10, 121702b
     - pass
   * - LVS
     - sign-off ``lvs`` (10 items)
     - every pin and port on its net in the extracted GDS (sign-off)
     - 246,839 instances, 133,890 nets and 278 ports compared, 0 opens, 0 shorts
     - 10, 121702b
     - pass
   * - Antennas
     - sign-off ``antenna``
     - no violation (sign-off)
     - 0 nets
     - 10, 121702b
     - pass
   * - Spare cells
     - ``make check-layout``
     - about 1% of the instances, every point within 250 um of a group (spec. 4.4)
     - 1.20% (1,596 cells in 84 groups), furthest point 241.1 um from the nearest cell of a group. Release 1.1
       uses 17 of the 1,260 spare cells, each within 171.0 um of the centre of the pins that it serves
     - 10, 121702b
     - pass
   * - Decap share
     - ``make check-layout``
     - >= 50% of the row space free after placement (spec. 4.4)
     - 55.3%
     - 10, 121702b
     - pass
   * - TopMetal2 spacing
     - ``make check-layout``
     - 5 um beside lines over 5 um wide, over runs above 50 um (spec. 5)
     - least gap 40.00 um over 465 pairs, 0 under 5 um
     - 10, 121702b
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
     - 10, 121702b
     - pass
   * - Grid connectivity
     - sign-off ``grid`` (7 items), ``macros``
     - every supply pin on its net, each net in one piece and fed (sign-off)
     - both rails fed and connected, 0 pins or shapes cut off, 0 macro supply faults
     - 10, 121702b
     - pass
   * - Power intent
     - sign-off ``grid``, ``lvs``
     - one pair ``VDD`` and ``VSS``, no gating (spec. 9)
     - 0 kinds of supply net missing, 0 crossed supply ports
     - 10, 121702b
     - pass
   * - Workload power
     - sign-off ``power`` (5 items)
     - workload at the signed-off period, >= 95% of pins annotated (sign-off)
     - 125.58 mW (clock tree 23.80 mW, SRAMs 9.98 mW) over 77,641 ns, 100% of 443,538 pins. The workload's
       power is taken up to the end of its traffic, ahead of the idle window that every 1.1 run ends in
     - 10, 121702b
     - pass
   * - Static IR drop, ``VDD``
     - sign-off ``ir``
     - 2% at 1.25 times the workload's power, 1.6% at the workload's (spec. 5)
     - 0.748% (8.97 mV), and 0.935% (11.22 mV) at 1.25 times by linear scaling
     - 10, 121702b
     - pass
   * - Static IR drop, ``VSS``
     - sign-off ``ir``
     - as ``VDD`` (spec. 5)
     - 0.678% (8.14 mV), and 0.848% (10.17 mV) at 1.25 times by linear scaling
     - 10, 121702b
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
     - 13,676 of 13,676 scan flops on 16 chains, lengths in section 9. The two ``seen`` registers of 1.1 are spare
       flops and on no chain
     - 10, 121702b
     - pass
   * - Scan shift run
     - ``make scan-flush`` (shift)
     - every chain shifts its pattern out unchanged
     - 16 passed, 0 failed
     - 10, 121702b
     - pass
   * - Scan shift timing
     - sign-off ``slack``
     - ``shift`` at 20 MHz (spec. 8)
     - setup +13.100 ns, hold +0.114 ns
     - 10, 121702b
     - pass
   * - Clock gating
     - none
     - clock gates with test enable on the decoder sections, macros and register banks (spec. 8)
     - 56 ``sg13g2_slgcp_1`` counted in the 1.1 final netlist, as in 1.0, which no check compares with the
       specification
     - 10, 121702b
     - not checked
   * - Memory BIST through the TAP
     - sign-off ``bench`` and ``gatesim``, run ``+test=tap``
     - March C- on all 15 macros, started and read through the TAP (spec. 8)
     - busy after each start and all 15 pass bits set in each of the 10 runs of March C- in ``+test=tap`` (2,560
       accesses a macro a run), on the RTL and on the synthesized and final netlists
     - 10, 121702b
     - pass
   * - Four-state run
     - ``make xprop``
     - no unknown control output after reset
     - 484 samples, 0 unknown outputs (RTL)
     - 10, 121702b
     - pass
   * - Gate-level runs from unknown starts
     - sign-off ``gatesim`` (24 items)
     - every bench run passes from three random starts and from all ones (sign-off)
     - 12 runs on each of the synthesized and the final netlist
     - 10, 121702b
     - pass

6 Function and logic
====================

The function and logic items follow. From release 1.1 every bench run checks the idle properties too. The bench's
models of the clock-gate cell (``sg13g2_slgcp_1``) and of the SRAM stand in for the kit's in the sign-off's runs of
the RTL and of the netlists, and they report a gated clock edge or an active memory pin during a reset or during an
idle window of 512 cycles that closes each run. ``make idle-check`` still runs the RTL through idle gaps, traffic,
memory BIST and resets with probes inside the decoders as well, so it also fails an evaluator load out of its place
in a decoder's solve. It rejected its three mutant cases in the same run, each at its own unit.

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
     - 10, 121702b
     - pass
   * - Latency
     - sign-off ``bench``, every frame
     - <= 320 cycles outside the cases that spec. 2 lists, and never over 1,319
     - 317 for every paired frame of the 12 runs (601 frames), at most 320 for the other frames outside a held
       phase. The 61 frames released in a held phase leave by 619 cycles in ``+test=failover`` and by 1,319 in
       ``+test=skew`` (copy alone at the slot limit) and ``+test=tags`` (M4 trace)
     - 10, 121702b
     - pass
   * - Resets in traffic
     - sign-off ``bench``, run ``+test=skew``
     - every frame after a ``rst_n`` at skews of 1,000 cycles either way, 763, 762 and 0 within 319 cycles (spec. 2)
     - 7 resets (1,000 cycles twice either way, 763, 762 and 0), the latest frame after each at 317 cycles from
       its later start beat. After the second reset at each 1,000-cycle skew, the first two frames leave with the
       earlier branch's copy, 317 cycles after its start beat (interface specification, section 4.2)
     - 10, 121702b
     - pass
   * - Start-up after a restart
     - sign-off ``bench``, runs ``+test=skew`` and ``+test=tap``
     - a branch that has started no frame since a restart is absent, so the other branch's frames leave at 317
       cycles, and at a skew S from the restart the first 2 + floor((S - 1) / 255) frames leave with one copy
       (interface specification, section 4.2, finding D1)
     - 24 cases after ``rst_n``, BIST and the return after both branches were down, with B silent, returning at
       0, 255, 763 and 1,000 cycles either way, or sending from the start at those skews. Each gave the expected
       number of frames with one copy (0 to 5) and no frame over 320 cycles
     - 10, 121702b
     - pass
   * - Model counterexamples
     - sign-off ``bench``, runs named in spec. 11.4
     - M1 to M5 and the review case F2 driven on the RTL, each run passing
     - M1 in ``+test=skew``, M2, M5 and F2 in ``+test=review_cases``, M3 in ``+test=framing``, M4 in
       ``+test=tags``, all passing
     - 10, 121702b
     - pass
   * - Passed-copy rule
     - sign-off ``bench``, run ``+test=tags``
     - a copy passed within 2 cycles of becoming its branch's oldest leaves, and no frame that both branches
       deliver is lost (spec. 11.3)
     - frames 900 to 909 leave at 1,319 cycles, 31 of 31 frames scored
     - 10, 121702b
     - pass
   * - Throughput
     - sign-off ``goals``
     - >= 1,278 Mb/s per lane (limits file)
     - 1,280 Mb/s per lane, 3,840 per branch from the first paired frame at 3 lanes, and 3,826.1 per branch over
       the whole run with the 2 frames that leave with one copy at start-up
     - 10, 121702b
     - pass
   * - Coverage
     - sign-off ``coverage`` (3 items)
     - >= 90% of lines and of branches (sign-off)
     - lines 99.76% (1,635 of 1,639), branches 98.97% (867 of 876)
     - 10, 121702b
     - pass
   * - Mutants
     - sign-off ``mutants`` (2 items)
     - >= 85% of 30 over all modules, >= 70% of 20 in control logic (sign-off)
     - 96.7% (29 of 30), 100% (20 of 20), none set aside by rule. The one survivor (#9), an evaluator strobe
       two steps early in lane 1's branch A decoder, changes no port, cell pin or memory pin. Only the project's
       idle check, which probes inside the decoder, catches it
     - 10, 121702b
     - pass
   * - Idle properties in every bench run
     - sign-off ``bench`` and ``gatesim``, the bench's models of the clock-gate cell and the SRAM
     - no gated clock edge and no active memory pin in a reset or an idle window, every gate and memory probed and
       seen in a reset of its domain
     - in each of the 12 runs 56 gates (55 on ``clk``, 1 on ``pclk``) and 15 memories probed, 512 idle cycles,
       0 failures. The same models run in the 24 gate-level items
     - 10, 121702b
     - pass
   * - Idle behaviour
     - ``make idle-check``
     - no gated clock edge and no SRAM access while idle, no SRAM pin active in reset, each solver's evaluator
       loaded once after its last update
     - 56 gates, 15 memories and 6 solvers probed, 2,048 quiet cycles in 4 windows, 0 failures. It failed its
       three mutant cases, each at its own unit, among them the sign-off's surviving mutant
     - 10, 121702b
     - pass
   * - ECO plan
     - ``make eco`` (plan check), ``make eco-plan-selftest``
     - the patched netlist holds every register of 1.0 and exactly two more, and every register input of the
       aligner and the APB block takes the same next state in the edited 1.0 netlist and the patched one (spec.
       12.2). A plan with the partner term inverted must be rejected
     - 13,691 registers in 1.0 and 13,693 in 1.1 (``u_align.seen[0]`` and ``[1]`` added), 1,368 register inputs
       compared on 2,048 random states, 0 differ. The self-test's plan differed at ``u_align.due_age[0]`` and
       further pins and was rejected
     - 10, 121702b
     - pass
   * - Equivalence of the final netlist with the RTL
     - ``make equivalence-final``
     - proved equal, ``scan_en`` and ``test_mode`` at 0
     - equivalent, the 1.1 final netlist against the patched RTL, scan outputs left out, 15 macros compared at
       their pins
     - 10, 121702b
     - pass
   * - Final netlist against the synthesized one
     - sign-off ``equiv`` (6 items)
     - proved equal with each register's clock, edge, reset and set (sign-off)
     - 103 outputs, 13,693 registers and 2,310 macro inputs proved against the synthesized patched netlist, and
       the clock, edge, reset and set of 13,678 registers
     - 10, 121702b
     - pass
   * - Final netlist against the RTL
     - sign-off ``rtl`` (7 items)
     - proved, and random cycles where the proof is incomplete (sign-off)
     - 13,880 of 14,077 registers proved, 197 of 44,614 points on 64 runs of 20,000 cycles, 0 differences
     - 10, 121702b
     - pass
   * - Netlist structure
     - sign-off ``structure`` (7 items)
     - no latch, loop, constant output, unread input or bad driver unless listed (sign-off)
     - 0 unlisted findings, 25 listed unread inputs
     - 10, 121702b
     - pass
   * - Protocol models
     - ``make model``
     - both models pass (spec. 11)
     - not run in run 10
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
     - 112,499 cells (117,638 synthesized), 13,678 registers, counted in the patched copy's own synthesis. The
       layout keeps the 133,251 placed cells of 1.0
     - 10, 121702b
     - pass
   * - Lanes
     - sign-off ``goals``
     - ``LANES`` 2 to 4 (spec. 1)
     - 3
     - 10, 121702b
     - pass
   * - Cell area
     - sign-off ``placement``
     - none
     - 2.102 mm2 of placed cells without fill, decap and taps, 0.742 mm2 of macros
     - 10, 121702b
     - no limit

8 Density
=========

The density of each layer over the whole die in run 10 follows, as the kit's density deck in the sign-off's ``drc``
check reported it. The deck found no marker.

==========  ========  ==============
Layer       Density   Kit's range
==========  ========  ==============
Activ       39.54%    35% to 55%
GatPoly     17.55%    at least 15%
Metal1      41.88%    35% to 60%
Metal2      38.21%    35% to 60%
Metal3      38.15%    35% to 60%
Metal4      53.45%    35% to 60%
Metal5      40.55%    35% to 60%
TopMetal1   52.95%    25% to 70%
TopMetal2   49.81%    25% to 70%
==========  ========  ==============

9 Scan chains
=============

The chains of run 10 follow, as ``make scan-flush`` traced and shifted them on the 1.1 final netlist.

===============================  ===========  ==========  ============  ==========
Chains                           Clock        Flops each  Shift cycles  Shift run
===============================  ===========  ==========  ============  ==========
0, 1, 3 to 5, 7 to 10, 12, 13    ``clk``      968         968           pass
2, 6, 11                         ``clk``      969         969           pass
14                               ``pclk``     68          68            pass
15                               ``tck``      53          52            pass
===============================  ===========  ==========  ============  ==========

Chain 15 holds the two flops behind ``tdo`` and ``tdo_en``, which take the falling edge of ``tck``, so it shifts
through in one cycle less than its length. Chains 1 and 8 keep their length of 1.0, because release 1.1 moved one
register of no port within each of them to its end. Chain 1 now ends on
``u_lane[2].u_dec_b.u_prescan.term[1][5][0]`` instead of the register of ``tx_tag[0]``, and chain 8 on
``u_lane[1].u_dec_a.u_prescan.term[1][5][0]`` instead of that of ``rxa_tag[15]``.

10 Not run or not counted
=========================

The following items were not run in run 10, or the figures above do not count them.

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
* The bench, BIST, scan shift, four-state, idle and gate-level runs use behavioural models of the SRAM, the bench's
  own model in the sign-off's runs and the kit's in the project's checks. No run makes a macro fail, so a BIST
  fail bit was never seen set.
* The power is the mean of the workload run from reset to the end of its traffic. The mean while frames flow was
  not measured. Its bound, the window's energy over the 10,200 cycles of frames, is 152.9 mW, below 1.25 times the
  window's mean (Tubeworm-RSM static IR drop report, section 3). No dynamic drop was analysed, and current density
  was not judged.
* The extraction rules hold one nominal corner, and the slow and fast corners scale its capacitance by 1.12 and
  0.88. The sign-off extracts without the metal fill, as the hand-off files show, so no timing figure counts the
  coupling of signal wires to the fill.
* The sign-off's mutant figures count one survivor, #9, which changes no port, cell pin or memory pin. The idle
  check fails it, but the sign-off does not run that check.
* The ``rtl`` check rests 197 of 44,614 compare points on random cycles, 173 of the pre-scan's zero-test halves
  and root counts and the 24 discrepancy bits of the merged decoders' key equation. The three netlist comparisons
  hold ``scan_en`` and ``test_mode`` at 0 and leave out ``scan_out``, which the scan shift run covers.
* Three crossing schemes are listed with a reason and not verified (``test_mode``, the held counters and
  ``trst_n``), and the ``shift`` mode was not searched for crossings.
* No test patterns were generated, so there is no stuck-at coverage. The two ``seen`` registers are on no scan
  chain.
* The protocol models were not run in run 10, and the specification's table holds their last results. Neither
  model checks the passed-copy rule, which only the bench runs check.
* The clock gates were not compared with the specification's list, and no check reads that no chain ends on a
  synchronizer's first stage, which the scan stitching keeps.
* The sign-off's ``rebuilt`` check lists no hand-off view. The models are compared with flat timing by the
  project's model check alone, which covers the slow and fast models and not the typical one, and the port timing
  covers the same two corners.
* The spare reach is judged to the nearest cell of a group. Measured from the centre of a group's cells, the
  furthest core point lies 251.8 um away.
* The per-port slack of section 2, the comparison of the hand-off parasitics and the layout check of the 1.0 layout
  with ``LAYOUT_RELEASE=1.0`` were run or read after the run and are not checks of the sign-off.
* The floorplan check was not run on the 1.0 layout of run 10. Its pass rests on run 07's identical placement.
* The sign-off's ``rebuilt``, ``levels``, ``faults`` and ``record`` checks had nothing to judge. Run 10 wrote the
  record of the 1.1 configuration (19 figures) into its clone and compared no figure with an earlier one.

11 Changes from release 1.0
===========================

Release 1.1 changes the items below against release 1.0, whose figures are those of run 07 on commit f81b726. The
worst slack of every mode and corner to the digits of section 2, the outline, the placement, the clock tree, the
grid, the LVS counts and the scan chain lengths are those of 1.0, and the figures of run 10 that equal run 07's are
not repeated here.

==============================  ====================================================  ===============  ===============
Item                            Why                                                   1.0 (run 07)     1.1 (run 10)
==============================  ====================================================  ===============  ===============
Frames after a restart with     finding D1, which gives the 1.0 figure. A branch      1,319 cycles     317 cycles
one branch silent               that has started no frame since a restart is now
                                absent
Frames outside a held phase,    the first frames after a restart at a skew leave      319 cycles       320 cycles
worst latency                   with one copy, as the interface specification tables
Frames in a held phase          17 frames after the reset at 763 cycles in            67               61
                                ``+test=skew`` are no longer held, and the new cases
                                with a silent but present branch hold 11
``ID`` register                 tells the releases apart                              0x54570100       0x54570101
Registers (synthesis)           the two ``seen`` registers, on spare flops            13,676           13,678
Scan chains ending on a port    chains 1 and 8 moved off ``tx_tag[0]`` and            2                0
register                        ``rxa_tag[15]``
Merged port, latest clock to    ``tx_tag[0]`` no longer drives chain 1's scan-out     2.747 to         2.747 to
output at slow (ns)             buffer                                                3.405            2.988
Worst ``tx_*`` setup slack      as above                                              +2.209           +2.625
Worst ``scan_out`` hold slack   as above                                              +0.377           +0.430
Spare cells used                the change is connected on spare cells                0 of 1,260       17 of 1,260
Nets rerouted                   the change's wiring                                   none             55
Signal nets                     17 nets added by the change                           132,628          132,645
Control mutants caught          the bench's cell and memory models check the idle     18 of 20         20 of 20
                                properties in every run
Mutants set aside by rule       none set aside with the bench's own memory model      12               0
Coverage, lines and branches    the new logic and bench cases                         99.76%, 98.86%   99.76%, 98.97%
Workload run                    600 cycles of drain and 512 idle cycles for the idle  12,423 cycles    13,535 cycles
                                checks, which the power window leaves out
Energy of the power window      less energy in the sequential cells and the logic     9,819 nJ         9,750 nJ
Workload power                  follows the energy over the same window               126.46 mW        125.58 mW
Static drop, ``VDD``            follows the power                                     9.05 mV          8.97 mV
Static drop, ``VSS``            follows the power                                     8.19 mV          8.14 mV
==============================  ====================================================  ===============  ===============

The power window of 1.1 ends where the workload run of 1.0 ended, so both releases are measured over the same
12,423 cycles. The energy over them fell by 69 nJ (0.7%), and the power and the drop by less than 1%.

