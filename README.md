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

The specification is in `doc/plan.rst` (schedule, floorplan, clocking and
budgets) and `doc/interface.rst` (ports, registers, resets and the behaviour
seen at them). `doc/design_review.rst` keeps the review table,
`doc/integration.rst` the integration notes, `doc/checklist.rst` the tapeout
checklist and `doc/ir_drop.rst` the IR drop report.

## Release 1.0

Release 1.0 is the design at commit f81b726. On a fresh clone of that commit
with an empty build folder, run 07 (`make signoff SIGNOFF_FLAGS=--record`)
gave SIGNOFF PASS with 29 checks passed and the project's own checks passing,
and run 08 (`signoff run signoff/tubeworm.toml --release` on the same build)
gave SIGNOFF PASS with 30 checks passed under the release bars, with nothing pending. The commits
after f81b726 change only documents and run records. The run record of runs 07
and 08 in `runs/` keeps the sign-off command's last lines of both runs.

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
figure. Figures come from run 07, `make signoff` on a fresh clone of commit f81b726,
unless the row names another source. `runs/runs.csv` lists every run.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow 1.08 V 125 C with 5% OCV, fill extracted | 160 MHz | setup +0.525 ns, every mode and corner | sign-off slack |
| Hold, every corner | >= 0 | +0.068 ns (fast corner) | sign-off slack |
| APB and TCK | 50 and 20 MHz, asynchronous | met, 653 crossings with listed schemes | sign-off slack, crossings |
| Uncertainty | 0.2 ns clk, 0.6 ns pclk and tck setup, 50 ps hold | in the constraints | sign-off sdc |
| Port budgets | rx 2.8 ns in, tx 2.5 ns out, APB 10 ns | met, port skew 74 ps | sign-off sdc, slack, clocks |
| Port registers | beside their pins, within 100 um | farthest port cell 90.4 um | layout check |
| Placement gate | logic +0.3 ns and SRAM reads +0.25 ns before the tree, reads +0.3 ns after | +0.398, +0.317 and +0.577 ns | flow check |
| Modes | func with BIST at speed, shift at 20 MHz | both timed at every corner | sign-off slack |
| Latency | <= 320 cycles | 317 for paired frames; every frame after a reset at a 1,000-cycle skew within 319 | bench |
| Throughput | 1,278 Mb/s per lane | 1,280 Mb/s per lane, 3,840 per branch | sign-off goals |
| Size | about 110,000 cells | 117,701 synthesized, 112,546 logic cells, 3 lanes, 15 SRAMs | sign-off size |
| Outline | frozen die 2,530.56 x 1,602.72 um | die 4,055,779 um2, core 2,490.24 x 1,557.36 um, 1.60:1 | sign-off goals, floorplan check |
| Pins | rx west (A above B), tx east, APB/TAP/scan south | all 276 on their edges | layout check |
| Grid | Metal5, TopMetal1, TopMetal2; six TopMetal2 feeds per rail, north | all three layers; 6 feeds per rail | layout check, sign-off grid |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | least gap 40 um | layout check |
| Static IR drop | 1.6% at the workload (2% at 1.25x peak) | 0.75% (9.05 mV) at 126.5 mW | sign-off ir |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing |
| Antennas | none | none | sign-off antenna |
| Density after fill | every layer in its windows | passes the kit's density rules | sign-off drc |
| Decap | >= 50% of free row space | 55.3% | layout check |
| Spare cells | about 1%, every point within 250 um | 1.20%, 241.1 um | layout check |
| Scan and clock gating | full scan, gating throughout | 16 chains, all 13,676 flops; shift passes; gated clocks stop while idle | scan flush, idle check |
| Verification | bench, coverage, mutants, gate-level runs | 12 runs pass; 99.8% lines, 98.9% branches; 29 of 30 and 18 of 20 mutants | sign-off bench, coverage, mutants, gatesim |
| Equivalence | final netlist equal to the RTL | proved | sign-off equiv, rtl; equivalence-final |
| DRC and LVS | clean on the filled GDS | 0 markers; LVS 10 of 10 | sign-off drc, lvs |
| Timing models | agree with flat timing | 502 figures per corner within 20 ps | model check |

## Status

Closed: every target above. Run 07 gave SIGNOFF PASS on commit f81b726 with
the project's own checks passing in the same `make signoff`, run 08 gave
SIGNOFF PASS under the release bars on the same build, and `signoff/pending`
is empty. A fresh clone of commit 38efedd (the same design) passed `.ci/run`
with an empty home in 23 minutes. The placement gate is met after the pre-scan's
zero test was split across its register and its term registers copied
(run 06), and the port registers lie beside their pins. The RTL changed after
freeze in the pre-scan and in the aligner, each for a reason given in the
run records. The outline stays the frozen one.

Open, with their cause:

- The merged port's clock to output spreads over 0.66 ns at the slow corner
  (2.75 to 3.41 ns from the `clk` pin), because `tx_tag[0]`'s register also
  ends scan chain 1 and all 16 `tx_tag` registers feed the selector's logic;
  without `tx_tag[0]` the spread is 0.24 ns (run record of runs 07 and 08, section 3).
- The sign-off mutant check leaves three survivors that no port shows; the
  project's idle check catches all three.
- The `rtl` check rests 197 of 44,587 compare points on random cycles.
- The kit's extra DRC rules are not run; power and drop rest on the typical
  SRAM view; the typical timing model is not compared with flat timing.
- A frame can still leave later than 320 cycles in the cases that the
  specification lists in section 2 (a shrinking or disabled later branch, a
  copy alone at the slot limit while the skew is measured, and a passed copy
  held behind its own branch), each until an idle gap.
- The Murphi models do not include the aligner's passed-copy rule.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on the RTL, the flow at full size from synthesis through the filled layout
with its flow checks (router markers, unconstrained endpoints, slack and the
placement gate), the sign-off command's early check on the placed design, the
project's floorplan, layout, scan shift, four-state and idle checks (each with
its self-test on a bad case in `tests/cases/`), and the equivalence proof of
the final netlist against the RTL.

`make signoff` rebuilds everything from the committed files, writes the
hand-off views, runs the project's own checks, the port timing report and the
check of the timing models against flat timing, then the sign-off command and
the listing of its worst paths. Other targets:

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

`build/` holds every result; make it a link to a scratch disk before the first
run if the checkout sits on a small one.

## Tools

The project needs the installed `signoff` command (the sign-off), the IHP
SG13G2 PDK under `$PDK_ROOT`, Verilator, OpenROAD, KLayout, ImageMagick and
Python 3. The team tools that run synthesis, layout, simulation and
equivalence, their versions and the step each one runs are listed in
`tools/README.rst`; all their commands stand in `tools/`.
