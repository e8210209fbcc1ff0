# Tubeworm-RSM

Tubeworm-RSM is the 1+1 hot-standby Reed-Solomon merger of a microwave backhaul
modem. It takes the two demodulated streams of a space-diversity pair, aligns
their frames by tag, decodes every RS(255,239) codeword three times per lane
(branch A, branch B, and a merged word with erasures where the branches
disagree), and sends one hitless stream with a constant latency of 317 cycles.
It is one flat level in IHP SG13G2 at 160 MHz, with an APB3 register file and
memory BIST behind an IEEE 1149.1 TAP.

The sources build the four-lane block `tubeworm4` (`LANES` = 4, 32-bit beats,
20 single-port 256x32 SRAMs, 5,120 Mb/s coded per branch), release 2.1.
Release 2.0 is the same block and RTL on an earlier layout, and releases 1.0
and 1.1 are the three-lane block `tubeworm` (15 SRAMs, 3,840 Mb/s per branch);
make rebuilds each of them from its own commit.

![Routed layout of tubeworm4](doc/layout.png)

The picture is run 43's routed layout before fill: four lane bands, lane 0 at
the north, each with its strip of five macros along its north side, and the
shared units in the south band.

![Upper levels of the clk tree over the macros](doc/clock_tree.png)

The second picture shows the `clk` tree of the same layout over the macros:
the root net from the `clk` pin at the centre of the west edge (yellow) and
the 94 `clk` nets of the tree's upper levels, which carry its double-spacing
rule (green). It is the tree builder's tree, not the trunk that the
specification plans in section 7.1.1.

The specification is in `doc/plan.rst` (schedule, floorplan, clocking, noise
and budgets) and `doc/interface.rst` (ports, registers, resets and the
behaviour seen at them). `doc/design_review.rst` keeps the review table,
`doc/integration.rst` the integration notes, `doc/checklist.rst` the tapeout
checklist and `doc/ir_drop.rst` the IR drop report, each at release 2.1.

## Release 2.1

Release 2.1 is `tubeworm4` at commit 3259f87, with release 2.0's RTL, clock
trees and layout flow and a noise ECO after routing. Its changes:

- Quiet reset and test nets. A noise limit of 0.30 of the supply for reset,
  clock and test-control nets is derived from the receivers' thresholds in
  the kit's models (specification, section 7.3). After routing, the router's
  parasitics are extracted, and every reset and test net whose coupled noise
  exceeds 0.20 of the supply gets a 4x driver and twice the spacing to its
  neighbours and is routed again: 332 nets, 327 drivers sized, 1,795 cells
  moved in legalization and 3,771 nets routed again. `make noise-check`
  measures every net of the three classes at the slow and fast corners with
  the fill tied to ground, without fill and on the router's own parasitics,
  and every net is within the limit (worst 0.297 of the supply, against 0.543
  on release 2.0's layout).
- Hand-off at both fill bounds. `make handoff` writes SPEF and Liberty at the
  slow, typical and fast corners with the metal fill tied to ground (`_fill`,
  the upper bound of wire capacitance) and without fill (`_nofill`). The model
  check runs on all six sets, the port timing summary takes hold and the
  earliest clock to output from `fast_nofill` and setup and the latest clock
  to output from `slow_fill`, and the timing with fill covers the typical
  corner too.
- Clock budgets derived from the timing plan and the chip's clock allowance
  (specification, section 7.1.1) in place of the layout's own widened
  figures. The clock report reads both fill bounds, and its self-test fails
  0.45 ns of register skew.
- `make release-2.0` and `make release-2.0-signoff` rebuild release 2.0 from
  commit 6336018. Commit 746bc46, first called release 2.0, is named a release
  candidate withdrawn before hand-off, and figures without a run behind them
  are gone.

A `clk` trunk laid out from the floorplan and trunks for the reset and
test-control nets were built into trial layouts (runs 31 to 40). They cut the
register skew at the slow corner with fill to as little as 0.245 ns, but
missed the clock budgets, and each trial put through the flow or layout check
broke a target held from release 2.0: hold into the SRAM pins, decap under 50%
of the free row space, or port cells beyond 100 um. Release 2.1 therefore keeps
release 2.0's trees and lists what they miss (specification, sections 7.1
and 7.1.2; record of runs 30 to 44). Commit 315c700, a release candidate of
2.1 without the noise ECO, was signed off in run 41 (SIGNOFF PASS) on release
2.0's layout with the noisy `scan_en` leaves listed, and was replaced before
hand-off.

On a clone of commit 3259f87 beside the locked limits, with an empty build
folder and an empty home, run 43 (`make signoff SIGNOFF_FLAGS=--record
CORES=14`) built the layout from the RTL, wrote every hand-off view with the
port timing, the model check and the timing with fill, ran the clock report,
the noise check, the project's own checks, the final-netlist proof and the
proof of mutant 101, and ended in SIGNOFF PASS with 29 checks passed, the lock
check among them, after 93 minutes. Commit 222a411 holds the figures it wrote.
Run 44 (`signoff run signoff/tubeworm4.toml --release` on the same build at
commit 222a411) ended without a verdict, because the machine restarted while its IR drop
check ran, so the release pass of release 2.1 was not completed. The sign-off's parasitics check still carries the
'tool:' row, because its extraction leaves the metal fill out (tried again on
run 43's layout), and the timing with fill stands in for it. Later commits
change only documents, run records, the wording of the 'tool:' row, and the
pictures with the make rule and script of the clock picture. The record of runs 30 to 44 in `runs/` gives the trials, the noise ECO,
the clock report and noise figures before and after, the worst paths with and
without fill and the sign-off's last lines.

Closed for release 2.1: every check of the sign-off command on the filled
GDS; the noise limit, its check and the ECO that meets it on every net; the
hand-off views at both fill bounds with the model check within 20 ps on all
six sets and the port timing summary; timing met with the fill tied to ground
at the slow, typical and fast corners; the project's layout, floorplan, flow,
scan shift, four-state and idle checks and the final-netlist proof; the clock
budgets derived from the timing plan; review findings G1, G2, G4 and G5, and
the checks and specification of G3; release 2.0 rebuilt from its commit (run
34).

Open for release 2.1, each with its reason (the first two are rows of
`signoff/pending`, the project's list of open items):

- The `clk` tree misses its latest insertion delay and register skew at every
  corner and bound: 2.648 ns and 0.388 ns at the slow corner with fill,
  against 2.0 ns and 0.20 ns. The trunk of the specification, section 7.1.1,
  was tried in runs 31 to 40 and broke targets held from release 2.0; a next
  attempt would give the deep clock-gate trees branch cells of their own. The
  committed clock picture therefore shows the tree builder's upper levels,
  not a trunk.
- The sign-off's extraction leaves the metal fill out, a 'tool:' row; the
  timing with fill stands in, on the hand-off parasitics with every fill
  shape tied to ground.
- The noise check estimates coupled noise from the parasitics and the Liberty
  views. It leaves out timing windows, noise passed through a buffer and the
  receivers' dynamic immunity, and the worst nets have little margin (0.297
  and 0.289 of the supply on the router's parasitics against 0.30).
- Mutant 101 survives the sign-off's mutation check, since it shows at no
  port; `make mutant-101-proof` proves that.
- The `rtl` check rests 264 of 58,290 compare points on random cycles.
- Not run: the kit's extra DRC rules, dynamic drop, the protocol models in
  CI, a scan capture test. Power and drop rest on the SRAM's typical view.
- The cases of release 1.1 that stay open hold here too: a frame can leave
  later than 320 cycles in the cases that the specification lists in section
  2 (M4), and the protocol models take the passed-copy rule without its
  2-cycle tolerance.
- The bench holds `LANES` = 4 in its own package, so a change of the top's
  default needs the bench's value changed too.

The hand-off views, in `build/handoff/` after `make handoff`:

| View | File | Made by |
|---|---|---|
| Filled GDS | `tubeworm4.gds` | the final DEF merged with the kit's cell and SRAM layouts |
| Abstract | `tubeworm4.lef` | the final database's abstract writer |
| Final netlist | `tubeworm4.v` | the final database, with scan chains, clock trees, spares, decap and fill cells |
| Parasitics | `tubeworm4_{slow,typ,fast}_fill.spef`, `tubeworm4_{slow,typ,fast}_nofill.spef` | OpenROAD's extraction of the final DEF as the sign-off extracts, with every fill shape tied to ground, and without fill |
| Timing models | `tubeworm4_{slow,typ,fast}_{fill,nofill}.lib` | one session per corner and bound on that SPEF, from constraints without a driving cell; `make model-check` compares them with flat timing |
| Constraints | `tubeworm4_func.sdc`, `tubeworm4_shift.sdc` | each mode's constraints as read on the final layout |
| Port timing | `reports/port_timing_summary.txt` | each receive and merged pin's setup and latest clock to output from `slow_fill`, and its hold and earliest clock to output from `fast_nofill` |

The chip times its setup paths to and from the block on the `slow_fill` model
and its hold paths on the `fast_nofill` model.

## Release 2.0

Release 2.0 is the four-lane block `tubeworm4` at commit 6336018: top module
and GDS cell `tubeworm4`, ID register 0x54570200, CONFIG's lane field 4. Its
sign-off configuration is `signoff/tubeworm4.toml`, which includes the locked
limits `signoff/tubeworm4.limits.toml`, the frozen outline among them. The
sources carry release 1.1's function with `LANES` a parameter of the top, and
`make equivalence-three-lane` proves the RTL at three lanes, with release 1.1's
ID, equal to release 1.1's patched RTL in both directions.

On a fresh clone of commit 6336018 with an empty build folder and an empty
home, run 25 (`make signoff SIGNOFF_FLAGS=--record`) built the layout from the
RTL, wrote every hand-off view with the port timing report, the model check
and the timing with fill, ran the clock report, the project's own checks, the
final-netlist proof and the proof of mutant 101, and ended in SIGNOFF PASS with
28 checks passed after 66 minutes on 14 sign-off cores. The lock check was not
applicable there, because that clone had no copy of the locked limits beside
it. Run 26 (`signoff run signoff/tubeworm4.toml --release` on the same build,
moved beside the locked limits, at commit f21e3cf, which holds run 25's rows)
ended in SIGNOFF PASS with 30 checks passed under the release bars, the lock
check among them, its record check comparing all 26 figures with run 25's.
The sign-off notes that nothing fails under the 'tool:' row on its parasitics
check, which stays, because its extraction still leaves the metal fill out
(tried again in run 23) and the timing with fill stands in for it. Later
commits change only documents, run records and the wording of the pending
row. The run records in `runs/`
(runs 13 to 15, 16, 18 to 22 and 23 to 29) give the faults found and fixed, the
trial layouts, the worst paths with and without fill, the clock report, the
power window and the sign-off's last lines.

Commit 746bc46, a release candidate withdrawn before hand-off, was signed off
on run 15's layout (runs 21 and 22, SIGNOFF PASS), with setup missed by 3.2 ps
on one lane 3 pre-scan path when the fill is tied to ground, a listed miss.
The release commit adds a
sizing stage for the fill. A copy of the routed design is filled as the last
stage fills, extracted with the fill tied to ground, and the cells of the paths
that then miss the flow's setup margin are sized up: 34 cells grew, no cell was
added, 48 neighbours moved and 150 nets were routed again (run 25). Timing with
fill went from -0.003 to +0.246 ns, and the sign-off's setup without fill from
+0.372 to +0.396 ns. The decap share, port cell distances and spare reach of
run 15's layout held (50.9%, 93.2 um and 242.9 um).

On the same clone after run 26, run 28 (`make release-1.1-signoff`) rebuilt
release 1.1 from its commit and signed it off: SIGNOFF PASS with 30 checks
passed, its frozen check and all 21 recorded figures equal to run 10's, as in
run 20 on an earlier clone.

Run 34 rebuilt release 2.0 from its commit (`make release-2.0-signoff`) and
signed it off again: SIGNOFF PASS with 29 checks passed, its record check
equal to run 25 in all 26 figures.

## Release 1.1

Release 1.1 is release 1.0's layout with an ECO, at commit 121702b. It
changes the aligner's start-up rule, so that after a restart with one branch
silent every frame leaves within 320 cycles of its start beat (release 1.0
sent them 1,319 cycles late until an idle gap; finding D1 of the review), sets
the ID register to 0x54570101, ends no scan chain on a receive or merged port
register, and checks the idle properties in every bench run through the
bench's own models of the clock-gate cell and the SRAM. The change is
connected in metal on 17 spare cells of the 1.0 layout: no cell is added,
removed, resized or moved, and 55 nets are rerouted (specification, section 12).

On a fresh clone of commit 121702b with an empty build folder, run 10
(`make eco-signoff SIGNOFF_FLAGS=--record`) built the 1.0 layout, the ECO, its
views and checks and gave SIGNOFF PASS with 30 checks passed, the
frozen check included, and run 11 (`signoff run signoff/tubeworm_eco1.toml
--release` on the same build) gave SIGNOFF PASS with 31 checks passed under the release bars, with
nothing pending. The commits after it up to d802cd2 change only documents and
run records, and later ones move the sources on to release 2.0. The run
record of runs 09 to 11 in `runs/` gives the cells and nets touched, the frozen
figures, the worst paths, the port timing before and after and the sign-off's
last lines.

The current sources rebuild release 1.1 from its own commit, in a work tree
of that commit under `build/releases/1.1/` with its own build folder:
`make release-1.1` builds the 1.0 layout if needed, applies the patch to a
copy of the sources, synthesizes it, makes the ECO and writes every view of
1.1, `make release-1.1-signoff` signs it off, and `make release-1.1-ci` runs
release 1.1's own CI. The make call fails with a message where the clone
lacks the commit. The views, inside the work tree:

| View of 1.1 | File | Made by |
|---|---|---|
| Filled GDS | `build/eco1/handoff/tubeworm.gds` | `make eco-views`, the ECO's final DEF merged with the kit's layouts |
| Abstract | `build/eco1/handoff/tubeworm.lef` | as for 1.0, from the ECO's database |
| Parasitics and timing models per corner | `build/eco1/handoff/tubeworm_{slow,typ,fast}.{spef,lib}` | as for 1.0; `make eco-views` also compares the models with flat timing |
| Final netlist and constraints | `build/eco1/handoff/tubeworm.v`, `tubeworm.sdc` | the ECO's database |

## Release 1.0

Release 1.0 is the design at commit f81b726. On a fresh clone of that commit
with an empty build folder, run 07 (`make signoff SIGNOFF_FLAGS=--record`)
gave SIGNOFF PASS with 29 checks passed and the project's own checks passing,
and run 08 (`signoff run signoff/tubeworm.toml --release` on the same build)
gave SIGNOFF PASS with 30 checks passed under the release bars, with nothing pending. The run record
of runs 07 and 08 in `runs/` keeps the sign-off command's last lines of both
runs.

The current sources rebuild release 1.0 from its own commit, in a work tree
of that commit under `build/releases/1.0/`: `make release-1.0` builds the
layout and every hand-off view, and `make release-1.0-signoff` signs it off.
The views, in the work tree's `build/handoff/`:

| View | File | Made by |
|---|---|---|
| Filled GDS | `tubeworm.gds` | `make gds`, the final DEF merged with the kit's cell and SRAM layouts |
| Abstract | `tubeworm.lef` | the final database's abstract writer |
| Parasitics per corner | `tubeworm_slow.spef`, `_typ`, `_fast` | OpenROAD's extraction of the final DEF as sign-off extracts, without fill coupling |
| Timing models | `tubeworm_slow.lib`, `_typ`, `_fast` | one session per corner on that corner's SPEF; `make model-check` compares them with flat timing |
| Final netlist | `tubeworm.v` | the final database, with scan chains, clock trees, spares, decap and fill cells |
| Constraints | `tubeworm.sdc` | the functional-mode constraints as read on the final layout |
| IR and checklist reports | `doc/ir_drop.rst`, `doc/checklist.rst` at commit f81b726 | from run 07's sign-off reports |

At commit f81b726 the integration notes (`doc/integration.rst`) give
placement, pins, supply currents, the IR share, clocks, resets, port timing,
scan, memory BIST through the TAP and spare cells, with figures from run 07.

## Targets and results

The table below holds each target of the requirements and the specification
against its measured figure for release 2.1 and release 2.0. Release 2.1's
figures come from run 43, its release run, and release 2.0's from run 25,
unless the row names another source. A figure that the RTL or the layout
before routing alone decides is the same in both. `runs/runs.csv` lists every
run.

| Target | Required | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Core clock, slow 1.08 V 125 C with 5% OCV, fill extracted | 160 MHz | without fill +0.380 ns (lane 2 merged decoder), with the fill tied to ground +0.224 ns, every mode and corner | with the fill tied to ground +0.246 ns (lane 3 pre-scan), without fill +0.396 ns, every mode and corner | sign-off slack; timing with fill |
| Hold, every corner | >= 0 | +0.078 ns without fill, +0.084 ns with fill (fast corner) | +0.076 ns without fill, +0.084 ns with fill (fast corner) | sign-off slack; timing with fill |
| APB and TCK | 50 and 20 MHz, asynchronous | as release 2.0 | met, crossings with listed schemes | sign-off slack, crossings |
| Port budgets | rx 2.8 ns in, tx 2.5 ns out, APB 10 ns | met; port skew 52 ps on `clk` at slow | met; port skew 50 ps on `clk` at slow | sign-off sdc, slack, clocks |
| Port registers | beside their pins, within 100 um, no scan chain ending on one | farthest port cell 93.2 um; no chain ends on a port register | farthest port cell 93.2 um; no chain ends on a port register | layout check |
| Placement gate | logic +0.3 ns and SRAM reads +0.25 ns before the tree, reads +0.3 ns after | as release 2.0 | +0.382, +0.316 and +0.572 ns | flow check |
| Latency | <= 320 cycles | as release 2.0 | 317 for paired frames; every start-up case of release 1.1 at most 320 | bench |
| Throughput | 1,278 Mb/s per lane, 5,112 per branch | as release 2.0 | 1,280 Mb/s per lane, 5,120 per branch (5,101.5 with the start-up frames) | sign-off goals |
| Lanes | exactly 4 | as release 2.0 | 4 | sign-off goals |
| Size | about 150,000 synthesized cells, at most 300,000 | as release 2.0 | 150,901 synthesized (run 12), 144,860 without buffers and ties at the sign-off's count | trial synthesis, sign-off size |
| Outline | die 5.424 to 5.435 mm2 (the frozen outline), aspect 1.55 to 1.65 | as release 2.0 | die 2,931.36 x 1,852.20 um (5.429 mm2, 1.583:1), core at 62.0% | sign-off goals, floorplan check |
| Pins | rx west (A above B), tx east, APB/TAP/scan south | as release 2.0 | all 308 on their edges | layout check |
| Grid | Metal5, TopMetal1, TopMetal2; six TopMetal2 feeds per rail, north | as release 2.0 | all three layers; 6 feeds per rail | layout check, sign-off grid |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | as release 2.0 | least gap 40 um | layout check |
| Static IR drop | 1.6% at the workload | 1.18% (14.14 mV) on VDD and 1.13% (13.5 mV) on VSS at 195.66 mW over the busy window | 1.18% (14.13 mV) on VDD and 1.13% (13.51 mV) on VSS at 195.59 mW over the busy window | sign-off ir |
| Signal layers | Metal1 to Metal5 | as release 2.0 | Metal1 to Metal5 | sign-off routing |
| Antennas | none | none | none | sign-off antenna |
| Density after fill | every layer in its windows | passes the kit's density rules | passes the kit's density rules | sign-off drc |
| Decap | >= 50% of free row space | 50.9% | 50.9% | layout check |
| Spare cells | about 1%, every point within 250 um of a group's centre | 0.94%, 60 groups with scan flops tied off, 242.9 um from a centre | 0.94%, 60 groups with scan flops tied off, 242.9 um from a centre | layout check |
| Scan and clock gating | full scan, gating throughout, chains balanced | as release 2.0 | 16 chains (14 of 1,266 flops on `clk`, 68 on `pclk`, 53 on `tck`); shift passes; gated clocks stop in reset and while idle in every bench run | scan shift, bench, idle check |
| Verification | bench, coverage, mutants, gate-level runs | as release 2.0 | 12 runs pass; 99.88% lines, 99.66% branches; 30 of 30 and 19 of 20 mutants; gate-level runs 24 of 24 | sign-off bench, coverage, mutants, gatesim |
| Equivalence | final netlist equal to the RTL | proved | proved | sign-off equiv, rtl; equivalence-final |
| DRC and LVS | clean on the filled GDS | 0 markers; LVS 10 of 10 | 0 markers; LVS 10 of 10 | sign-off drc, lvs |
| Timing models | agree with flat timing within 20 ps | 566 figures at each of the six sets, largest difference 12.5 ps (`scan_in[13]` setup at typ with fill) | 566 figures at each of slow, typical and fast with fill, largest difference 12.5 ps | model check |
| Clock trees | the budgets of specification section 7.1.1 per clock, corner and fill bound | `pclk`, `tck` and every macro offset within budget; `clk` misses its latest insertion delay (2.648 ns at slow with fill against 2.0 ns) and register skew (0.388 ns against 0.20 ns) at every corner and bound, an open item; no macro clocked after its capture registers | the same trees, held then to budgets widened from their own measurements | clock report; flow check |
| Noise on reset, clock and test nets | 0.30 of the supply (specification, section 7.3) | every net within at slow and fast, on both bounds and the router's parasitics: worst test net 0.258 on the hand-off parasitics and 0.297 on the router's, `trst_n` 0.178 | not checked; on its layout 15 to 86 `scan_en` leaves over it (worst 0.543, run 30) | noise check |
| Hand-off parasitics and models | both fill bounds at slow, typical and fast | 6 SPEF and 6 Liberty files, fill tied to ground and no fill | fill tied to ground only | `make handoff` |

## Mutant 101

Mutant 101 removes `last1` from the reset branch of stage 1 in
`tw_mdec_chien`, so that the register keeps its value while reset is held.
At the first edge after release, `last2` takes that value, and a single
spurious pulse runs through `last3` to `out_last` and to the write enable of
`fail`. The pulse writes `fail` with `early_fail` and `missing`, which are
still 0 two cycles after reset, because the key equation cannot raise
`result` that soon and no symbol is yet valid. `out_last` has no reader in
the block. No bench run can therefore tell the mutant from the design.

`make mutant-101-proof` (included from `mutant_proof.mk`, cases in
`tests/cases/mutant_101/`) shows this in two steps:

1. A check on the elaborated block finds no reader of lane 3's Chien
   `out_last` register, while `last3` keeps its reader.
2. SymbiYosys proves, with abc pdr and so for every depth, that a miter of
   the Chien search and its mutant, both driven by one key equation and wired
   as in `tw_dec_merged`, keeps `result_valid`, `early_fail`, `out_start`,
   `out_en`, `out_sym`, `fail` and `count` equal, together with every
   register outside the `last1` to `out_last` chain. The mutant is patched
   from the RTL at build time.

The proof makes the following assumptions:

| Item | Assumption |
|---|---|
| `rst_n` | asserted in the first cycle, any sequence after it |
| Registers with a reset, the mutant's `last1` included | any power-up value, separately in each copy |
| Registers without a reset, and the key equation | the same power-up value in both copies |
| Other inputs | any sequence |
| Clock gates | the gated flops are read as flops on `clk` with the gate's enable |

Reset assertion acts at once and release at the next clock edge, as a
synchronized release does. The self-test requires a counterexample
for `valid1` without its reset, which shows at `out_en` and `out_sym`, and for
the survivor once `out_last` is compared, and requires the reader check to
refuse `last3`. In run 43 the proof took 20 s of wall-clock time (22 s of
process time).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on the RTL, the flow at full size from synthesis through the sizing for fill
and the filled layout with its flow checks (router markers, wiring faults, unconstrained endpoints, slack,
the placement gate and macros clocked after their capture registers), the
sign-off command's early check on the placed design, every hand-off view with
the port timing report, the model check and the timing with fill
(`make -j4 handoff-ci`), the clock report against the clock tree budgets, the
project's floorplan, layout, scan shift, four-state and idle checks (each with
its self-test on a bad case), the equivalence proof of the final netlist
against the RTL, the three-lane proof against release 1.1 with its self-test,
the proof of mutant 101 with its self-test, release 1.1's own CI in a work tree
of its commit (which rebuilds the 1.0 layout and the ECO with their checks),
and the layout check on that rebuilt 1.0 layout with release 1.0's listed
misses (`runs/listed_misses`). The release targets need the clone's history,
so a shallow clone fails them with a message. A fresh clone of the release
commit 6336018 passed `.ci/run` with an empty home in 60 minutes (run 27), with
the sign-off's jobs on 4 cores beside run 25, and a fresh clone of commit
6393697 passed it alone in 63 minutes (run 29).

`make signoff` rebuilds everything from the committed files, writes the
hand-off views with the port timing report, the model check and the timing
with fill, runs the clock report, the project's own checks, the final-netlist
proof and the proof of mutant 101, and then the sign-off command and the
listing of its worst paths. A failing step stops the call before the sign-off
runs. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, grid, scan, placement |
| `make route` | clock trees, global and detailed routing, the wiring ECO |
| `make final` | the noise ECO on the routed design, the sizing for fill on a filled and extracted copy, then fill, final database and extraction |
| `make gds` | the filled GDS with the cells and SRAMs merged in |
| `make picture` | layout pictures |
| `make handoff` | every view in `build/handoff/`, each named after the top cell: the filled GDS, abstract LEF, final netlist, SPEF and a Liberty model at the slow, typical and fast corners with the metal fill tied to ground (`_fill`) and without fill (`_nofill`), and the SDC of each mode |
| `make port-timing` | setup, hold and clock-to-output of every receive and merged pin for each corner and bound, and a summary with hold and the earliest clock to output from `fast_nofill` and setup and the latest from `slow_fill` |
| `make model-check` | the timing models of the six sets against flat timing on the same parasitics, 20 ps tolerance |
| `make timing-with-fill` | setup and hold of each mode at the slow, typical and fast corners on the hand-off parasitics with fill; fails on negative slack |
| `make handoff-ci` | the views, port timing, model check and timing with fill with their self-tests, one thread a session for `make -j4` |
| `make clock-report` | clock insertion delay, register skew and macro offset per clock, corner, fill bound and band against the specification's budgets; a miss passes only within its row of `signoff/pending` |
| `make noise-check` | the peak coupled noise on every reset, clock and test-control net at slow and fast, with the fill tied to ground, without fill and on the router's parasitics, against 0.30 of the supply |
| `make noise-thresholds` | the receivers' thresholds and the noise limits, from ngspice sweeps of the kit's cell netlists (needs ngspice; not run in CI) |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make equivalence-final` | equivalence of the final routed netlist with the RTL |
| `make equivalence-three-lane` | the RTL at three lanes against release 1.1's patched RTL, both ways |
| `make mutant-101-proof`, `make mutant-101-proof-selftest` | the proof that mutant 101 shows at no port, and its bad cases |
| `make own-checks` | layout, scan shift, four-state and idle checks with their bad cases |
| `make early` | the sign-off command's early check on the placed design |
| `make model` | the aligner's Murphi models (needs the Debian package rumur; not run in CI) |
| `make release-1.0`, `make release-1.0-signoff` | release 1.0's layout and views, and its sign-off, from commit f81b726 |
| `make release-1.1`, `make release-1.1-signoff`, `make release-1.1-ci` | release 1.1's ECO and views, its sign-off and its CI, from commit 121702b |
| `make release-2.0`, `make release-2.0-signoff` | release 2.0's layout and views, and its sign-off against run 25's figures, from commit 6336018 |
| `make check-layout-1.0` | the layout check on the rebuilt release 1.0 layout |
| `make doc/layout.png doc/clock_tree.png doc/ir_drop_vdd.png doc/ir_drop_vss.png` | the committed pictures, from a build and its sign-off run |

`build/` holds every result; make it a link to a scratch disk before the first
run if the checkout sits on a small one. A stage reruns when the content of its
inputs changes, not their dates.

## Tools

The project needs the installed `signoff` command (the sign-off), the IHP
SG13G2 PDK under `$PDK_ROOT`, Verilator, OpenROAD, KLayout, Yosys,
ImageMagick, git, Perl and Python 3. The team tools that run synthesis, layout, simulation and
equivalence, their versions and the step each one runs are listed in
`tools/README.rst`; all their commands stand in `tools/`.
