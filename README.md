# Tubeworm-RSM

Tubeworm-RSM is the 1+1 hot-standby Reed-Solomon merger of a microwave backhaul
modem. It takes the two demodulated streams of a space-diversity pair, aligns
their frames by tag, decodes every RS(255,239) codeword three times per lane
(branch A, branch B, and a merged word with erasures where the branches
disagree), and sends one hitless stream with a constant latency of 317 cycles.
It is one flat level, `tubeworm`, in IHP SG13G2 at 160 MHz, with three lanes
(set by trial synthesis), 15 single-port 256x32 SRAMs, an APB3 register file
and memory BIST behind an IEEE 1149.1 TAP.

![Routed layout](doc/layout.png)

The picture is release 1.0's routed layout, which release 1.1 keeps but for 55
rerouted nets.

Two releases stand in this repository. Release 1.0 is built by the flow from
the RTL in `rtl/`. Release 1.1 is an ECO on the 1.0 layout: `eco/release_1_1.patch`
changes the RTL and the bench, and a scripted stage connects the change in
metal on spare cells of the 1.0 layout, with no cell added or moved.

The specification is in `doc/plan.rst` (schedule, floorplan, clocking and
budgets) and `doc/interface.rst` (ports, registers, resets and the behaviour
seen at them). `doc/design_review.rst` keeps the review table,
`doc/integration.rst` the integration notes, `doc/checklist.rst` the tapeout
checklist and `doc/ir_drop.rst` the IR drop report.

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
nothing pending. Later commits change only documents and run records. The run
record of runs 09 to 11 in `runs/` gives the cells and nets touched, the frozen
figures, the worst paths, the port timing before and after and the sign-off's
last lines.

Release 1.0 is built from the committed sources as before (`make handoff`,
`make signoff-1.0`). `make eco-views` builds the 1.0 layout if needed, applies
the patch to a copy of the sources in `build/eco1/source`, synthesizes it,
makes the ECO and writes every view of 1.1, and `make eco-signoff` signs it
off:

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
gave SIGNOFF PASS with 30 checks passed under the release bars, with nothing pending. Later commits
leave release 1.0's RTL and flow as they are, so make still builds this design
from `rtl/` (the layout check and its list of release 1.0's misses, the ECO and
the documents came after it). The run record of runs 07 and 08 in `runs/`
keeps the sign-off command's last lines of both runs.

Every hand-off view is rebuilt from the commit alone with `make handoff`
(which builds the layout first), and `make signoff` rebuilds and signs off
everything:

| View | File in `build/handoff/` | Made by |
|---|---|---|
| Filled GDS | `tubeworm.gds` | `make gds`, the final DEF merged with the kit's cell and SRAM layouts |
| Abstract | `tubeworm.lef` | the final database's abstract writer |
| Parasitics per corner | `tubeworm_slow.spef`, `_typ`, `_fast` | OpenROAD's extraction of the final DEF as sign-off extracts, without fill coupling |
| Timing models | `tubeworm_slow.lib`, `_typ`, `_fast` | one session per corner on that corner's SPEF; `make model-check` compares them with flat timing |
| Final netlist | `tubeworm.v` | the final database, with scan chains, clock trees, spares, decap and fill cells |
| Constraints | `tubeworm.sdc` | the functional-mode constraints as read on the final layout |
| IR and checklist reports | `doc/ir_drop.rst`, `doc/checklist.rst` | from run 07's sign-off reports |

The integration notes (`doc/integration.rst`) give placement, pins, supply
currents, the IR share, clocks, resets, port timing, scan, memory BIST through
the TAP and spare cells, with figures from run 07.

## Targets and results

The table below holds each target of the requirements against its measured
figure for release 1.1. Figures come from run 10, `make eco-signoff` on a fresh
clone of commit 121702b, unless the row names another source; release 1.0's
figures are those of run 07 and are the same unless the last column says
otherwise. `runs/runs.csv` lists every run.

| Target | Required | Measured, release 1.1 | Source | Release 1.0 |
|---|---|---|---|---|
| Core clock, slow 1.08 V 125 C with 5% OCV, fill extracted | 160 MHz | setup +0.525 ns, every mode and corner | sign-off slack | |
| Hold, every corner | >= 0 | +0.068 ns (fast corner) | sign-off slack | |
| APB and TCK | 50 and 20 MHz, asynchronous | met, 653 crossings with listed schemes | sign-off slack, crossings | |
| Uncertainty | 0.2 ns clk, 0.6 ns pclk and tck setup, 50 ps hold | in the constraints | sign-off sdc | |
| Port budgets | rx 2.8 ns in, tx 2.5 ns out, APB 10 ns | met, port skew 74 ps; merged port's latest clock to output 2.747 to 2.988 ns at slow | sign-off sdc, slack, clocks; port timing | 2.747 to 3.405 ns |
| Port registers | beside their pins, within 100 um, no scan chain ending on one | farthest port cell 90.4 um; no chain ends on a port register | layout check | chains 1 and 8 ended on `tx_tag[0]` and `rxa_tag[15]` |
| Placement gate | logic +0.3 ns and SRAM reads +0.25 ns before the tree, reads +0.3 ns after | +0.398, +0.317 and +0.577 ns | flow check (1.0 placement) | |
| Modes | func with BIST at speed, shift at 20 MHz | both timed at every corner | sign-off slack | |
| Latency | <= 320 cycles | 317 for paired frames; every frame after a reset or BIST with one branch silent 317, and at most 320 while it returns at 0 to +-1,000 cycles | bench | 1,319 after a restart with one branch silent |
| Throughput | 1,278 Mb/s per lane | 1,280 Mb/s per lane, 3,840 per branch from the first paired frame (3,826.1 over the whole run with the start-up frames) | sign-off goals | |
| Size | about 110,000 cells | 117,638 synthesized, 112,499 logic cells, 3 lanes, 15 SRAMs | sign-off size | 117,701 synthesized |
| Outline | frozen die 2,530.56 x 1,602.72 um | die 4,055,779 um2, core 2,490.24 x 1,557.36 um, 1.60:1 | sign-off goals, frozen | |
| ECO | metal only, on spare cells | 17 spare cells connected, 0 cells added, removed, resized or moved, 55 nets rerouted, top metals unchanged | sign-off frozen, goals | |
| Pins | rx west (A above B), tx east, APB/TAP/scan south | all 276 on their edges | layout check | |
| Grid | Metal5, TopMetal1, TopMetal2; six TopMetal2 feeds per rail, north | all three layers; 6 feeds per rail | layout check, sign-off grid | |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | least gap 40 um | layout check | |
| Static IR drop | 1.6% at the workload (2% at 1.25x peak) | 0.75% (8.97 mV) on VDD and 0.68% (8.14 mV) on VSS at 125.6 mW | sign-off ir | 0.75% (9.05 mV) at 126.5 mW |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing | |
| Antennas | none | none | sign-off antenna | |
| Density after fill | every layer in its windows | passes the kit's density rules | sign-off drc | |
| Decap | >= 50% of free row space | 55.3% | layout check | |
| Spare cells | about 1%, every point within 250 um | 1.20% placed, 241.1 um; 1,243 left free after the ECO | layout check | |
| Scan and clock gating | full scan, gating throughout | 16 chains, all 13,676 flops of 1.0 (the two ECO registers are not scanned); shift passes; gated clocks stop in reset and while idle, in every bench run | scan flush, bench, idle check | |
| Verification | bench, coverage, mutants, gate-level runs | 12 runs pass; 99.8% lines, 99.0% branches; 29 of 30 and 20 of 20 mutants | sign-off bench, coverage, mutants, gatesim | 29 of 30 and 18 of 20 |
| Equivalence | final netlist equal to the RTL | proved against the patched RTL | sign-off equiv, rtl; equivalence-final | |
| DRC and LVS | clean on the filled GDS | 0 markers; LVS 10 of 10 | sign-off drc, lvs | |
| Timing models | agree with flat timing | 502 figures per corner within 20 ps, largest -11.9 ps (`scan_in[9]` setup, slow) | model check (`make eco-views`) | |

## Status

Closed: every target above for release 1.1. Run 10 gave SIGNOFF PASS on
commit 121702b with the project's own checks passing in the same make call,
run 11 gave SIGNOFF PASS with 31 checks passed under the release bars on the same build, and
`signoff/pending` is empty. A fresh clone of commit 121702b passed `.ci/run` with an empty home in 44 minutes, with the sign-off's jobs on 4 cores. The start-up latency of finding D1, the
merged port's clock-to-output spread and the two sign-off mutant survivors
that the bench now catches (a memory clock-gate enable held open, a reset-free
ring write strobe) are closed by release 1.1.

Open, with their cause:

- The sign-off mutant check leaves one survivor, an evaluator strobe two steps
  early in a branch decoder: its two early loads are overwritten before any
  state leaves the decoder, so no port, cell pin or memory pin shows it. The
  project's idle check, which probes inside the decoder, catches it.
- The two `seen` registers of the ECO are spare flip-flops without scan, so
  they are left out of the scan chains.
- The `rtl` check rests 197 of 44,614 compare points on random cycles.
- The kit's extra DRC rules are not run; power and drop rest on the typical
  SRAM view; the typical timing model is not compared with flat timing.
- A frame can still leave later than 320 cycles in the cases that the
  specification lists in section 2: a shrinking or disabled later branch, a
  copy alone at the slot limit while the other branch is present but neither
  pairs nor passes (beyond the window, silent again after its first frame or
  after two late copies, or with a tag jump), and a passed copy held behind its
  own branch after a tag jump in flight (M4). Each lasts until an idle gap.
- The protocol models take the passed-copy rule without its 2-cycle tolerance.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

For release 1.0 it runs the sign-off command's lock, design, bench, coverage
and mutant checks on the RTL, the flow at full size from synthesis through the
filled layout with its flow checks (router markers, unconstrained endpoints,
slack and the placement gate), the sign-off command's early check on the placed
design, the project's floorplan, layout, scan shift, four-state and idle checks
(each with its self-test on a bad case in `tests/cases/`), and the equivalence
proof of the final netlist against the RTL. For release 1.1 it then runs the
same function checks of `signoff/tubeworm_eco1.toml` on the patched RTL and
bench, the ECO on the 1.0 layout with the plan's self-test, the flow checks
and the project's own checks on the 1.1 layout, and the equivalence proof of
its final netlist against the patched RTL.

`make signoff` rebuilds everything from the committed files and signs off both
releases: `make signoff-1.0` writes the hand-off views, runs the project's own
checks, the port timing report and the check of the timing models against flat
timing, then the sign-off command and the listing of its worst paths, and
`make eco-signoff` does the same for release 1.1 with
`signoff/tubeworm_eco1.toml`, whose `[frozen]` table compares the 1.1 layout
with the 1.0 final DEF. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, grid, scan, placement |
| `make route` | clock trees, global and detailed routing |
| `make final` | fill, final database and extraction |
| `make gds` | the filled GDS with the cells and SRAMs merged in |
| `make picture` | layout pictures |
| `make handoff` | GDS, abstract LEF, per-corner SPEF and Liberty models, final netlist, functional SDC |
| `make port-timing` | setup, hold and clock-to-output of every receive and merged pin, per corner |
| `make model-check` | the timing models against flat timing on the same parasitics, 20 ps tolerance |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make equivalence-final` | equivalence of the final routed netlist with the RTL |
| `make own-checks` | layout, scan shift, four-state and idle checks with their bad cases |
| `make early` | the sign-off command's early check on the placed design |
| `make model` | the aligner's Murphi models (needs the Debian package rumur; not run in CI) |
| `make doc/layout.png doc/ir_drop_vdd.png doc/ir_drop_vss.png` | the committed pictures, from a build and its sign-off run |
| `make eco` | release 1.1: the patched copy of the sources in `build/eco1/source`, its synthesis, the plan and the ECO on the 1.0 layout |
| `make eco-views` | the 1.1 GDS, abstract, per-corner SPEF and models with their check, and port timing, in `build/eco1/` |
| `make eco-checks` | the flow checks, own checks and final-netlist equivalence of 1.1, and the plan's self-test |

`build/` holds every result; make it a link to a scratch disk before the first
run if the checkout sits on a small one.

## Tools

The project needs the installed `signoff` command (the sign-off), the IHP
SG13G2 PDK under `$PDK_ROOT`, Verilator, OpenROAD, KLayout, ImageMagick and
Python 3. The team tools that run synthesis, layout, simulation and
equivalence, their versions and the step each one runs are listed in
`tools/README.rst`; all their commands stand in `tools/`.
