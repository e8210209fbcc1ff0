========================================
Tubeworm-RSM specification and floorplan
========================================

1 Design
========

Tubeworm-RSM is the 1+1 hot-standby Reed-Solomon merger of a microwave backhaul modem. It receives the two
demodulated streams of a space-diversity pair (branch A and branch B), aligns their frames by tag, decodes every
RS(255,239) codeword three times per lane (branch A alone, branch B alone, and a merged word with erasures where the
branches disagree), and sends one stream with a constant latency. It is one flat level, ``tubeworm4``, in IHP SG13G2
at 160 MHz, with four lanes.

A frame is 255 beats on consecutive cycles. Byte k of every beat belongs to lane k, so a frame carries one codeword
per lane. The code follows ITU-T G.709 Annex A (field polynomial x^8+x^4+x^3+x^2+1, generator roots alpha^0 to
alpha^15), and the first symbol of a frame is the coefficient of x^254. The number of lanes is the top's parameter
``LANES`` (2 to 4), and every bus width follows it. At 4 lanes each port carries 32 bits a beat, the block holds 20
macros (five per lane), and each branch carries 5,120 Mb/s coded (1,280 Mb/s a lane).

The four-lane block is release 2.0. Releases 1.0 and 1.1 were the three-lane block ``tubeworm`` (15 macros and
3,840 Mb/s a branch), whose lane count trial synthesis set to the value nearest 110,000 cells (section 10), and make
rebuilds each of them from its own commit. The four-lane derivative keeps their clocks, modes, budgets, pins, grid
and latency, and the start-up rule of release 1.1. Its locked sign-off limits hold it to exactly four lanes, at most
300,000 cells, and at least 1,278 Mb/s a lane and 5,112 Mb/s a branch.

The ports, registers and the behaviour seen at them are specified in the interface specification. This document
gives the internal schedule, the floorplan, the clocking and the budgets behind them.

2 Data flow and latency
=======================

Data flows west to east through the receive registers, the deskew buffers, the merge, the three decoders of each
lane and the selector. All three decoders run on every released frame in lock step, so the latency is a constant
317 cycles (``LATENCY``) from the later branch's start beat at the pins to ``tx_start``. The requirement is 320.

The schedule of a paired frame is as follows. Cycle 0 is the later branch's start beat at the pins, and M = 10 is
the cycle of ``frame_start`` at the merge outputs.

===============================================================  ======  =======
Step                                                             Cycles  Ends at
===============================================================  ======  =======
Receive register                                                 1       1
Deskew: pack, write, read, capture, unpack                       8       9
Merge and erasure flags                                          1       10
Symbols 0 to 254 into the syndromes                              255     265
Key equation, 16 iterations of 2 cycles                          32      297
Branch: root pre-scan. Merged: evaluator and first Forney value  16      313
Selection                                                        1       314
Pipeline to the east column and ``tx`` register                  3       317
===============================================================  ======  =======

The decoder result and the aligner's frame record reach the selector at M+303, and corrected symbol j leaves the
decoders at M+304+j. The three spare cycles hold the pre-scan's root count and the release tolerance of 2 cycles
for a frame released without its partner (section 3).

A codeword with more than 16 disagreements is marked failed for the merged decoder before selection, because 16
erasures leave no syndrome to detect an unflagged error. The merged decoder's own failure is known only with its
last symbol, so ``tx_status`` is valid on the ``tx_end`` beat and a failed merged word is sent as corrected, with
the fail bit set.

A frame leaves later than the requirement only when the release phase is held in traffic without gaps, or when a
copy waits alone until the slot limit because, while the skew is measured, the other branch has started a frame
since the restart but neither pairs with it nor passes its tag (one beyond the window, one that falls silent after
that frame, or one whose tags jumped). A branch that has started no frame since the restart holds nothing back, so a
restart with one branch silent is not among these cases. For a frame that leaves with one copy, the latency is
counted from that copy's start beat, or from its partner's place on the measured timeline when it leaves there. No
copy leaves later than 1,002 cycles after its start beat (section 3), so no frame leaves later than 1,319 cycles
after it. The cases are listed below with the latest frame of the bench run that covers each. Frames held by the
phase count in HELD_FRAMES.

====================================  =======================  ================================  ===================
Case                                  Latency (cycles)         Ends                              Bench run, latest
====================================  =======================  ================================  ===================
Later branch's delay shrinks by s     317 + s, or 319 + s      at an idle gap, which moves the   ``+test=failover``,
                                      after a release on the   phase earlier by its length       417 (s = 100)
                                      timeline
Later branch disabled while aligned   317 + skew from the      when the branch is enabled        ``+test=failover``,
                                      earlier branch's start   again, or at an idle gap          619 (skew 300)
                                      beat, or 319 + skew
                                      after a release on the
                                      timeline
Copy alone at the slot limit, the     1,319, and the same for  at an idle gap                    ``+test=skew``,
other branch present                  the frames after it                                        1,319 (skew 1,001,
                                                                                                 and B silent before
                                                                                                 a tag jump or after
                                                                                                 two late copies)
Copy passed after waiting behind      up to 1,319, and the     at an idle gap                    ``+test=tags``,
its own branch's copies               same for the frames                                        1,319 (M4 trace)
                                      after it
====================================  =======================  ================================  ===================

The last case follows a ``rst_n`` with a tag jump in flight (the M4 trace of section 11.4). The later branch still
sends old tags after the reset, and the first of them waits alone until the slot limit. Its next copies leave
behind it, and the first copy at the new tags is passed by the other branch as soon as it becomes its branch's
oldest. It leaves 1,002 cycles after its start beat and holds the frames after it by the same amount until an
idle gap. The other branch's copies reach the slot limit meanwhile and are dropped as late, so these frames leave
with one copy, and that branch can be counted as lost.

Release 1.0 also reached the slot-limit case after every restart with one branch silent from the start, since it
counted an enabled branch as present before that branch had started a frame (finding D1 of the design review).
Release 1.1 releases such a copy at its own start beat. In ``+test=skew`` (after ``rst_n``) and ``+test=tap``
(after BIST) the restart comes with B silent throughout, with B returning at 0, 255, 763 and 1,000 cycles either
way, and, in ``+test=skew``, with B present from the start at those skews and once after both branches were down
(B lost, A disabled and enabled again) with B returning at 255 cycles. Every frame leaves within 320 cycles of
its start beat, and after B's return or at start-up the first frames that both branches deliver leave with one copy
in the number that the interface specification gives (section 4.2), after which every frame pairs. The one-copy
frames leave up to 3 cycles late when a late copy of the other branch is dropped just before them, which uses the
whole margin to the requirement (320 cycles at skews of 255, 510 and 765 cycles).

A ``rst_n`` in traffic without gaps and without a tag jump is not among these cases either. A copy of the later
branch whose partner was cut by the reset is its branch's oldest from its start and is passed by the other branch's
next tag. It leaves at its own start when it is passed within 2 cycles of that start and is dropped as late
otherwise, so the frames after it keep the paired latency. In ``+test=skew`` the reset comes at skews of 1,000
cycles either way and of 763, 762 and 0 cycles, and every frame after it leaves within 319 cycles.

3 Deskew window and slot timing
===============================

Each branch has one deskew macro per lane, organised as 4 slots of 64 words with 4 symbols per word (256 words,
the whole macro). Slots are taken round robin by the frames that a branch has accepted. A frame that is dropped
before its release while it is still the branch's newest frame (late, aborted or past the slot limit) hands its slot
to the next accepted frame. So does a copy cut in the few cycles between its release time and the release taking
effect, which is still read from the slot. The next copy starts after the cut, so its writes come after those reads.
Slots are not indexed by tag, because after a tag jump a new frame could land on a slot
that is still waiting. A copy whose partner has already waited longer than the window is not accepted and is not
written. A copy that is late by its tag is accepted and written, and is dropped two cycles later.

The single-port schedule is fixed relative to each frame. Word i (symbols 4i to 4i+3) is written 4i+6 cycles after
the frame's start beat at the pins, and read 4i+7 cycles after the frame's release. A release of the later branch's
frame is its own start beat, so each of its words is read one cycle after it is written. When a write and a read
meet in one cycle the read goes first and the write waits one cycle in a holding register. A store can come in
the next cycle only as the partial word of a copy cut at its first beat, which is dropped in that cycle, so it is not
written and the waiting word is kept. Reads of two releases never meet. A release reads from 7 to 259 cycles after
it, and the next one comes at least 255 cycles later, unless every copy of the first was cut. Such a release stops
reading when its last copy is cut, before the next release can come, so its reads never hold a write of the next
frame's words.

The following figures set the window. The cycle counts assume frames without gaps.

=============================================  ===========  =============================================
Quantity                                       Cycles       Basis
=============================================  ===========  =============================================
Frame period                                   255          one beat per cycle
Window (skew B minus A, magnitude)             1,000        three frames and 235 cycles
Release tolerance                              2            a frame released alone waits skew + 2
Slot limit (start beat to release)             1,002        window plus release tolerance
Earliest rewrite of a slot                     1,020        four accepted frames of the same branch later
Largest safe slot time                         1,019        pipeline model (section 11)
Margin                                         17           1,019 minus 1,002
=============================================  ===========  =============================================

A copy that is still waiting 1,003 cycles after its start beat is dropped as late, so no copy leaves later than
1,002 cycles after its start. The limit is the
window plus the tolerance because a copy of the earlier branch that waits at the full window for a partner that
never comes is released alone 1,002 cycles after its start (a limit of 1,000 would drop every such frame, see
section 11).

The delay lines hold each symbol from its decoder input (M+j) to its corrected output (M+304+j), so a branch ring
uses 76 words of 4 symbols plus its packing words (about 80) and the merged ring about 106 words of 3 symbols with
their erasure flags. Their write and read offsets are constant, so their single-port schedules repeat with every
frame. A write that meets a read waits one cycle, as in the deskew macro, and the read schedule never reads a word
that is still held.

4 Floorplan
===========

4.1 Outline
-----------

The core is sized for 62% utilization over cells and macros together, at 1.6:1 with the long axis west to east, on
the row grid (rows of 3.78 um, sites of 0.48 um). Each macro is 416.64 x 118.78 um (0.0495 mm2).

The four-lane outline is derived from the high-effort netlist of trial synthesis (run 12, section 10) as the
floorplan takes it, with the synthesis buffers removed and the port buffers added (145,126 cells). The table below
gives the derivation.

============================================  ===================================================
Quantity                                      Value
============================================  ===================================================
Standard-cell area, with port buffers         2,247,047 um2
Macro area, 20 macros                         989,770 um2
Core area at 62%                              3,236,817 / 0.62 = 5.221 mm2
Core at 1.6:1, 478 rows of 6,023 sites        2,891.04 x 1,806.84 um (5.224 mm2, 61.97%, 1.600:1)
Die, margins 20.16 um (x) and 22.68 um (y)    2,931.36 x 1,852.20 um (5.429 mm2, 1.583:1)
Macro strip, 5 macros and 4 gaps of 30 um     2,203.2 um
Both corridors                                687.8 um
West corridor, 44% of both                    302.9 um
East corridor                                 385.0 um
============================================  ===================================================

The die lies within the locked goals of an aspect of 1.55 to 1.65 and an area of 5.15 to 5.65 mm2. The outline is
frozen in the layout settings before the first four-lane layout (run 13). The floorplan stage takes this core and
die as fixed settings and centres the core in the die, so a later change of the netlist does not move the outline.
It stops when the netlist's starting utilization in the frozen core lies more than 2 points from 62%, and the
project's floorplan check holds the placed design to the frozen die and core. Routing problems are solved in the
grid and routing settings, and the outline is never widened to solve a routing or timing problem.

The architecture sketched corridors of about 250 and 320 um. The 1.6:1 outline leaves wider ones at four lanes, and
they share what the strip leaves in the sketch's proportion. They hold no shared unit. Beside each strip the lane's
own logic and the port cells along the west and east edges fill them, and their width gives routing space at the
ends of the strips. The aligner lies in the south band with the other shared units (section 4.2).

Releases 1.0 and 1.1 have the three-lane outline, a core of 2,490.24 x 1,557.36 um derived in the same way from the
three-lane netlist and frozen at their RTL freeze.

4.2 Bands
---------

The core holds one band per lane, lane 0 at the north, and a south band. A lane band's height is its macro strip
with the keep-out plus a share of the logic height in proportion to the lane's cell area. The south band holds the
shared units' cells at 62%, and every band is a whole number of rows: the lanes take the rows that the south band
leaves by largest remainder, so their rounding takes no row from it. Run 13's floorplan gave the bands below, in
die coordinates.

==========  ==========  ==========  ===========  =====
Band        From (um)   To (um)     Height (um)  Rows
==========  ==========  ==========  ===========  =====
Lane 0      1,406.16    1,829.52    423.36       112
Lane 1      982.80      1,406.16    423.36       112
Lane 2      555.66      982.80      427.14       113
Lane 3      128.52      555.66      427.14       113
South       22.68       128.52      105.84       28
==========  ==========  ==========  ===========  =====

The south band is 0.2 um short of the 106 um that the shared units need at 62%, within the one row that the
floorplan stage allows. The three-lane outline of releases 1.0 and 1.1 has lane bands of 472.5 um and a south band
of 139.9 um.

Each lane band carries its five macros in one strip along its north side, orientation R0, pins facing south into
the lane's logic. The strip runs west to east as deskew A, deskew B, delay A, merged, delay B, with gaps of about
30 um. Lane logic fills the whole band width, and each decoder spreads under about two macro footprints around its
delay line. Metal5 runs horizontally, so no signal crosses a strip, and vertical signals use the gaps and the
corridors on Metal2 and Metal4.

Each lane band is a placement region that holds the lane's cells and macros during global placement, so that no
lane's logic spreads into another band and its wires cross a strip through the gaps. The shared units (aligner,
selector, register file, TAP and BIST controller) take the south band, and the receive registers stay at the west
pins and the merged port's registers at the east pins. Without the regions, run 13's first placement scattered the
merged decoders over two bands and forced vertical wires through the gaps, which left 9,124 tracks of global-route
overflow and a 0.42 pF net in the key-equation loop (-4.28 ns). The regions guide global placement only. They are
removed before the repair that follows scan stitching, so that every buffer that repair adds stays beside its net,
and the placer's own buffering is left to that repair, since a buffer that it added would belong to no lane.

Every register that takes an ``rx*`` pin or drives a ``tx_*`` pin lies beside its pin, with the pin's port buffer
between them, so that the chip sees the same short wire at every pin of a port. The flow places these cells in the
rows along the edge before global placement, up to 45 um deep, each pin in the nearest row with room, and keeps
them there to the end. Later repair may resize them but not move them. The limit is 100 um from the pin's centre to
the centre of the register and of every buffer between them, measured along x plus y. Hold repair adds buffers to
the receive and merged paths at the fast corner, so global placement keeps the logic in the first 80 um along the
west and east edges at 30% density. The receive paths take one delay cell each, which the repair placed up to
124 um from the pins while the rows around the port cells were full (run 63). A strip 20 um wide beside the west
port rows, from 20 um below the lowest receive pin of each branch to 20 um above its highest, therefore stays free
of cells from global placement until the hold repair behind the clock tree, and lies outside the corridors' density
limit, since the legalizer keeps to that limit. A receive path's hold cell that the repair places more than 65 um
from its pin is moved into the strip at its pin's row before legalization. The ``tx_valid``, ``tx_start``, ``tx_end`` and
``tx_tag`` registers of the selector are placed at the south end of the east edge beside their pins, although the
rest of the selector lies further west. The project's layout check measures every pin on the final layout.

The read-capture registers of each SRAM are placed in the same way under their data pins, in the first four rows
below the macro's keep-out.

4.3 Pins
--------

The receive ports are on the west edge, branch A above branch B, with ``clk`` and ``rst_n`` near the centre. The
merged port is on the east edge. APB, TAP and scan ports are on the south edge, in that order from the west. The
supply enters through six TopMetal2 pins per rail on the north edge.

4.4 Spare cells and decap
-------------------------

About 1% of the instances are spare cells, in groups. One row of groups lies in each lane band's logic, 40 um below
its strip's keep-out, and one in the south band, 60 um above the core's edge. The spacing along the rows follows
from the largest vertical distance d of any point to its nearest row: with a reach of 250 um, groups may be
2 x sqrt(250^2 - d^2) apart. The flow places them at 95% of that, rounded to a whole number of groups across the
core. Each group is centred on its point, lies in one row and is fixed there, so that legalization cannot move it.

The reach is measured from a group's placed centre, the centre of the bounding box of its cells. The flow and the
project's layout check both measure it at every point of a 10 um grid over the core, and the check fails beyond
250 um. A group holds the cells below. The flops are scan flops, so that a register that an ECO adds can join a
scan chain. Until then every input of a spare cell except the flop's clock is tied low, the scan enable included,
and the layout check holds the ties.

=====================  =====
Cell                   Count
=====================  =====
``sg13g2_sdfrbpq_1``   3
``sg13g2_nand2_1``     4
``sg13g2_nor2_1``      4
``sg13g2_inv_2``       4
``sg13g2_buf_2``       3
``sg13g2_a21oi_1``     3
``sg13g2_tielo``       6
Group                  27
=====================  =====

The placement of release 2.2's layout (run 65) gave the figures below.

==========================================  ==========================================================
Figure                                      Run 65
==========================================  ==========================================================
Rows of groups                              5 (one below each lane's strip, one in the south band)
Groups a row, pitch                         12, 240.9 um apart
Largest distance d to a row                 209.8 um
Spare cells                                 1,620 in 60 groups (0.95% of 170,603 instances)
Farthest core point from a group's centre   238.9 um
==========================================  ==========================================================

Releases 1.0 and 1.1 have groups of 15 cells and their ties, with plain flops (``sg13g2_dfrbpq_1``). Their reach
was measured to the nearest cell of a group, which met 250 um. Measured from group centres, release 1.0's layout
gives 251.8 um, which ``runs/listed_misses`` keeps as release 1.0's listed miss.

Decap is to fill at least half of the row space left after placement, and is placed on the global routes after the
repair there, before detailed routing. The
pre-scan cells are padded by two sites on each side in placement, which leaves gaps of four sites between them, the
width of ``sg13g2_decap_4``. The padding is lifted for decap insertion. With a padding of one site the gaps took no
decap, and decap reached only 49.9% of the free rows.

The corridors beside the macro strips (section 4.2) keep a density limit through placement, which keeps every cell
out of their rows, although those rows count as free row space. The limit is removed on the global routes before
decap is inserted, because decap has no signal pin and the routes are laid by then, so decap fills the corridors'
rows as well. Release 2.3's layout, with the limit in place, filled only 48.47% of the free rows. Release 2.4's
layout (run 79) fills 53.93%.

5 Power grid and IR drop
========================

The grid has Metal1 followpins, horizontal Metal5 straps across the core and over the macros (where they cross the
macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins), vertical TopMetal1 straps and horizontal TopMetal2
straps. The only feeds are the six TopMetal2 pins per rail on the north edge.

The static drop must stay within 2% per rail at 1.25 times the peak workload's power. Drop scales with current, so
the limit at the workload's own power is 1.6%, which is 19.2 mV at 1.2 V. Most of the drop lies along the TopMetal1
straps from the north edge. With the current drawn evenly over the core, the drop at the south edge is about

  V = rho J H^2 / (2 f)

with rho = 0.021 ohm/sq for TopMetal1, J the current per unit core area, H the core height and f the TopMetal1
coverage of one rail. The grid was first sized for 400 mW. At the four-lane outline (J = 0.333 A over 5.224 mm2,
H = 1.807 mm) a coverage of 15% per rail gives 14.6 mV from the straps alone, and the estimate left 4.6 mV for the
vias and the lower layers. J H^2 equals the current divided by the aspect, so the three-lane outline, also 1.6:1,
gives the same figure. Vias 1 to 4 have 20 ohm per cut, so every stack is an array.

Both outlines use the following straps. TopMetal1 straps are 10 um wide on a 66 um pitch per rail, which is 15%
coverage of one rail. TopMetal2 straps are 10 um wide on a 100 um pitch per rail, alternating every 50 um, joined to
TopMetal1 by via arrays at every crossing. On the three-lane layout the workload measured 126.7 mW and a static
drop of 1.00% (12.0 mV) before the TopMetal2 straps were added (run 04), and 0.75% (8.97 mV) at 125.6 mW with them
in release 1.1 (run 10).

The four-lane grid is the three-lane grid over the larger core. The design review's estimate, release 1.0's drop
scaled to the four-lane workload, was about 0.9% (11 mV). The workload's power and drop are taken while every
decoder is busy, from the first frame that leaves as a pair to the last receive beat. Over that window run 17
measured 195.6 mW and a static drop of 1.18% (14.1 mV) on VDD and 1.13% (13.5 mV) on VSS on the layout of run 15,
against the limit of 1.6%, so the grid stays as it is. On release 2.2's layout the sign-off measured 199.1 mW and
1.22% (14.6 mV) on VDD and 1.17% (14.0 mV) on VSS (run 66), 0.073 mV/mW on VDD, so that workload may rise to
262 mW, 31% above its power, before VDD reaches 2% at 1.25 times that power. The figures rest on the SRAM's typical
view.

The grid's margin is taken from the measured drop rather than from the estimate above. Static drop grows in
proportion to the power, at 0.072 mV/mW on VDD and 0.069 mV/mW on VSS. VDD, the worse rail, would reach 2% (24 mV)
at 332 mW, so the workload's power may rise to 266 mW, 36% above its present value, before VDD reaches 2% at 1.25
times that power. The measured drop scales to 28.9 mV (2.4%) at 400 mW, so the grid as built does not carry 400 mW
within the limit. The IR drop report gives the figures of the released layout.

TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for more than 50 um, in straps and
rings alike. The grid script checks this itself.

6 Timing budgets
================

The budgets per clock follow.

=======  ===========  =================  ================  ========
Clock    Period (ns)  Setup uncertainty  Hold uncertainty  OCV
=======  ===========  =================  ================  ========
clk      6.25         0.2 ns             50 ps             5%
pclk     20           0.6 ns             50 ps             5%
tck      50           0.6 ns             50 ps             5%
=======  ===========  =================  ================  ========

In ``shift`` every clock runs at 50 ns. The port budgets follow.

==============================  ============================  =====================================
Ports                           External delay                Left inside (clk or own clock)
==============================  ============================  =====================================
``rxa_*``, ``rxb_*``            2.8 ns input                  about 3.2 ns to the receive register
``tx_*``                        2.5 ns output, 20 fF          about 3.5 ns from the output register
APB inputs and outputs          10 ns each way                about 9.4 ns
TAP and scan ports              10 ns each way                against their own clock
==============================  ============================  =====================================

Each clock crossing has a ``set_max_delay -ignore_clock_latency`` of one destination period, with its scheme listed
in section 7.

The paths that the RTL decides are budgeted as follows.

1. SRAM read. The macro's 5.19 ns access with 5% OCV and 0.2 ns uncertainty is 5.65 ns, which leaves 0.60 ns for
   the capture register's setup, wire and skew, about 0.29 ns after a scan flop's setup at ideal clocks. The
   capture register sits at the macro pins. Before the tree these paths must have at least +0.25 ns. The tree
   clocks each macro ahead of its capture registers, and after the tree every read path must have at least
   +0.3 ns. The flow's placement and clock-tree reports give both figures for every macro.
2. The merged decoder's key-equation loop. The discrepancy (17 GF(2^8) products and their XOR tree) takes one
   cycle and the update of Lambda and B the other, so each iteration has 2 cycles.
3. The pre-scan sums and the selector's three streams, pipelined by the schedule of section 2. The pre-scan tests
   each value for zero in two halves, one on each side of its register, and keeps two copies of its term
   registers, each feeding eight of the sixteen positions. Both were added after RTL freeze, when the placement
   report showed the root flags at +0.26 ns, and they change no cycle of the schedule.
4. The receive and merged ports, with their registers beside the pins.

Placement gate. At placement, before the clock tree is built, every ``clk`` logic path must have at least +0.3 ns
of slack at the slow corner (1.08 V, 125 C) with scan flops, clock gates, OCV and uncertainty in, and the SRAM read
paths must meet the figures of item 1. The tree's unshared clock paths, fill and decap take about 0.3 ns together
and nothing later adds slack, so a logic path below +0.3 ns at placement is expected to fail at sign-off. Meeting
the gate is a condition of RTL freeze, and the flow check of every CI run holds it.

The four-lane derivative keeps release 1.0's gate unchanged. The table below gives the worst slack at the slow
corner with ideal clocks, scan flops and clock gates in, OCV and uncertainty, for run 13's first placement and for
the layout of run 15, as the flow check reads it.

============================  ==================  ==================  ==========
Paths                         Run 13 (ns)         Run 15 (ns)         Gate (ns)
============================  ==================  ==================  ==========
Logic on ``clk``              +0.315              +0.382              +0.3
SRAM reads, before the tree   +0.316 to +0.319    +0.316              +0.25
SRAM reads, after the tree    not built           +0.572              +0.3
``pclk`` setup                +5.120              not read
``tck`` setup                 +13.266             not read
Recovery                      +0.632              not read
============================  ==================  ==================  ==========

The sign-off's extraction leaves the metal fill out, so its slack is the figure without fill. The fill floats, so
it adds capacitance, never more than the same shapes tied to ground. The hand-off extraction ties the fill to
ground, and ``make timing-with-fill`` times both modes at the slow and fast corners on those parasitics. The
requirement of timing met with fill extracted rests on that check, and the sign-off's figures bound the other side.

Every stage before the last one times the design without fill. On run 15's layout the fill cost lane 3's branch B
pre-scan about 0.46 ns, because its long nets are driven by 1x cells, and the path missed setup by 3.2 ps with the
fill tied to ground. The repair on the routed and extracted design therefore keeps the flow's setup margin of 0.10 ns
for the fill to spend, and the flow fills a copy of the routed design as the last stage fills it, extracts it
with the fill tied to ground, and sizes up the cells of every path that then misses that margin. Sizing only grows cells, so no row space is taken from decap or from the port paths' hold cells. Where
the repair pads hold into an SRAM pin behind a cell that it grew, that size is taken back, the cells before the
padded pin are kept as they are and the sizing runs again, so that the stage adds no cell. The new
sizes are given to the routed design, the cells that grew are legalized, and the nets of every cell that moved are
routed again before the last stage fills. The table below gives the release layout's worst slack with the fill tied
to ground (run 65). Without fill the sign-off gave +0.444 ns of setup at slow and +0.072 ns of hold at fast in
``func`` (run 66).

==========  ======  ====================
Mode        Check   Fill to ground (ns)
==========  ======  ====================
``func``    setup   +0.266 (slow)
``func``    hold    +0.090 (fast)
``shift``   setup   +13.039 (slow)
``shift``   hold    +0.090 (fast)
==========  ======  ====================

7 Clocks, crossings and resets
==============================

The three clocks are asynchronous to each other, and each has a tree of its own.

7.1 Clock trees
---------------

Each clock has one tree, which the tree builder makes from the rules below. The ``clk`` tree starts at the ``clk``
pin at the centre of the west edge, whose net runs to a root buffer about 450 um into the core. The tree's upper
levels cross the core on Metal3 to Metal5 and branch into the four lane bands and the south band, and the lower
levels end in leaf buffers, each of which drives one cluster of registers. The ``pclk`` and ``tck`` trees start at
their pins on the south edge. The ``pclk`` registers all lie in the south band. The ``tck`` registers lie in the south
band and in lane bands 1 to 3 (32 and 21 of 53 on the release layout, run 65, 11 of the latter in lane band 3). No trunk is laid out ahead of the builder, and the builder places every buffer of the tree itself.

==============================  ===================================================================================
Item                            Rule
==============================  ===================================================================================
Root                            ``sg13g2_buf_16`` for ``clk`` and ``pclk``, ``sg13g2_buf_8`` for ``tck``, the first
                                buffer after each clock pin
Cells                           ``sg13g2_buf_1``, ``_2``, ``_4``, ``_8`` and ``_16``, no inverters
Upper levels                    the upper half of the tree's levels, on a non-default rule of double spacing
Inner nets                      every net that drives tree cells or clock gates alone, on the same rule
Leaves                          clusters of at most 8 sinks, the kit's fanout limit
Skew bound while building       0, so that the builder spends no skew on the data paths
Late gated branches             in each gated ``clk`` branch whose latest register lies past the 99th percentile of
                                the ``clk`` sinks, the inner buffers weaker than ``sg13g2_buf_8`` sized up to it
SRAM clock pins                 ``A_CLK`` and ``A_BIST_CLK`` driven from the output of the wrapper's clock gate
SRAM clock gates                each moved below its macro's clock pin, with the first buffers of its branch
==============================  ===================================================================================

Every register sees the edge of its clock's pin, since the tree holds no inverter. The macros are taken from the first
buffer below their wrapper's clock gate rather than from a leaf buffer, so that each macro is clocked ahead of the
registers that capture its read data, which lie some buffer levels below the gate (section 6, item 1). Where the
gate drives more than one buffer, the macro hangs on the gate itself. The flow reports each macro's lead over its capture registers, and the
flow check of every CI run fails on a macro clocked after them or without a clock arrival. On the release layout
(run 65) the trees hold 3,273 buffers, and the rule lies on 38 of their nets. The tree builder picks the cells
itself, because cells named on its command line give it another tree, and it is barred from inverters
(``-no_inverters``), with which it builds a deeper tree of buffers that joins distant cells in twos to fours. The
layout script sets each root to the table's cell, inserts one where the builder drove the first level straight from
the pin, and stops when a cell of the trees is outside the table. The deeper tree takes row space that decap would
have had.

Once the macro's pins hang on its wrapper's clock gate, the gate, a cell of the weakest drive, and the first buffers
of its branch are moved below the macro's clock pin. Global placement had left some gates up to 420 um from their
macro, and that wire on the gate output delayed every capture register behind it by up to 0.4 ns. The long wire
then lies ahead of the gate, on the leaf buffer that clocks it, and a leaf weaker than ``sg13g2_buf_8`` there is
sized up to it. The builder lays its rule only on the upper five levels, and a net one level below them, a
``sg13g2_buf_16`` to five buffers across 640 by 780 um, coupled 0.302 of the supply on release 2.5's layout, so every
inner net of the tree takes the rule as well. The metal fill keeps 0.84 um from clock wires, twice its clearance
elsewhere, because grounded fill beside them slowed the tree by 0.10 to 0.24 ns at slow, unevenly from register to
register. The builder works without a skew bound, since a bound of 0.15 ns let it spend skew and put its latest
register 0.16 ns later by the placement estimate. A few gated branches then still end after the rest of the tree
behind a buffer weaker than ``sg13g2_buf_8``, so the inner buffers of each gated ``clk`` branch past the 99th
percentile of the ``clk`` sinks are sized up to it. On release 2.6's layout (run 109) the ``clk`` tree reaches
2.390 ns with 0.332 ns of register skew and a macro offset of 0.302 ns at the slow corner with fill, against
2.252 ns, 0.271 ns and 0.407 ns on release 2.5's (run 86) and 2.320 ns, 0.248 ns and 0.488 ns on release 2.4's
(run 79). Its insertion delay there is below the 2.412 ns of release 2.6's earlier layout (run 101), but its
register skew of 0.332 ns at slow and 0.213 ns at typ with fill is above that layout's 0.251 ns and 0.194 ns.

7.1.1 Budgets
^^^^^^^^^^^^^

The budgets below are to hold on the final layout at each corner, in ``func``, with the metal fill tied to ground and
without fill. The insertion delay is the late arrival, with the 5% OCV derate, at every register and macro clock
pin, counted from the clock's active edge at its pin. The register skew is the spread of the register clock pins,
and the macro offset is the largest distance of a macro clock pin from the mean register arrival.

========  ======  ====================  ==================  =================
Clock     Corner  Insertion delay (ns)  Register skew (ns)  Macro offset (ns)
========  ======  ====================  ==================  =================
``clk``   slow    1.30 to 2.00          0.20                0.50
``clk``   typ     0.72 to 1.40          0.18                0.50
``clk``   fast    0.34 to 1.00          0.16                0.50
``pclk``  slow    0.00 to 2.00          0.40                none
``pclk``  typ     0.00 to 1.40          0.40                none
``pclk``  fast    0.00 to 1.00          0.40                none
``tck``   slow    0.00 to 2.00          1.00                none
``tck``   typ     0.00 to 1.40          1.00                none
``tck``   fast    0.00 to 1.00          1.00                none
========  ======  ====================  ==================  =================

The budgets are derived as follows, from the timing plan and from what chip integration needs at the clock pins.

1. Latest insertion delay at the slow corner. The chip's clock reaches this block's ``clk`` pin and the blocks that
   drive its receive ports and take its merged port. The block's insertion delay L is not shared with the chip's path
   to those blocks, so with 5% OCV it can open up to 2 x 0.05 x L between the two clocks. The setup uncertainty of
   section 6 (0.2 ns) is the whole allowance for the chip's clock between blocks, so L may reach 0.2 / 0.1 = 2.0 ns.
   The same rule serves ``pclk`` and ``tck``.
2. Register skew of ``clk`` at the slow corner. The placement gate of section 6 leaves 0.3 ns for the tree's unshared
   paths, the fill and the decap. The fill's share is the 0.10 ns setup margin to which the flow sizes paths with the
   fill tied to ground, which leaves 0.20 ns for the tree.
3. Macro offset. Sign-off holds a macro within 0.50 ns of the mean arrival of its clock's registers. The read path
   gains what the macro leads by, and the macro's address and data inputs have several nanoseconds of slack, so the
   offset may take all of it.
4. Other corners. A clock tree is mostly cell delay, so the latest insertion delay scales with the delay
   of a clock buffer: ``sg13g2_buf_8`` at 0.174 ns input transition and 0.312 pF takes 0.344 ns at slow, 0.238 ns at
   typ (0.691) and 0.168 ns at fast (0.488), by the kit's Liberty tables. This gives 1.38 and 0.98 ns, rounded up to
   1.40 and 1.00 ns. Skew may also come from wires, whose capacitance scales by 1.0 / 1.12 = 0.893 at typ and
   0.88 / 1.12 = 0.786 at fast (the kit's RC corner scales of 1.12, 1.0 and 0.88), so the skew budget scales by the
   larger of the two ratios: 0.18 ns at typ and 0.16 ns at fast.
5. Least insertion delay of ``clk``. No register may come earlier than the latest insertion delay less the register
   skew, and no macro more than the macro offset earlier than that, so the least insertion delay is the latest less
   both budgets. ``pclk`` and ``tck`` have no macros and need no lower bound.
6. Register skew of ``pclk`` and ``tck``. Sign-off holds the registers on port paths within the larger of 2% of the
   period and 300 ps of their mean arrival: 0.40 ns for ``pclk`` and 1.00 ns for ``tck``, at every corner.

The project's clock report measures these figures per clock, corner and fill bound, for each band and overall, on the
hand-off parasitics with the fill tied to ground and without fill. It fails when a budget is exceeded, a clock reaches
no pin, or a report is missing or cannot be read. Release 2.6's ``clk`` tree misses the latest insertion delay and
the register skew at every corner and bound (2.390 ns and 0.332 ns at slow with fill, 0.213 ns and 0.201 ns of skew
at typ and fast with fill, run 109), while its macro offsets and the ``pclk`` and ``tck`` trees meet their budgets.
The misses are an open item of ``signoff/pending`` with their figures, and the clock report passes each of them only
within the figure listed there.

7.2 Crossings and resets
------------------------

Every crossing uses one of the following schemes.

==================================  ===============  ============================================
Crossing                            Direction        Scheme
==================================  ===============  ============================================
CTRL copy                           pclk to clk      free-running 4-phase handshake, data held
STATUS bits                         clk to pclk      ``tw_sync``, each bit independent
Snapshot request and acknowledge    pclk and clk     4-phase handshake
Held counters                       clk to pclk      qualified data, stable while BUSY is 0
MBIST start                         tck to clk       4-phase handshake
MBIST busy and done                 clk to tck       ``tw_sync``
MBIST pass bits                     clk to tck       qualified data, read after done is seen
==================================  ===============  ============================================

Each domain has its own active-low reset (``rst_n``, ``presetn``, ``trst_n``), asserted asynchronously. The
``clk`` and ``pclk`` resets are released through a two-stage synchronizer of their own domain. The TAP resets
straight from ``trst_n``, so that the first ``tck`` edge after its release can leave Test-Logic-Reset. A reset acts
on its own domain alone, the held counters and SKEW counting as the APB domain's, and every handshake returns to
idle on both sides when either side is reset, without a spurious transfer. The minimum lengths are given in the
interface specification.

7.3 Noise on reset, clock and test-control nets
-----------------------------------------------

A glitch that crosses a receiver's switching threshold on an asynchronous reset, a clock net or a test-control net
corrupts state: on ``trst_n`` it sends the TAP to Test-Logic-Reset in the middle of an access, drops a BIST start
in its handshake and, in shift mode, corrupts chain 15. The nets below must therefore keep the noise that
switching neighbours couple onto them under a limit.

=============  ========================================================================================================
Class          Nets
=============  ========================================================================================================
Reset          ``rst_n``, ``presetn``, ``trst_n`` and every net that reaches a register's reset pin through buffers and
               inverters alone, the reset synchronizers' outputs and their buffer trees among them
Clock          every net of the ``clk``, ``pclk`` and ``tck`` trees, from the clock pins through buffers and clock gates
               to the register and macro clock pins
Test control   ``scan_en`` and ``test_mode`` and every net behind them through buffers and inverters
=============  ========================================================================================================

The limit is 0.30 of the supply for every class. It is the least noise margin of the receiving cells, less 0.10 of
the supply for skewed process corners, the static drop between driver and receiver and the error of the noise
estimate. The margins come from DC sweeps of every receiving pin in the kit's own device models and cell netlists at
the slow corner (``mos_ss``, 1.08 V, 125 C) and the fast corner (``mos_ff``, 1.32 V, -40 C), with the other inputs at
every level and, for registers and clock gates, with each stored value. VIL is the lowest unity-gain input of the
rising sweeps and VIH the highest of the falling ones. A net held low may rise by VIL and a net held high may fall by
VDD less VIH. The least margins of each class follow. The threshold table that ``make noise-thresholds`` writes
gives every receiver.

=============  ==================================  ======  ==========  ======================
Class          Receiver with the least margin      Corner  Held        Least margin (supply)
=============  ==================================  ======  ==========  ======================
Reset          ``sg13g2_sdfrbpq_1`` ``RESET_B``    fast    high        0.406
Clock          ``sg13g2_buf_4`` ``A``              fast    high        0.408
Test control   ``sg13g2_buf_4`` ``A``              fast    high        0.408
=============  ==================================  ======  ==========  ======================

The reset and test-control nets get no trunk. They are buffered by repair, and the layout then quiets them by an ECO
in three rounds, on the routed design, again after the sizing for fill, whose rerouted nets can run beside a net
that the first round left, and a last time after the second round, whose own reroutes can do the same. In each
round the router's own parasitics are extracted, and the noise check selects every reset and test net with a peak
over 0.20 of the supply at the slow or the fast corner, which leaves 0.10 for the fill, the final extraction and the
rerouting of neighbours. The last round takes only the nets over 0.25, so that it reroutes few nets itself. In the
first layout of release 2.3 a test net that the second round's probe had left at 0.186 rose to 0.325 after that
round's reroutes. Each selected net then gets the rules below, and the
cells that grew are legalized and every net of a cell that grew or moved is routed again.

* The net's driver becomes an ``sg13g2_buf_4`` or ``sg13g2_inv_4`` where it was weaker, which lowers its holding
  resistance from 6.3 kohm (``sg13g2_buf_1``) to 1.6 kohm at the slow corner.
* The net keeps twice the spacing to its neighbours on every layer, by a non-default rule, which takes away the
  coupling at the least spacing that makes up 44% to 56% of the capacitance of the worst ``scan_en`` leaves.

Clock nets are selected by the same bound but left as the tree builder made them in the first two rounds, so that
the ECO does not move a clock arrival, and the check holds them to the limit on the final layout like every other
net. The last round sizes the tree buffer that drives a clock net still on its list one step up (``sg13g2_buf_2`` to
``sg13g2_buf_4`` and so on to ``sg13g2_buf_16``), which lowers the net's holding resistance and keeps the tree's
shape; on release 2.5's first layouts a leaf of ``sg13g2_buf_2`` that clocks two registers 160 um apart peaked at
0.335 of the supply on the router's parasitics at slow. The last round also gives the reset and test nets on its list
an 8x driver in place of the 4x, since those nets have had the rule and the 4x driver since an earlier round and one
test net that the tree's spacing rule had rerouted still kept 0.304 of the supply. On release 2.2's
layout (run 65) the first round put 411 nets on the rule and sized up 407 drivers, and the second put 87 nets on it
and sized up 49.

On the release layout (run 65) every net of the three classes is within the limit in every run of the check below.
The worst test-control net is at 0.271 of the supply on the router's parasitics at the fast corner and at 0.182 on
the hand-off parasitics, the worst clock net at 0.267 and the worst reset net at 0.239. ``trst_n`` is at 0.091 at
most, on the router's parasitics, and was not selected by the ECO.

The project's noise check (``make noise-check``) measures the peak coupled noise on every net of the three classes
on the final layout. It reads the hand-off parasitics at the slow and fast corners with the metal fill tied to
ground and without fill, and the router's own parasitics of the final layout, because the kit's extraction rules
count coupling only at the least spacing of Metal2 to Metal5 and none on Metal1. For each net it takes the driver's
holding resistance from the Liberty delay slope and the wire's resistance to the farthest sink, the net's total
capacitance with the receivers' pins, and the coupling to each neighbour, whose driver switches with the fastest
edge that its Liberty gives at its own load. The peak is the sum over the neighbours of
(Cc / C)(tau / t)(1 - exp(-t / tau)), with tau = R C, which stays under the charge-sharing bound Cc / C. Every
neighbour switches at once in the worst direction. The estimate leaves out timing windows, the correlation between
neighbours, noise that passes through a buffer, the width of the glitch against the receiver's dynamic immunity and
the floating fill, which the two bounds bracket. The check fails on a net over the limit, on a net of the classes
without a figure, on an unparsed line and on a missing file.

8 Modes and test structures
===========================

In ``func``, ``test_mode`` and ``scan_en`` are 0 and traffic and memory BIST run at 160 MHz. In ``shift``, both are
1 and every clock runs at 20 MHz. The constraints are written per mode.

Every flip-flop of the three domains is a scan flop. There are 16 chains: 14 on ``clk``, one on ``pclk`` and one on
``tck``. Chains stay within one domain, so no lockup latch is needed, and are stitched by location after the first
global placement. No chain ends on a synchronizer's first stage, and none on a receive or merged port register,
whose scan-out load would add to the port's timing. Where a chain's last unit is a port register, the nearest unit
before it that is not takes the last place. A buffer beside each chain's last flop drives the wire to the scan-out
buffer at the pin, since that wire can run over a millimetre and, with the fill, would slow the flop's own logic.
Integrated clock gates with a test enable
(``sg13g2_slgcp_1``) gate each decoder's key-equation, pre-scan (or evaluator) and Chien sections, each macro's
clock and the register banks, and ``scan_en`` forces them open. In ``test_mode`` the internal resets come straight
from the reset ports and every macro's memory enables are held low.

Memory BIST runs March C- on all 5 x ``LANES`` macros (20) through their BIST ports, one engine per lane. The macro's
BIST enable changes only with both memory enables low for a cycle on either side.

9 Power intent
==============

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, with no power gating, retention or level shifting.
The macros' ``VDD!`` and ``VDDARRAY!`` pins connect to ``VDD`` and their ``VSS!`` to ``VSS`` through the Metal5
straps.

10 Size
=======

The estimate below, in cells without buffers and ties, sets expectations for trial synthesis.

========================================  ==============
Part                                      Cells per lane
========================================  ==============
Deskew, merge and delay-line datapaths    2,400
Branch decoder (two per lane)             9,300 each
Merged decoder                            13,400
Selector slice and counters               1,400
Lane total                                35,800
========================================  ==============

The shared units add about 6,500, so the total is about 150,000 at 4 lanes, 114,000 at 3 and 78,000 at 2. No logic
is added or removed to reach a size. Trial synthesis set ``LANES`` to 3 for releases 1.0 and 1.1 (run 01, 109,308
cells without buffers and ties, against 144,465 at four lanes).

The four-lane derivative was synthesized at high effort up to the first layout of release 2.6, and at the highest
effort from then on (section 12.5). Run 12 synthesized the sources of release 2.0 at the slow corner at the default
and high efforts and gave the figures below. The area includes the 20 macros. The locked limit is 300,000
cells.

====================================  ==============  ===========
Figure                                Default effort  High effort
====================================  ==============  ===========
Cells                                 155,378         150,901
Buffers and ties                      6,807           6,021
Cells without buffers and ties        148,571         144,880
Registers                             17,845          17,845
Area (um2)                            3,315,457       3,289,068
Worst slack by the estimate (ns)      -0.57           -1.16
====================================  ==============  ===========

High effort keeps every register, so it removes no function. Its worst estimated path is the register file's
snapshot request synchronizer fanning out to the counters, a net that placement buffers, and run 13's placement met
the gate (section 6). The default build's worst path runs in the tag aligner from ``head_tag`` to
``compare_ready``.

On release 2.6's sources, with all four stretches of the aligner live, high effort gave 159,179 cells and
3,407,595 um2, and the floorplan would have started at 64.1%, over the frozen outline's 62% +- 2. The highest effort
gave 156,187 cells, 3,389,986 um2 and a worst estimated slack of -1.106 ns against -1.166 ns (runs 97 and 100). On
the aligner of commit 98e67c5 it gives 157,201 cells and 3,398,865 um2, and the floorplan starts at 63.98% with
3,342,234 um2 of cells and macros in the 5,223,647 um2 core (run 107). It keeps every register as well.

11 Protocol models
==================

Ordering and replay of frames are the aligner's main job, so its rules are model-checked in Murphi (rumur) before
its RTL is written. ``model/run.sh`` builds and runs both models, and fails on any error, deadlock or a run past
300 s. The results follow (2 threads).

====================  =========  ==========  =======
Model                 States     Time        Result
====================  =========  ==========  =======
``align_message``     3,984,972  59 s        pass
``align_pipeline``    9,552,372  74 s        pass
====================  =========  ==========  =======

Both models follow the start-up rule of release 1.1. A branch counts as present once it has started a frame since
the last restart (the start of the run, or the return after both branches were down), and a copy whose other branch
is absent or disabled is ready at once. While the skew is measured, a copy whose other branch is present waits up to
the slot limit for its partner unless the other branch's oldest copy has passed its tag, and after any release the
following copies are ready at once until a pair measures the skew. The message model also starts with either branch
silent until it returns, and the pipeline model with B silent for its first three frames. Two properties check the
rule. A copy of a branch whose other branch has started nothing since the restart leaves at its own start, held or
not, unless a release of the old sequence held the first copy by the spacing. Within the window, a branch pairs
again after at most 12 late copies in a row since its delay last changed (three times the frames in a window plus
one), where forgetting both branches at the new measurement after two late copies gives late copies without end.
With the release 1.0 rule (every enabled branch present) both models fail the first property, and with the branches
forgotten at the new measurement the message model fails the second, once the latency property that it fails first
is set aside.

11.1 Message model
------------------

The branches send their frames to the aligner as messages (start with tag, beats, last beat, gap), and the
environment may lose a branch, return it at another delay, let it slip later, abort a frame, disable or enable a
branch, or jump the far end's tags, up to two such events in a run, starting from every skew of interest in either
direction. A message that the aligner's state does not expect is an error. The model checks that frames leave in
increasing tag order, each tag at most once in a sequence and each far-end frame at most once, at least one frame
period apart, at the latency of rule 3 while the skew is steady, that a frame both branches deliver within the
window is not lost, also after a release whose copies were all cut, which spaces no release, that a tag jump
restarts the sequence, and that frames delivered always lead to a release (no copy waits past the slot limit and
no branch completes six frames without a release, not counting its copies dropped as late on arrival, which wait for
nothing).

Time is scaled so that one tick is 64 cycles: a frame is 4 ticks, the window 15, the slot limit 16 and the release
tolerance 1. Tags are kept modulo 32, relative to the far end's current frame, and a jump is 10. The record of
releases of rule 6 covers the far end's last 10 frames instead of 4,080 cycles, which holds every copy that the
model can still send. The model leaves out the symbols, the decoders, selection and switchover, memory BIST (which
acts as a disable of both branches), changes of the loss limit (fixed at 2), and runs of three events, which do not
finish within five minutes.

The message model is stricter than the RTL in three of the decisions of section 11.3. It measures the skew again
from the second late copy, it counts a timeline slot that passes empty as a release for loss, and it discards the
waiting copies at a restart. It also leaves out the 2-cycle tolerance of the passed-copy rule, after which the RTL
drops a waiting copy instead of releasing it. Bench runs check the RTL in the first and third point. In
``+test=failover`` B slips 100 cycles later and two of its copies are late, so A's waiting copy then waits for its
partner and pairs at the new skew of 400 cycles. The ``rst_n`` cases of ``+test=skew`` at 1,000 cycles either way
start the sequence with the later branch's lower tag while the earlier branch's first copy waits, and that copy is
kept and pairs. This shows the third point at the start of a sequence, and no bench run shows it at a tag restart.
The second point is not checked by a bench run. The pipeline model has no tags, so the passed-copy tolerance is
checked only by the bench runs named in section 11.3.

11.2 Pipeline model
-------------------

The pipeline model runs cycle by cycle at full size: frames of 255 cycles, 4 slots of 64 words per branch, the
write and read offsets of section 3, the holding register, and the release timeline with its window and slot limit.
Branch A runs without gaps. Branch B starts at a skew of 0, 2, 3, 5, 256, 700, -500, 998, 1,000, 1,001, 1,002,
1,003, -1,000 or -1,001 cycles, from the first frame or after three silent frames, and then, once, either slips
later by up to 600 cycles or fades and returns at any of these skews, so the [F2] case (B 700 later, returning 500
ahead) is included. It checks that every read returns a
word of the frame being read (no unread word is overwritten and no word is read before it is written), that a slot
is never written again while its frame waits, one access per macro and cycle, and that the holding register is
never overrun. It leaves out tag jumps, aborts, disables, BIST and the delay-line macros, whose offsets are fixed.

11.3 Decisions
--------------

The rules of the interface specification left the following open. The RTL settles them as listed, and the bench
runs named in section 11.4 show each one.

* Each branch offers its oldest waiting copy, and only these two copies are compared. Equal tags pair. Otherwise
  only the serially lower tag may leave, so a higher tag waits for it even when its own timeline has come. The
  exception is a lower copy that starts a new sequence while the other continues it, as the later branch's copy of
  a frame that the earlier branch missed beyond the window. The copy that continues then goes first at its own
  release time, because the lower copy would otherwise hold the branch that runs alone until its copies reach the
  slot limit (``+test=tags``).
* A pair is ready at once, which is at the later copy's start. A copy alone is ready at its start plus the skew
  magnitude plus 2 on the earlier branch, and at its own start on the later branch or when the skew is 0. It is
  ready at once when the other branch offers a higher tag, because branches deliver in tag order and its partner
  can no longer come.
* While the skew is being measured (after reset, after both branches were down or disabled, and after two late
  copies of one branch in a row), a copy alone waits up to the slot limit of 1,002 cycles for its partner when the
  other branch has started a frame since the last restart, unless it continues the sequence and the other branch
  offers a tag more than 8 ahead, which makes it ready at once, and leaves at its own start when it has not. The first
  pair then sets the skew without losing copies. Every pair that leaves measures the skew again.
* A waiting copy whose tag the other branch passes (its oldest copy is 1 to 8 tags ahead) is a copy of the later
  branch, due at its own start. It leaves when it is passed within 2 cycles of becoming its branch's oldest copy
  and is dropped as late otherwise, because a copy that waited for its partner would hold every following frame.
  The 2 cycles are counted at the pins, where a copy becomes its branch's oldest in the cycle after the older copy
  leaves, so the stall after that release or drop does not count (``+test=review_cases``). Once passed in time it
  stays ready, even if a drop on the other branch delays the release. A copy that waited
  only behind its own branch's copies therefore leaves, and holds the frames after it until an idle gap
  (``+test=tags``). Such a release leaves the skew being measured, so the next copies still wait for their
  partners (``+test=skew``).
* A frame counts in HELD_FRAMES when it is ready and waits for the spacing of releases. This includes a passed copy,
  whose release time is its start. The mark is taken from the oldest copies of both branches in every cycle,
  also while a drop stops releases, and lasts while those copies stay the same. A drop or a cut of one of the
  frame's copies clears it, and the frame is marked again only if its remaining copy waits past its own release
  time. A new measurement that moves the frame's release time later clears it as well, and the frame is marked
  again only if it still waits for the spacing after that time. A drop of another frame's copy leaves the mark
  alone (``+test=review_cases``).
* An arriving copy pairs when its partner has waited at most 1,000 cycles. One whose partner has waited 1,001 or
  1,002 cycles is late and is not written. A partner that has waited 1,003 cycles or more is dropped at the slot
  limit however late its drop comes, so the arriving copy is written and judged as if alone.
* Slots are taken round robin per branch, and a copy dropped before its release while it is the branch's newest
  gives its slot to the next copy (section 3).
* A release does not remove waiting copies of lower tags. Such a copy is judged when it becomes its branch's
  oldest: 0 to 8 behind the last release, or released without its branch at most 4,082 cycles before its start
  beat (an entry of the aligner's record lives 4,080 cycles), it is dropped as late. Beyond the record, a copy is
  late when its tag lies in one of its branch's stretches, and its drop removes the stretches before that one.
  For each branch the aligner keeps the frames that left the record without it as a ring of four stretches of
  consecutive tags, a first tag and a span of up to 63 each (22 bits). A record entry enters the stretches of the
  branches that its release went without when it expires, and extends the last stretch when its tag follows it.
  Entering at expiry rather than at the release keeps the stretches to the frames that a branch more than 4,080
  cycles behind has not yet delivered, a few frames for the lags of the bench, which let four stretches and 22 bits
  do. A released copy of the branch removes the stretches before its place, which is the first stretch that holds
  its tag or starts serially above it, or the one after a stretch that ends up to 8 tags below it, since the other
  branch missed that frame, however many frames in a row it missed. A released copy with no place removes them all
  and clears the entries then in the record whose tags are not serially above its own from the branch's stretches
  (a bit an entry and branch, and a comparator an entry against the released tag). A BIST run, a ``clk`` reset,
  4,096 cycles without a start beat on either branch and 255 releases without a start beat of the branch clear
  them. Each stretch has a comparator of its first tag and span against the head's tag, and in the cycle after a
  release, which the compare stage's stall leaves unused, against the released tag. Any other tag starts a new sequence.
* A tag 1 to 8 ahead of the last release continues the sequence. Any other tag that is not late starts a new
  sequence, which is counted in ALIGN_LOSSES. Its first copy waits for its partner as at start-up, because the
  skew may have changed, and a lone release of it leaves the skew unmeasured. Waiting copies are kept. There is
  no separate joining step for the branch that did not start the sequence.
* Loss is counted at releases only. While neither branch delivers, nothing is released, so neither branch becomes
  lost, and the sequence ends only when both branches are disabled or lost.
* A copy cut after its release time is released with the rest of its beats marked not present ([F1]), also when
  the cut reaches the aligner before the release takes effect. A copy cut at or before its release time is
  dropped, and its partner leaves at its own release time. A frame whose copies are all cut in the 3 cycles
  after it would be released (its release time, or for a frame held by the spacing the end of its wait) is not
  released, since such a release would send nothing and stop the next one. A partner that starts before the cut
  still pairs with such a copy, and otherwise its copies are dropped as cut before release. A copy cut while its frame waits for the spacing is
  dropped, and the frame counts in HELD_FRAMES only if its other copy then still waits. No cut delays a release,
  and a cut of a copy outside the frame changes nothing (``+test=review_cases``, ``+test=framing``).
* A release whose copies were all cut sends nothing. From the cycle in which its last copy is cut it does not
  space the next release, whose frame can then leave at its own release time, and the merge drops the frame that it started when the next one begins. A
  frame cut short in this way has no record and is not selected (``+test=tags``, ``+test=review_cases``).
* ``EN_A`` and ``EN_B`` are read at every start beat. A copy that starts while its branch is disabled is ignored,
  and a copy whose partner's branch is disabled, or has started no frame since the last restart, is ready at once,
  because the partner is not expected.
* When a held phase keeps the earlier branch's copies waiting until the slot limit, those copies are dropped as
  late, and the later branch's copies, finding no partner, leave alone at their own start. This lasts until an
  idle gap or the other branch's loss lets the phase move (the [F2] outcome).
* Frames near a restart can leave with one copy, and their other copies are counted as late. A frame that both
  branches deliver in tag order still leaves.

11.4 Counterexamples
--------------------

Each counterexample changed the rules. The table names the bench run that drives the failing trace on the RTL.

=====  ==========================================================  ==========================================  ========================
Case   Failing trace                                               Change                                      Bench run
=====  ==========================================================  ==========================================  ========================
M1     Skew at the window (A 1,000 later), A lost. B's frames      Slot limit is the window plus the           ``+test=skew``
       would leave alone at 1,002, a 1,000-cycle slot limit        tolerance, 1,002 cycles
       drops each one and nothing leaves.
M2     B 700 later returns 500 ahead. Its first frame is ready     Only the lower of the two offered tags      ``+test=review_cases``
       at once and leaves ahead of A's three waiting frames,       may leave
       which are dropped though A delivered them.
M3     Skew 0, A slips 320 cycles and B aborts frame N1. B's N2    Only the lower tag may leave, and a copy    ``+test=framing``
       leaves, then A's N1 leaves after it.                        behind the last release is late
M4     A 2 frames later at reset with a tag jump in flight. A's    The lower tag leaves first and the other    ``+test=tags``
       old tags start the sequence, B's new tags are dropped,      branch's copies are judged against it.
       and a frame that both deliver is lost.                      A passed copy is judged from the time it
                                                                   became its branch's oldest copy
M5     Without a slot limit, in the [F2] case B's fifth frame      Slot limit kept. The rewrite bound is       ``+test=review_cases``
       writes the slot of a frame that waits 1,202 cycles.         1,019 cycles (passes), 1,020 fails
M6     Release 1.0 rule: A silent from the start. B's first copy   A branch is present only once it has        ``+test=skew``,
       waits until the slot limit and every later copy is held     started a frame since the last restart      ``+test=tap``
       by the same amount.
M7     Both branches forgotten at the new measurement after two    The new measurement keeps both branches     ``+test=skew``
       late copies. The earlier branch's next copy leaves before   present
       the later branch's next start, and the branches never
       pair again.
M8     A 1 tick later, A absent. B's first frame leaves alone, B   A release records the branches it went      ``+test=failover``,
       is disabled, so both are down, and A's copy of that frame   without, the return keeps the record, and   ``+test=tags``
       starts the new sequence and leaves again.                   such a branch's copies of its tags are
                                                                   late
=====  ==========================================================  ==========================================  ========================

In ``+test=skew`` A runs 1,000 cycles later than B for three frames and then stops. B's next five copies leave alone
at the slot limit, 1,002 cycles after their start beats, and LOST_A is read as set after the second of them.

``+test=review_cases`` drives the [F2] case, which is the trace of M2 and M5. A runs without gaps and B 700 cycles
later. B then misses five frames, so A's copies leave alone on the timeline, and returns 500 cycles ahead. B's
first six copies after its return wait behind A's lower tags, reach the slot limit and are dropped as late, and A's
copies of these frames leave alone at their own release times. After A's idle gap B's frames leave alone, A's next
three copies are late, the skew is measured again and the frames pair at -500 cycles. No frame is lost and none
counts in HELD_FRAMES. The same run also drives the slot limit in another held phase, in which A runs 900 cycles
ahead of B and slips 150 cycles earlier. A's held copies are then dropped at the limit and B's frames leave alone at
their own start.

The run then drives cuts next to a release, each case after an idle gap. A's copy of a pair is cut 1 to 3 cycles
after the release time at skews of 0 and 3 cycles, and in ten frames without gaps at the beat after the phase that
the cuts would have reached. With B 305 cycles later, A's next copy is cut 1 or 2 cycles after a release. A pair and
a copy alone that wait for the spacing lose a copy to the next start of its tag as the spacing ends. After a new
measurement at 732 cycles, B's copy of frame 9 is passed one cycle after it arrives, when A's frame 8 is dropped,
and leaves 320 cycles after its start beat. The bench checks the tx_start cycle of each of these frames, reads the
counters after each case, and no frame of the cases counts in HELD_FRAMES except the three after frame 9.

``+test=framing`` drives the M3 trace with B's frame N1 cut at its second beat. The skew is 0, so that copy is
released at its own start and cut after it. A's copy of N1 comes after that release and is late, so N1 has no
complete copy and is suppressed. The slip is longer than a frame, so B's frame after N1
leaves alone before A's second late copy is seen, and A loses three copies rather than two. The skew is then
measured again and the frames pair at a skew of -320 cycles. The frames that leave are in tag order.

``+test=tags`` drives the M4 trace after a ``rst_n``. B sends 900 onward and A sends its old tags 21 and 22 first
and then 900 onward, two frames later than B. A's 21 leaves alone at the slot limit and A's 22 after it, while
B's 900 and 901 reach the slot limit. A's 900 is passed by B's next copy as soon as it becomes A's oldest, so it
leaves, and frames 900 to 909 all leave with A's copy at 1,319 cycles (section 2). B's ten copies count as late,
and A's 22 and frames 900 to 909 count in HELD_FRAMES (11). Judging a passed copy by its age since its start beat
would drop A's 900 and 901, which both branches delivered. Release 1.1 leaves this case as it was. A's 21 and B's
900 start in the same cycle, so each branch is present for the other from the first frame, and A's 21 is neither
paired nor passed, since B's tags are more than 8 ahead.

A skew beyond the window at start-up is not symmetric. The branch whose frame starts the sequence runs alone, and
that can be the later branch, whose frames then leave at their own start. The bench ``+test=skew`` covers a skew of
1,001 cycles with either branch starting first.

12 Releases
===========

The sources build release 2.6. Make rebuilds each earlier release from its own commit, in a work tree of that
commit under the build folder, and each commit's own documents describe its release in full. The releases are
listed below.

=======  =======  ===============  =====  ==========  ===================================================  ===================================
Release  Commit   Top              Lanes  ``ID``      Change from the release before                       Rebuild
=======  =======  ===============  =====  ==========  ===================================================  ===================================
1.0      f81b726  ``tubeworm``     3      0x54570100  first release                                        ``make release-1.0``
1.1      121702b  ``tubeworm``     3      0x54570101  start-up rule with a silent branch, ID and scan      ``make release-1.1``
                                                      chain ends, as an ECO in metal on 17 spare cells of
                                                      the 1.0 layout
2.0      6336018  ``tubeworm4``    4      0x54570200  four lanes, ``LANES`` a parameter of the top, a new  ``make release-2.0``
                                                      outline and layout, and the sizing for fill
2.1      3259f87  ``tubeworm4``    4      0x54570200  a new layout of 2.0's RTL with the noise ECO, the     ``make release-2.1``
                                                      hand-off at both fill bounds and the clock budgets
                                                      of section 7.1.1
2.2      0e6b7ad  ``tubeworm4``    4      0x54570202  the repairs of section 12.1, laid out again with     ``make release-2.2``
                                                      2.1's flow
2.3      eefdfa3  ``tubeworm4``    4      0x54570203  the aligner repairs of section 12.2, laid out again  ``make release-2.3``
                                                      with 2.2's flow
2.4      304c2c5  ``tubeworm4``    4      0x54570204  the aligner repairs of section 12.3, laid out again  ``make release-2.4``
2.5      1e99b64  ``tubeworm4``    4      0x54570205  the aligner repair of section 12.4, laid out again   ``make release-2.5``
2.6      (this)   ``tubeworm4``    4      0x54570206  the aligner repair of section 12.5, laid out again   ``make signoff``
=======  =======  ===============  =====  ==========  ===================================================  ===================================

``make equivalence-three-lane`` proves release 2.1's RTL at three lanes, with the ID of release 1.1, equal to
release 1.1's patched RTL in both directions. It takes release 2.1's RTL because the repairs of release 2.2 change
what the block does.

12.1 Release 2.2
----------------

Release 2.2 changes the RTL and the layout flow as listed below, and the interface specification states each rule
that changed.

=================================  ==========================================================================
Unit                               Change
=================================  ==========================================================================
Aligner, cuts near a release       A cut after a copy's release time is a cut after release [F1], however
                                   soon the release follows, and a cut stops no release. A cut of a copy
                                   that is not in the frame moves nothing.
Aligner, held marks                A cut before release clears the frame's held mark, as every drop does.
Aligner, passed copies             The 2-cycle tolerance of a passed copy is counted at the pins.
Aligner, late copies               A copy of a frame that has left is late, also after a restart and far
                                   from the last released tag, and a release whose copies were all cut makes
                                   no copy of its tag late (interface specification, section 4.1 rule 6).
Merge                              A symbol that both copies lack is no disagreement, and UNFLAGGED counts a
                                   frame's disagreements only when the frame is sent.
Merged decoder                     A word fails when the degree of the error locator differs from the key
                                   equation's register length.
Deskew write path                  A store never replaces one that waits for a read.
CTRL crossing                      The held word changes only with the handshake idle on both sides, also
                                   through ``presetn``.
Held counters, SKEW, pass bits     Held copies and SKEW keep through ``rst_n`` and clear at ``presetn``, and
                                   the MBIST pass bits keep through ``rst_n`` until the next start.
Clock trees                        Roots set to the cells of section 7.1, and no inverters.
Noise ECO                          A second round after the sizing for fill (section 7.3).
Wiring faults                      Mended after every ECO's routing, with the cell nearest to each fault moved.
Synthesis                          No clock gates inferred, so the netlist holds the RTL's 74.
Receive paths' hold cells          A strip kept free beside the west port rows until the hold repair
                                   (section 4.2).
Sizing for fill                    A size that costs hold into an SRAM pin is taken back (section 6).
``ID`` register                    0x54570202
=================================  ==========================================================================

12.2 Release 2.3
----------------

Release 2.3 changes the aligner and the merge as listed below, and the interface specification states each rule
that changed. The layout flow is release 2.2's with the changes of the last three rows, which the first layouts of
the repaired RTL asked for.

=================================  ==========================================================================
Unit                               Change
=================================  ==========================================================================
Aligner, kept cut copies           A copy kept after its cut takes its tag and age from the cut record, as
                                   the next copy can already hold its slot.
Aligner, releases all cut          A release whose copies were all cut does not space the next one, and
                                   copies all cut before their release takes effect make no release.
Aligner, late copies               A tag more than 8 behind in the run of releases without its branch is
                                   late beyond the release record (interface specification, section 4.1
                                   rule 6).
Aligner, slot limit                A partner past the slot limit pairs with nothing, so the later copy is
                                   not late against it (section 4.1 rule 5).
Aligner, held marks                Marks follow the head stage in every cycle, and only a change of the
                                   frame's own copies clears them (section 11.3).
Merge                              UNFLAGGED is kept only for a frame that ends, since the next release can
                                   cut a frame that sends nothing short.
``ID`` register                    0x54570203
Scan chains                        A buffer beside each chain's last flop drives the wire to the scan-out
                                   buffer at the pin (section 8).
Repair on extracted wires          Keeps the flow's 0.10 ns setup margin for the fill (section 6).
Noise ECO                          A last round on the nets over 0.25 of the supply (section 7.3).
=================================  ==========================================================================

12.3 Release 2.4
----------------

Release 2.4 changes the aligner as listed below, and the interface specification states each rule that changed. The
layout flow is release 2.3's with the changes of the last two rows, which take the ``clk`` tree and the decap share
that release 2.3's layout missed (section 7.1).

=================================  ==========================================================================
Unit                               Change
=================================  ==========================================================================
Aligner, releases all cut          Such a release stops its deskew reads once its last copy is cut (section
                                   3), and stops spacing the next release in the cycle of that cut at the
                                   pins (interface specification, section 4.1 rule 4).
Aligner, late copies               The run of releases without a branch keeps up to four sequences across tag
                                   restarts; release 2.5 replaces this bound (section 12.4).
``ID`` register                    0x54570204
SRAM clock gates                   Each moved below its macro's clock pin with the first buffers of its
                                   branch, once the pins hang on the gate (section 7.1).
Decap                              Fills the corridors' rows as well, since their density limit is removed
                                   on the global routes (section 4.4).
=================================  ==========================================================================

12.4 Release 2.5
----------------

Release 2.5 changes the aligner as listed below, and the interface specification states the rule that changed. The
layout flow is release 2.4's with the changes of the last two rows, which the new netlist needed.

=================================  ==========================================================================
Unit                               Change
=================================  ==========================================================================
Aligner, late copies               A copy beyond the record is late by the count of the run's frames that its
                                   branch has not started, however many tag restarts the run holds (section
                                   11.3; interface specification, section 4.1 rule 6).
``ID`` register                    0x54570205
Floorplan                          Lane bands take whole rows by largest remainder after the south band's
                                   share (section 4.2).
Wiring mend                        Two more rounds that move a faulty net's driver a row north and south.
SRAM clock pins                    On the first buffer below the wrapper's clock gate, and a weak leaf that
                                   clocks a moved gate sized up to ``sg13g2_buf_8`` (section 7.1).
Noise ECO                          The last round sizes up by one step the tree buffer of each clock net still
                                   on its list (section 7.3).
=================================  ==========================================================================

12.5 Release 2.6
----------------

Release 2.6 changes the aligner as listed below, and the interface specification states the rules that changed. The
synthesis and layout flow is release 2.5's with the changes of the last six rows.

=================================  ==========================================================================
Unit                               Change
=================================  ==========================================================================
Aligner, late copies               A copy beyond the record is late when its tag lies in a stretch of frames
                                   that left the record without its branch, kept as four stretches a branch
                                   (section 11.3; interface specification, section 4.1 rule 6). The count of
                                   release 2.5 is gone.
Aligner, new sequences             The other branch's oldest copy that continues the sequence leaves ahead of
                                   a copy that starts a new sequence behind the last release (section 11.3).
Aligner, stretches and record      A released copy keeps every stretch that starts serially above it, and a
                                   released copy with no place clears only the record entries whose tags are
                                   not serially above its own (section 11.3).
``ID`` register                    0x54570206
Synthesis                          The highest effort, which keeps the netlist within the frozen outline's
                                   62% +- 2 (section 10).
Clock tree                         Every inner net of the tree on the double-spacing rule (section 7.1).
Clock tree build                   No skew bound, and the inner buffers of late gated ``clk`` branches sized
                                   up to ``sg13g2_buf_8`` (section 7.1).
Metal fill                         Twice its clearance, 0.84 um, from clock wires (section 7.1).
Noise ECO                          The last round gives reset and test nets an 8x driver (section 7.3).
Wiring mend                        Two more rounds, which move a faulty net's driver back to its row and west
                                   and give the cell nearest the fault the next smaller drive of its family.
=================================  ==========================================================================
