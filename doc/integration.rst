==============================
Tubeworm-RSM integration notes
==============================

These are the integration notes of release 1.1 (commit 121702b), the three-lane block ``tubeworm``, and release
2.0's notes follow at its closure.

1 Design
========

Tubeworm-RSM is handed to the chip as one hard block, ``tubeworm``, in IHP SG13G2. It is built flat with three
lanes (``LANES`` = 3), 15 single-port SRAM macros and one supply pair (``VDD`` and ``VSS`` at 1.2 V), and runs its
core clock at 160 MHz. The ports and their behaviour are specified in the Tubeworm-RSM interface specification, and
the floorplan and budgets in the Tubeworm-RSM specification and floorplan. This document gives what the chip needs
to place, supply, route, time and test the block.

These notes describe release 1.1. It is the layout of release 1.0 with a metal-only change on 17 of its spare
cells, which adds the start-up rule of section 9.2 and moves the ends of scan chains 1 and 8 off the port registers
(Tubeworm-RSM specification and floorplan, section 12). The outline, the pins, the cells and their places, the
clock trees and the supply grid are those of 1.0, so a chip that has placed and supplied 1.0 takes 1.1 without
change there. Software tells the two releases apart by the APB register ``ID`` (offset 0x000), which reads
0x54570100 on 1.0 and 0x54570101 on 1.1. The TAP's IDCODE is 0x15457001 on both. Section 15 lists the changes from
1.0.

Every figure in this document comes from run 10 unless it names release 1.0 and run 07. In run 10, ``make
eco-signoff SIGNOFF_FLAGS=--record`` was run on a fresh clone of commit 121702b with an empty build folder. The
make call rebuilt the 1.0 layout, whose final DEF came out identical to that of run 07, made the change on it,
wrote the views and reports of section 2 and signed off 1.1 with SIGNOFF PASS (30 checks passed). The views, the
supply currents and the drop therefore all come from the same layout. Run 11, the release pass (``signoff run
signoff/tubeworm_eco1.toml --release``) on the build of run 10, is recorded in ``runs/``.

2 Hand-off views
================

2.1 Views
---------

``make eco-views`` writes the views of release 1.1 below into ``build/eco1/handoff/`` (``make eco-views
BUILD=FOLDER`` for another build folder). It builds the 1.0 layout and the change on it first if these are missing
or out of date, and then runs the hand-off rules of 1.0 in the patched copy of the sources with ``build/eco1`` as
their build folder, so every view is made as for 1.0 but from the 1.1 layout in ``build/eco1/final/``. A view is
written again only when the content of its inputs changes. The same call writes the port timing of section 7.2 and
the model check of section 2.5 into ``build/eco1/reports/``. ``make handoff`` still writes the views of 1.0 into
``build/handoff/``.

=====================================  ===========================================  ===================================
File                                   Content                                      Made by
=====================================  ===========================================  ===================================
``tubeworm.gds``                       filled layout, SRAMs and standard cells      ``make gds`` on the 1.1 DEF, copied
                                       merged
``tubeworm.lef``                       abstract: outline, signal pins with antenna  the router, from the final database
                                       data, supply pins, obstructions by layer
``tubeworm_slow.spef``,                parasitics of the final layout at each       OpenROAD, from the final DEF, as
``tubeworm_typ.spef``,                 corner, without metal fill                   sign-off extracts (section 2.2)
``tubeworm_fast.spef``
``tubeworm_slow.lib``,                 timing model of the block at each corner     the router's model writer, one
``tubeworm_typ.lib``,                                                               session per corner (section 2.3)
``tubeworm_fast.lib``
``tubeworm.v``                         final netlist with scan chains, clock        the change's final stage, copied
                                       trees, spare cells, decap and filler cells
``tubeworm.sdc``                       functional constraints of the block          the router, from the functional
                                                                                    mode read on the final layout
=====================================  ===========================================  ===================================

2.2 Parasitics
--------------

The parasitics are extracted once, in OpenROAD on one thread, from the final DEF with the kit's nominal extraction
rules, which hold one corner. Sign-off extracts without the metal fill, so the extraction session removes the fill
shapes first and the files hold no coupling to fill. The session also sets the resistance of every cut as sign-off
sets it, from the technology LEF (22 ohm a contact, 20 ohm on Via1 to Via4, 4.0 ohm on TopVia1 and 2.2 ohm on
TopVia2). The three files differ only in their ``*C_UNIT`` line, which scales every capacitance by the kit's
sign-off RC corner. Resistance is not scaled. In run 10 each of the three files equalled the sign-off's own
extraction of its corner except for the date line, compared byte by byte after the run.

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
clock to output.
The model's constraints are the three clocks and the clock-domain exceptions. They set no driving cell, port delay,
load or derate, because the chip applies its own, and they leave ``test_mode`` and ``scan_en`` free, so each model
holds the arcs of both modes. The model writer leaves out exceptions that use ``-through`` or ``-to``, which can
only make a model tighter. Every model carries the insertion delay of each clock as its clock tree path, so the
chip's tree builder sees the figures of section 6.

2.4 Functional constraints
--------------------------

``tubeworm.sdc`` is the functional mode (``test_mode`` and ``scan_en`` at 0) as read on the final layout, with
propagated clocks, the uncertainties and port budgets of section 7, the drivers and loads of the budgets and 5% OCV.
Its port delays name one register clock pin near the mean clock arrival (``-reference_pin``), so it needs no
project script. Its driving cells name the slow corner's cell library.

2.5 Model check
---------------

``make model-check`` compares the slow and fast models with flat timing of the final layout. The flat timing reads
the corner's SPEF and the models' constraints, with 0.1 ns slew on every input, 20 fF on ``tx_*``, 10 fF on every
other output and no derates. It gives setup and hold at every input and the earliest and latest clock to output at
every output, per clock edge, and the model's tables are read at the same slew and load. A figure passes within
20 ps, which is 0.3% of the ``clk`` period and well inside the least port margin. A port that is missing on either
side, a direction that differs or a table that cannot be read fails the check. Its self-test rejects an altered
model and a broken table.

The check gave the following results in run 10 (``build/eco1/reports/model_check_slow.txt`` and ``_fast.txt``).

======  =================  ========  ====================================
Corner  Figures compared   Failures  Largest difference (model less flat)
======  =================  ========  ====================================
slow    502                0         -11.9 ps, ``scan_in[9]`` setup
fast    502                0         -10.6 ps, ``scan_in[9]`` setup
======  =================  ========  ====================================

The largest difference in each port group follows (model less flat).

=================  =====================================  =====================================
Port group         slow                                   fast
=================  =====================================  =====================================
receive            -0.1 ps, ``rxa_tag[0]`` hold           -0.1 ps, ``rxb_data[20]`` hold
merged             -2.0 ps, ``tx_data[6]`` earliest       0.9 ps, ``tx_data[10]`` latest
APB inputs         3.7 ps, ``penable`` setup              2.7 ps, ``penable`` setup
APB outputs        1.4 ps, ``prdata[6]`` latest           0.7 ps, ``prdata[3]`` latest
TAP                -0.9 ps, ``tdo_en`` earliest           0.7 ps, ``tdo`` latest
scan inputs        -11.9 ps, ``scan_in[9]`` setup         -10.6 ps, ``scan_in[9]`` setup
scan outputs       4.5 ps, ``scan_out[11]`` latest        0.8 ps, ``scan_out[5]`` latest
resets             -0.1 ps, ``rst_n`` setup               -0.2 ps, ``rst_n`` setup
test controls      -3.8 ps, ``scan_en`` setup             -3.5 ps, ``scan_en`` setup
=================  =====================================  =====================================

3 Outline and pins
==================

3.1 Outline
-----------

The block is placed in R0 with its origin at the lower left corner of the die. The outline was frozen at RTL freeze
(Tubeworm-RSM specification and floorplan, section 4.1) and the core is centred in the die. The outline of the
final layout follows.

=================  ===============================================================
Figure             Value
=================  ===============================================================
Die                2,530.56 x 1,602.72 um
Core               2,490.24 x 1,557.36 um from (20.16, 22.68) um, 1.599:1
Macros             15 SRAMs (``RM_IHPSG13_1P_256x32_c2_bm_bist``), five per lane band
=================  ===============================================================

3.2 Pins
--------

Signal pins are 0.2 um wide and reach 0.72 um in from the die edge, on Metal3 on the west and east edges and on
Metal2 on the south edge. The north edge carries only the supply pins of section 4. The abstract holds 276 signal
pins (157 inputs and 119 outputs), the same ports and directions as the netlist.

The flow placed the pins in the 1.0 layout, each group inside a fixed region of its edge, and release 1.1 keeps
them, as the sign-off's frozen check confirmed in run 10 (no pin and no pin order changed). The receive ports take
the west edge with branch A above branch B and ``clk`` and ``rst_n`` at the middle, each lane's merged bytes lie
beside its band on the east edge with the frame signals below them, and the APB, TAP and test ports take the west,
middle and east thirds of the south edge. The positions below are the range over each group (y from the south
edge, x from the west edge), and the abstract gives every pin's own position.

======  ==========================================================  =====  ============================
Edge    Ports                                                       Pins   Position (um)
======  ==========================================================  =====  ============================
west    ``rxa_data[7:0]`` (lane 0)                                  8      y 1,471.68 to 1,492.68
west    ``rxa_data[15:8]`` (lane 1)                                 8      y 936.18 to 959.28
west    ``rxa_valid``, ``rxa_start``, ``rxa_tag``                   18     y 858.48 to 894.18
west    ``rxa_data[23:16]`` (lane 2)                                8      y 841.68 to 856.38
west    ``clk``                                                     1      y 774.48
west    ``rst_n``                                                   1      y 772.38
west    ``rxb_data[7:0]`` (lane 0)                                  8      y 732.48 to 759.78
west    ``rxb_data[15:8]`` (lane 1)                                 8      y 728.28 to 757.68
west    ``rxb_valid``, ``rxb_start``, ``rxb_tag``                   18     y 352.38 to 646.38
west    ``rxb_data[23:16]`` (lane 2)                                8      y 621.18 to 635.88
east    ``tx_data[7:0]`` (lane 0)                                   8      y 1,391.88 to 1,408.68
east    ``tx_status[7:0]`` (lane 0)                                 8      y 1,097.88 to 1,112.58
east    ``tx_data[15:8]`` (lane 1)                                  8      y 894.18 to 908.88
east    ``tx_status[15:8]`` (lane 1)                                8      y 612.78 to 635.88
east    ``tx_data[23:16]`` (lane 2)                                 8      y 398.58 to 442.68
east    ``tx_status[23:16]`` (lane 2)                               8      y 314.58 to 438.48
east    ``tx_valid``, ``tx_start``, ``tx_end``, ``tx_tag``          19     y 148.68 to 186.48
south   APB (``pclk``, ``presetn``, ``psel``, ``penable``,          83     x 21.12 to 841.92
        ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
        ``pready``, ``pslverr``)
south   ``prdata``, among the APB pins                              32     x 738.72 to 841.92
south   ``pclk``                                                    1      x 750.72
south   ``presetn``                                                 1      x 733.92
south   ``tck``, ``tdi``, ``trst_n``, ``tms``, ``tdo``, ``tdo_en``  6      x 940.32 to 971.52
        (west to east)
south   ``scan_out``, ``test_mode``                                 17     x 1,689.12 to 1,893.12
south   ``test_mode``                                               1      x 1,689.12
south   ``scan_in[0]``, ``scan_in[1]``, ``scan_in[15:10]``          8      x 1,691.52 to 1,708.32
south   ``scan_en``                                                 1      x 1,821.12
south   ``scan_in[9:2]``                                            8      x 2,478.72 to 2,509.92
======  ==========================================================  =====  ============================

3.3 Layout check
----------------

The project's layout check (``make check-layout``, run on 1.1 with ``LAYOUT_RELEASE=1.1``) measured the following
on the final layout in run 10.

==================  =====================================================  ============================
Check               Measured                                               Limit
==================  =====================================================  ============================
Outline             core 1.599:1                                           1.5:1 to 1.7:1
Pin edges           276 signal pins, 0 on a wrong edge                     section 3.2
Port registers      farthest cell 90.4 um from its pin (``rxa_data[0]``)   100 um
Scan chain ends     16 chains traced, none ends on a receive or merged     no port register
                    port register
Supply pins         6 of 6 a rail, on TopMetal2 at the north edge          6 a rail
Signal layers       Metal1 to Metal5                                       Metal1 to Metal5
TopMetal2 spacing   least gap 40.00 um, 0 pairs under 5 um                 5 um
==================  =====================================================  ============================

4 Supply
========

The block is fed only through six TopMetal2 pins per rail on the north edge. Each pin is 10 um wide, reaches 12 um
in from the edge and sits on the north end of a TopMetal1 strap of its rail. The chip's grid must connect all twelve
pins, because the block's drop is computed with every pin as a feed, and a rail with an open pin has a higher drop
than section 11 allows.

The current through each pin follows, at the workload's power in the sign-off of run 10. It is the sum of the
currents in the resistors that leave the pin's shape in the sign-off's static analysis, which feeds each rail from
its six pins as ideal sources.

===  ================  ==============  ================  ==============
Pin  ``VDD`` x (um)    ``VDD`` (mA)    ``VSS`` x (um)    ``VSS`` (mA)
===  ================  ==============  ================  ==============
1    238.16            17.93           271.16            17.98
2    634.16            17.71           667.16            17.91
3    1,030.16          16.72           1,063.16          17.02
4    1,492.16          17.47           1,459.16          16.26
5    1,888.16          17.21           1,855.16          17.70
6    2,284.16          17.58           2,251.16          17.75
all                    104.63                            104.63
===  ================  ==============  ================  ==============

The conditions of these currents follow, with the currents at 1.25 times the workload's power, where the drop
limit is set.

===============================  ============================================================================
Figure                           Sign-off of run 10
===============================  ============================================================================
Workload                         bench run ``+test=workload`` in ``func``, ``clk`` at 160 MHz, power at
                                 typ_1p20V_25C with the parasitics of the final layout
Power                            125.58 mW, from reset to 77,641 ns
Current per rail                 104.63 mA
Current per rail at 1.25 times   130.78 mA
Largest pin at 1.25 times        22.48 mA (``VSS`` at x 271.16)
===============================  ============================================================================

The workload's power is taken up to the end of its traffic, ahead of the idle window that every 1.1 run ends in,
so it covers the same 12,423 ``clk`` cycles as the whole workload run of 1.0. Release 1.0 drew 105.36 mA a rail
at 126.46 mW (run 07), so a chip grid sized for 1.0 needs no change.

Inside the block the grid runs on Metal1 rails, Metal5 straps, TopMetal1 and TopMetal2 (Tubeworm-RSM static IR
drop report, section 2), and the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to ``VDD`` and ``VSS``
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

The block has three clocks, each from its own port and asynchronous to the others. In ``shift`` every clock runs
at 20 MHz.

=========  ==========  ============  =============================================================
Clock      ``func``    ``shift``     Domain
=========  ==========  ============  =============================================================
``clk``    160 MHz     20 MHz        receive and merged ports, lanes, selector, BIST engines
``pclk``   50 MHz      20 MHz        APB3 register file
``tck``    20 MHz      20 MHz        TAP (``tdo`` and ``tdo_en`` change on the falling edge)
=========  ==========  ============  =============================================================

The insertion delay from each clock port to the clock pins of its tree follows, at each corner of the models, from
``build/eco1/reports/handoff_latency_*.txt`` of run 10. It is timed with the models' constraints and the corner's
SPEF, without a driver at the clock port and without OCV. The least and the most are taken over every clock pin of
the tree, the SRAMs' included. The mean is the mean rising-edge arrival at the registers with the macros and clock
gates left out, which the port budgets count from.

=========  ======  ===========  ===========  ============
Clock      Corner  Least (ns)   Most (ns)    Mean (ns)
=========  ======  ===========  ===========  ============
``clk``    slow    1.44         1.98         1.825
``clk``    typ     0.93         1.29         1.176
``clk``    fast    0.63         0.89         0.806
``pclk``   slow    0.41         0.45         0.421
``pclk``   typ     0.26         0.29         0.271
``pclk``   fast    0.18         0.20         0.185
``tck``    slow    0.78         0.81         0.795
``tck``    typ     0.50         0.53         0.516
``tck``    fast    0.34         0.37         0.357
=========  ======  ===========  ===========  ============

The least ``clk`` delay is at an SRAM clock pin, which the tree clocks ahead of the macro's read registers. The port
budgets of section 7 count from the mean arrival, so the chip's tree must reach the block's ``clk`` pin about one
mean insertion delay earlier than the registers of the demodulators and the framer. The same holds for ``pclk`` and
``tck`` against the APB master and the test controller.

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

``make port-timing`` times the receive and merged pins of the final layout at slow and fast in the functional mode,
with the corner's SPEF, propagated clocks and the drivers, loads and 5% OCV of the budgets, but without port delays
and clock uncertainty. Setup is how long before the clock edge the data must be at the pin and hold how long after
it the data must stay, and clock to output is the time from the edge to the data at the pin. Each figure is counted
from the rising edge at the ``clk`` port and from the mean ``clk`` arrival at the registers in the same conditions,
which includes the port driver and lies midway between the early and late arrivals. A negative setup or hold is a
requirement that is met that long on the other side of the edge.

The figures of run 10 follow (``build/eco1/reports/port_timing_slow.txt`` and ``_fast.txt``), in ns, as the range
over the pins of each group.

===================================  ==================  ==================  ==================  ==================
Group and figure                     slow, from ``clk``  slow, from mean     fast, from ``clk``  fast, from mean
===================================  ==================  ==================  ==================  ==================
``rxa_*`` setup                      -0.8959 to -0.7259  1.0462 to 1.2163    -0.3829 to -0.3401  0.4579 to 0.5007
``rxa_*`` hold                       1.1561 to 1.3017    -0.7860 to -0.6404  0.5250 to 0.5570    -0.3158 to -0.2838
``rxb_*`` setup                      -0.9167 to -0.8625  1.0254 to 1.0796    -0.4094 to -0.3774  0.4314 to 0.4634
``rxb_*`` hold                       1.2678 to 1.3255    -0.6744 to -0.6166  0.5463 to 0.5822    -0.2944 to -0.2586
``tx_*`` clock to output, earliest   2.4362 to 2.6201    0.4941 to 0.6779    1.0295 to 1.0922    0.1887 to 0.2514
``tx_*`` clock to output, latest     2.7467 to 2.9881    0.8046 to 1.0460    1.1739 to 1.2568    0.3331 to 0.4160
Mean ``clk`` arrival                 1.9421                                  0.8408
===================================  ==================  ==================  ==================  ==================

The merged port's latest clock to output at slow spreads over 0.24 ns, from ``tx_status[18]`` (2.7467 ns) to
``tx_data[5]`` (2.9881 ns), with ``tx_tag[0]`` at 2.9790 ns. In release 1.0 (run 07) it spread over 0.66 ns up to
3.4050 ns at ``tx_tag[0]``, because that register also ended scan chain 1 and drove the scan-out buffer toward the
south edge. Scan chain 1 now ends on a register of no port behind a spare buffer. The receive figures are those of
1.0 within 0.2 ps.

7.3 Pin capacitance
-------------------

The models give the following input capacitance, the largest of each group.

===========================================================  ===========  ===========
Inputs                                                       slow (fF)    fast (fF)
===========================================================  ===========  ===========
``clk``                                                      51.9         44.0
``pclk``                                                     49.4         44.3
``tck``                                                      32.4         32.0
``rxa_*``, ``rxb_*``                                         9.7          8.2
APB inputs (``paddr[7]``)                                    22.6         24.2
``rst_n``, ``presetn``, ``trst_n``                           11.3         12.1
``test_mode``                                                5.6          5.4
``scan_en``, ``scan_in``, ``tms``, ``tdi`` (``scan_in[9]``)  141.9        112.5
===========================================================  ===========  ===========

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

The constraints of each mode hold both controls by case analysis, and the controls change only with the clocks
stopped. No other setting of the two controls is constrained or timed.

9 Resets
========

9.1 Reset lengths
-----------------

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

9.2 Traffic after a restart
---------------------------

A ``rst_n``, the end of a BIST run and the return of traffic after both branches were lost or disabled are
restarts (Tubeworm-RSM interface specification, section 4.2). After a restart, release 1.1 counts a branch as
present only once it has started a frame. While one branch stays silent, the other branch's frames therefore leave
317 cycles after their start beats. Release 1.0 held them until the slot limit, 1,319 cycles after their start
beats, and kept that phase until an idle gap (review finding D1).

When both branches send back to back from a restart and the later branch's first start beat comes S cycles after
the earlier branch's, the chip sees the following at ``tx_*``.

* For S of 0 or 1 cycle the frames pair from the first, 317 cycles after the later start beat.
* For S of 2 cycles or more the first 2 + floor((S - 1) / 255) frames leave with the earlier branch's copy alone,
  each 317 to 320 cycles after its own start beat as that section tables. The later branch's copies of these
  frames are dropped as late and count in A_LATE or B_LATE.
* The frames that follow pair at the later branch's start beats. The output timeline moves later by S, which
  leaves one gap of S cycles between frames, and no frame is lost.

A branch that returns after a silence behind the running branch gives the same count and the same gap, with S
taken between the two branches' start beats of the same tag, and one that returns at or ahead of the running
branch pairs at once.

The bench runs of run 10 show the rule at the ports. ``+test=skew`` restarts with ``rst_n`` while B stays
silent, returns at skews of 0, 255, 763 and 1,000 cycles either way or sends from the start at those skews, and
once when A is enabled again after both branches were down. ``+test=tap`` does the same after BIST runs with B
silent or returning. Each of the 24 cases gave the expected number of frames with one copy and no frame over
320 cycles. In ``+test=workload``, whose branches start 37 cycles apart, the first 2 of 40 frames left with one
copy, so the coded rate of the whole run is 3,826.1 Mb/s per branch against 3,840 Mb/s from the first paired
frame on.

10 Scan chains
==============

10.1 Chains
-----------

Every scan flip-flop of the design is on one of 16 chains, and each chain stays in one clock domain. The spare
flops of section 13 are on no chain, and this includes the two ``seen`` registers of the aligner that release 1.1
builds from spare flops. They reset with the core reset, and no scan load or unload reaches them. Chain i runs from
``scan_in[i]`` to ``scan_out[i]`` and shifts on the rising edge of its clock. Chain 15 ends on the two flops behind
``tdo_en`` and ``tdo``, which take the falling edge of ``tck``, so a bit crosses it in one cycle less than its
length and ``scan_out[15]`` changes on the falling edge. The chains of the final netlist of run 10 follow.

==========================================  ========  ===========  ============  =========
Chains                                      Clock     Flops each   Shift cycles  Inverting
==========================================  ========  ===========  ============  =========
0, 1, 3, 4, 5, 7, 8, 9, 10, 12, 13          ``clk``   968          968           no
2, 6, 11                                    ``clk``   969          969           no
14                                          ``pclk``  68           68            no
15                                          ``tck``   53           52            no
all                                                   13,676
==========================================  ========  ===========  ============  =========

No chain ends on a receive or merged port register. In release 1.0 chain 1 ended on the register of ``tx_tag[0]``
and chain 8 on that of ``rxa_tag[15]``. In 1.1 the nearest register of each chain that belongs to no port was moved
within the chain to its end, behind a spare buffer, so both chains keep their length of 968 flops. Chain 1 now
ends on ``u_lane[2].u_dec_b.u_prescan.term[1][5][0]`` and chain 8 on ``u_lane[1].u_dec_a.u_prescan.term[1][5][0]``,
and the order of bits within the two chains differs from 1.0 (Tubeworm-RSM specification and floorplan, section
12.2).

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
4. A full load takes the chain's shift cycles from the table above. The first bit shifted in ends in the flop
   nearest ``scan_out[i]``, and the bits unloaded during a load are the chain's previous contents, the last
   flop's first.
5. Stop the clocks before ``scan_en`` or ``test_mode`` changes.

10.3 Scan flush check
---------------------

``make scan-flush`` writes the netlist of the final database, traces every chain from its ``scan_in`` through the
scan inputs of its flops to its ``scan_out`` with the clock of each flop, and fails on a broken chain, a chain that
mixes clocks or a flop on no chain. It then shifts 64 random bits through every chain in the simulator, without
cell delays, with ``clk`` at 20 MHz, ``pclk`` at 10 MHz and ``tck`` at 5 MHz, so that a chain that strays into
another domain shifts at the wrong rate and fails. Its self-test ties ``scan_in[3]`` low and must see both the
trace and the shift fail at chain 3. The results of run 10 follow, with the flow's own timing of ``shift`` on the
final layout beside them.

======================================  =====================================================
Check                                   Result
======================================  =====================================================
Trace                                   13,676 scan flops, all on the 16 chains
Shift                                   16 chains passed, 0 failed, 64 bits each
Self-test                               chain 3 failed the trace and the shift, as required
Shift timing at 20 MHz (flow)           setup +13.016 ns (slow), hold +0.049 ns (fast)
======================================  =====================================================

11 IR drop
==========

The specification allows a static drop of 2% per rail at 1.25 times the peak workload's power, which is 1.6%
(19.2 mV) at the workload's own power (Tubeworm-RSM specification and floorplan, section 5). The limit covers the
whole path from the chip's supply to the cells. The block's own drop is measured from its pins, which the analysis
feeds as ideal sources, so the chip's grid up to the pins may take what the block leaves of the limit.

The share of each rail follows, from the sign-off of run 10 at the power and currents of section 4. The
figures at 1.25 times the power are scaled linearly, as static drop is.

=========================================  ===========================  ===========================
Figure                                     ``VDD``                      ``VSS``
=========================================  ===========================  ===========================
Limit at the workload's power              19.2 mV (1.6%)               19.2 mV (1.6%)
Block, worst from its pins                 8.97 mV (0.748%)             8.14 mV (0.678%)
Block, worst point (x, y in um)            (2,316.46, 397.32)           (958.80, 75.21)
Block's share of the limit                 46.7%                        42.4%
Left for the chip up to the pins           10.23 mV (0.852%)            11.06 mV (0.922%)
Limit at 1.25 times the power              24.0 mV (2%)                 24.0 mV (2%)
Block at 1.25 times the power              11.22 mV                     10.17 mV
Left for the chip at 1.25 times            12.78 mV                     13.83 mV
Chip's grid to all six pins, at most       97.7 mohm                    105.7 mohm
=========================================  ===========================  ===========================

The last row is the drop left for the chip divided by the rail's current, for a chip grid that feeds the six pins
of a rail evenly. Both grids must be sized against the same limit before either is frozen. The worst points are
those of 1.0. Release 1.0 (run 07) allowed 96.3 mohm on ``VDD`` and 104.5 mohm on ``VSS``, so a chip grid sized
for 1.0 meets these bounds.

12 Memory BIST
==============

12.1 TAP instructions
---------------------

The memory BIST runs March C- at 160 MHz on all 15 SRAMs, one engine per lane, and is started and read through the
TAP (Tubeworm-RSM interface specification, section 7). The TAP follows IEEE 1149.1 with a 4-bit instruction register
and no boundary register. Capture-IR loads 0001, and registers shift least significant bit first. The instructions
are as follows.

==============  ======  ===========  ===================================================================
Instruction     Code    Data bits    Data register
==============  ======  ===========  ===================================================================
IDCODE          0001    32           0x15457001, selected after reset
BYPASS          1111    1            also selected by every unused code
MBIST_CTRL      0010    1            Update-DR with 1 starts a run, ignored while a run is busy
MBIST_STATUS    0011    17           busy, done and one pass bit per macro
==============  ======  ===========  ===================================================================

12.2 MBIST_STATUS
-----------------

MBIST_STATUS has the fields below. The pass bits read 0 until ``done`` is set, and the result holds until the next
start or a ``clk`` reset.

======  ========  ============================================================
Bits    Field     Meaning
======  ========  ============================================================
0       busy      a run is in progress
1       done      the last run has finished
16:2    pass      bit 2 + 5 x lane + m is 1 when macro m of that lane passed
======  ========  ============================================================

The pass bits map to the macros as follows, each macro being ``u_lane[k].UNIT.u_ram.u_macro`` of lane k.

===  =============  ==============  =======  =======  =======
m    Macro          ``UNIT``        Lane 0   Lane 1   Lane 2
===  =============  ==============  =======  =======  =======
0    deskew A       ``u_deskew_a``  2        7        12
1    deskew B       ``u_deskew_b``  3        8        13
2    delay line A   ``u_dec_a``     4        9        14
3    merged         ``u_dec_m``     5        10       15
4    delay line B   ``u_dec_b``     6        11       16
===  =============  ==============  =======  =======  =======

12.3 Running the BIST
---------------------

A run is started and read as follows.

1. Hold the block in ``func`` with ``clk`` running at 160 MHz and ``rst_n`` released. Run ``tck`` at up to
   20 MHz, drive ``tms`` and ``tdi`` for the rising edge and sample ``tdo`` on the rising edge.
2. Reset the TAP with ``trst_n`` low for at least one ``tck`` cycle and ``tms`` at 1 while it rises, or with five
   ``tck`` cycles at ``tms`` 1, then go to Run-Test/Idle.
3. Shift 0010 (MBIST_CTRL) into the instruction register. ``tdo`` shows the captured 0001.
4. Shift one bit of 1 into the data register and pass Update-DR. The run starts, and traffic stops: both branches
   count as disabled, the frames in flight are cut and ``tx_valid`` falls.
5. Shift 0011 (MBIST_STATUS) into the instruction register, then capture and shift its 17 bits until ``done``
   (bit 1) is 1 and ``busy`` (bit 0) is 0. A run drains traffic for 1,024 ``clk`` cycles and then makes 2,560
   March C- accesses to every macro of a lane at once, so it ends about 3,600 ``clk`` cycles (22.5 us) after the
   start reaches ``clk``.
6. Read the pass bits of the same shift. All 15 bits at 1 means every macro passed.

The first frame after the run starts a new sequence. A ``trst_n`` during the start handshake returns it to idle
without a run, and a run in progress continues through ``trst_n``. A ``rst_n`` stops the engines.

13 Spare cells
==============

About 1% of the instances are spare cells for metal changes, in groups placed by the flow before detailed placement
(Tubeworm-RSM specification and floorplan, section 4.4). Every group holds the cells below.

===================  ================  ================================================
Cell                 Cells a group     Connection
===================  ================  ================================================
``sg13g2_dfrbpq_1``  2                 ``CLK`` on the ``clk`` tree, ``D`` and
                                       ``RESET_B`` tied low
``sg13g2_nand2_1``   3                 inputs tied low
``sg13g2_nor2_1``    3                 inputs tied low
``sg13g2_inv_2``     3                 input tied low
``sg13g2_buf_2``     2                 input tied low
``sg13g2_a21oi_1``   2                 inputs tied low
``sg13g2_tielo``     4                 drives at most eight spare inputs
===================  ================  ================================================

Every spare input is tied to a ``sg13g2_tielo`` of its own group and every output is open. A metal change cuts an
input from its tie cell and connects it. The cells are named ``spare_G_CELL_N`` and the tie cells
``spare_G_tie_N`` for group G. All are marked don't-touch except the flops, which the tree builder may drive as
sinks of the ``clk`` tree. The groups lie in one row under each lane's macro strip and one in the south band,
spaced along the rows so that no point of the core lies more than 250 um from a group. The flow derives the spacing
from the largest distance of a core point to the nearest row, and the project's layout check measures the reach on
a 10 um grid over the core, to the nearest cell of each group.

The spare cells of the final layout of run 10 follow. The groups were placed in the 1.0 layout, and release 1.1
keeps them where they are.

=========================================  ==================================================================
Figure                                     Value
=========================================  ==================================================================
Groups                                     84, in 4 rows of 21
Spacing along a row (flow)                 118.6 um
Rows (lowest cell row of a group, y um)    75.60 to 79.38 (south band), 412.02 to 419.58 (lane 2),
                                           899.64 to 903.42 (lane 1), 1,379.70 to 1,387.26 (lane 0)
Group size after placement                 1 to 5 cell rows, up to 72.5 um wide
Cells                                      1,596 (1,260 spare cells and 336 tie cells)
Share of the instances (layout check)      1.20% of 133,266 instances without fill, decap and diodes
Largest distance to a row (flow)           241.9 um
Furthest core point (flow, group centres)  248.6 um
Furthest core point (layout check)         241.1 um from the nearest cell of a group, at (20, 663) um
Furthest core point from a group centre    251.8 um, at (20, 663) um
Used by release 1.1                        17 in groups 6, 7, 20, 26, 27 and 42, at most 171.0 um from the
                                           centre of the pins that each one serves
Free after release 1.1                     1,243: 166 ``sg13g2_dfrbpq_1``, 250 ``sg13g2_nand2_1``,
                                           247 ``sg13g2_nor2_1``, 247 ``sg13g2_inv_2``, 166 ``sg13g2_buf_2``,
                                           167 ``sg13g2_a21oi_1``
=========================================  ==================================================================

The 17 cells that release 1.1 uses are listed by function in the Tubeworm-RSM specification and floorplan, section
12.2, and by name in ``build/eco1/reports/plan.txt``.

14 Open items
=============

The following is open at run 10.

* Run 10 wrote the sign-off record of the 1.1 configuration and so compared none of its figures with one. That
  comparison is left to the release pass of run 11.
* The typ model is not compared with flat timing, and the port timing of section 7.2 covers slow and fast only.
* The parasitics hold no coupling to the metal fill, as sign-off extracts, so chip timing with them leaves that
  coupling out.
* No capture mode is constrained or timed (``test_mode`` 1 with ``scan_en`` 0), and no test patterns have been
  generated, so there is no stuck-at coverage. A pattern generator must treat the two ``seen`` registers of
  section 10.1 as flops that scan neither loads nor reads.
* The abstract leaves the chip no routing over the block (section 5).
* The spare reach is judged to the nearest cell of a group. Measured from the centre of a group's cells, one core
  point lies beyond 250 um (section 13).
* The functional constraints name the slow corner's library for the port drivers at every corner (section 2.4).

15 Changes from release 1.0
===========================

The changes that the chip sees between release 1.0 (commit f81b726, run 07) and release 1.1 (run 10) follow. Both
releases have the same outline, pins, cells, clock trees and supply grid, and the views keep their names.

======================  ==================================================  ==================  ==================
Change                  Why                                                 1.0                 1.1
======================  ==================================================  ==================  ==================
Traffic after a         review finding D1: a silent branch after a          frames at 1,319     frames at 317
restart (section 9.2)   restart held the other branch's frames at the       cycles until an     cycles, and
                        slot limit                                          idle gap            2 + floor((S - 1)
                                                                                                / 255) frames with
                                                                                                one copy at skew S
``ID`` register         tells the releases apart                            0x54570100          0x54570101
Scan chain ends         chains 1 and 8 ended on ``tx_tag[0]`` and           2 chains on port    none
(section 10.1)          ``rxa_tag[15]``                                     registers
Merged port, latest     ``tx_tag[0]`` no longer drives the scan-out         2.7467 to           2.7467 to
clock to output at      buffer of chain 1                                   3.4050 ns           2.9881 ns
slow (section 7.2)
Merged port, earliest   as above                                            2.4362 to           2.4362 to
clock to output at                                                          2.9409 ns           2.6201 ns
slow
Views                   made from the 1.1 layout by ``make eco-views``      ``build/handoff/``  ``build/eco1/
                                                                                                handoff/``
Spare cells             the change is connected on spare cells              1,260 free          1,243 free
Workload power          0.7% less energy over the same 12,423 cycles,       126.46 mW           125.58 mW
(section 4)             which end ahead of the idle window of 1.1
Static drop of the      follows the power                                   9.05 and 8.19 mV    8.97 and 8.14 mV
block, ``VDD`` and
``VSS`` (section 11)
Chip's grid to the      follows the drop and the current                    96.3 and            97.7 and
pins, at most, ``VDD``                                                      104.5 mohm          105.7 mohm
and ``VSS`` (section
11)
======================  ==================================================  ==================  ==================

The receive port timing, the model check's summary, the pin capacitance, the clock insertion delays to 0.01 ns and
the scan chain lengths are those of 1.0.
