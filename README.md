# Tubeworm-RSM

Tubeworm-RSM is the 1+1 hot-standby Reed-Solomon merger of a microwave backhaul
modem. It takes the two demodulated streams of a space-diversity pair, aligns
their frames by tag, decodes every RS(255,239) codeword three times per lane
(branch A, branch B, and a merged word with erasures where the branches
disagree), and sends one hitless stream with a constant latency of 317 cycles.
It is one flat level in IHP SG13G2 at 160 MHz, with an APB3 register file and
memory BIST behind an IEEE 1149.1 TAP.

The sources build the four-lane block `tubeworm4` (`LANES` = 4, 32-bit beats,
20 single-port 256x32 SRAMs, 5,120 Mb/s coded per branch), release 2.5. Make
also rebuilds the earlier releases from their own commits (see Earlier
releases below).

![Routed layout of tubeworm4](doc/layout.png)

The picture is the routed layout of release 2.5 (run 86) before fill: four lane
bands, lane 0 at the north, each with its strip of five macros along its north
side, and the shared units in the south band.

![Upper levels of the clk tree over the macros](doc/clock_tree.png)

The second picture shows the `clk` tree of the same layout over the macros:
the root net from the `clk` pin at the centre of the west edge (yellow) and
18 `clk` nets of the tree's upper levels, which carry its double-spacing
rule (green).

The specification is in `doc/plan.rst` (schedule, floorplan, clocking, noise
and budgets) and `doc/interface.rst` (ports, registers, resets and the
behaviour seen at them). `doc/design_review.rst` keeps the review table,
`doc/integration.rst` the integration notes, `doc/checklist.rst` the tapeout
checklist and `doc/ir_drop.rst` the IR drop report.

## Status

Release 2.5 is not signed off. Its `clk` tree misses the latest insertion
delay of the specification (section 7.1.1) at every corner and fill bound,
and its register skew at the slow and typical corners: 2.252 ns and
0.271 ns at the slow corner with the fill tied to ground against 2.00 ns and
0.20 ns. Three different attempts on release 2.3's RTL (run 77), two more
changes of the tree on release 2.5's (runs 84 and 85) and the trunk trials
on release 2.0's did not meet the budgets. The project's noise check finds
one clock net, `clknet_3_4_0_clk`, at 0.302 of the supply against 0.30 on
the router's parasitics at the fast corner (0.119 at most on the hand-off
parasitics), after one attempt (run 86). Both misses stand as rows of
`signoff/pending`, and the design is not signed off while they stand.
The sign-off command itself passed on the layout: run 87 ended in SIGNOFF
PASS with 29 checks passed. Its own checks do not hold the tree's budgets or
the noise limit, which the project's clock report and noise check pass only
within the listed rows. No release pass and no CI trial on a fresh clone
were run on release 2.5.

The figures below come from run 86, the layout of release 2.5 with its flow
check, hand-off views, clock report and noise check, and run 87, `make
signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8` on commit 1e99b64 in the
same build folder, unless a row names another run. Later commits change
only documents, pictures, run records, the sign-off record of run 87 and
the text of the 'tool:' row. `runs/runs.csv` lists every run,
and the records in `runs/` give the causes, fixes and figures of each.

## Release 2.5

Release 2.5 is `tubeworm4` with ID register 0x54570205. It repairs the one
open fault of release 2.4's aligner and lays the block out again:

- A copy of a frame that left without its branch, beyond the aligner's
  record of 4,080 cycles, is late however many tag restarts fall within the
  lag. Release 2.4 kept the run of releases without a branch as its last
  four sequences, so with four or more restarts within the lag the later
  branch's copies of the oldest frames started a new sequence and left a
  second time. The aligner now keeps for each branch a signed count that
  goes up by each release without it and down by each of its start beats.
  A release that carries the branch sets the count to minus the branch's
  start beats after the released copy's own, 4,096 cycles without a start
  beat on either branch clear it, and while it is above 0 a copy that does
  not continue the sequence and has no partner waiting is late (interface
  specification, section 4.1 rule 6).

The interface specification also states two rules as release 2.4's RTL
already behaves: while the skew is measured, a copy that continues the
sequence leaves at once when the other branch's oldest copy is more than 8
tags ahead, and a release whose copies were all cut exempts a copy of its
tag by the cycle in which that copy would be dropped.

The layout flow is release 2.4's with four changes:

- The lane bands take whole rows by largest remainder once the south band
  has its share. Rounded one by one, they had left the smaller aligner's
  south band 5 um short.
- Two more rounds of the wiring mend move a faulty net's driver a row north
  and then south, for a ring that the moves east keep.
- Each SRAM macro's clock pins hang on the first buffer below its wrapper's
  clock gate, and a weak leaf that clocks a moved gate is sized up to
  `sg13g2_buf_8`. The macro on the gate itself had led the registers' mean
  by 0.554 ns, over the 0.50 ns macro offset (run 84); it is 0.407 ns now.
- The last noise round sizes up by one step the tree buffer of each clock
  net still on its list, which took a leaf at 0.335 of the supply within
  the limit (run 86).

The record of runs 81 to 87 in `runs/` gives the bench cases before and
after the repair, the layouts and the sign-off. `make release-2.4` rebuilds
release 2.4 from its commit.

## Targets and results

The table below holds each target of the requirements and the specification
against its measured figure for release 2.5, from runs 86 and 87.

| Target | Required | Release 2.5 | Source |
|---|---|---|---|
| Core clock, slow 1.08 V 125 C with 5% OCV, fill extracted | 160 MHz | without fill +0.313 ns, with the fill tied to ground +0.136 ns, every mode and corner | sign-off slack; timing with fill |
| Hold, every corner | >= 0 | +0.079 ns without fill, +0.083 ns with fill (fast corner) | sign-off slack; timing with fill |
| APB and TCK | 50 and 20 MHz, asynchronous | met, crossings with listed schemes | sign-off slack, crossings |
| Port budgets | rx 2.8 ns in, tx 2.5 ns out, APB 10 ns | met; port skew on `clk` at slow 63 ps in `func` and 64 ps in `shift` | sign-off sdc, slack, clocks |
| Port registers | beside their pins, within 100 um, no scan chain ending on one | farthest port cell 83.4 um; no chain ends on a port register | layout check |
| Placement gate | logic +0.3 ns and SRAM reads +0.25 ns before the tree, reads +0.3 ns after | +0.377 ns, +0.317 ns and +0.473 ns | flow check |
| Latency | <= 320 cycles | 317 for paired frames; every case of the bench within 320 but those that the specification lists in section 2 | bench |
| Throughput | 1,278 Mb/s per lane, 5,112 per branch | 1,280 Mb/s per lane, 5,120 per branch (5,101.5 with the start-up frames) | sign-off goals |
| Lanes | exactly 4 | 4 | sign-off goals |
| Size | about 150,000 synthesized cells, at most 300,000 | 157,106 synthesized, 150,622 at the sign-off's count | sign-off size |
| Outline | die 5.424 to 5.435 mm2 (the frozen outline), aspect 1.55 to 1.65 | die 2,931.36 x 1,852.20 um (5.429 mm2, 1.583:1), core at 63.8% | sign-off goals, floorplan check |
| Pins | rx west (A above B), tx east, APB/TAP/scan south | all 308 on their edges | layout check |
| Grid | Metal5, TopMetal1, TopMetal2; six TopMetal2 feeds per rail, north | all three layers; 6 feeds per rail | layout check, sign-off grid |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | least gap 40 um | layout check |
| Static IR drop | 1.6% at the workload | 1.257% (15.1 mV) on `VDD`, 1.170% (14.0 mV) on `VSS` | sign-off power, ir |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing |
| Antennas | none | none | sign-off antenna |
| Density after fill | every layer in its windows | passes the kit's density rules | sign-off drc |
| Decap | >= 50% of free row space | 54.97% (594,762 of 1,081,958 um2) | layout check |
| Spare cells | about 1%, every point within 250 um of a group's centre | 0.82%, 55 groups with scan flops tied off, 244.5 um from a centre | layout check |
| Scan and clock gating | full scan, gating throughout, chains balanced | 16 chains (14 of 1,339 or 1,340 flops on `clk`, 71 on `pclk`, 53 on `tck`); shift passes; gated clocks stop in reset and while idle in every bench run | scan shift, bench, idle check |
| Verification | bench, coverage, mutants, gate-level runs | 12 runs pass; coverage 99.89% of lines and 99.47% of branches; mutants 30 of 30, and 19 of 20 in control logic (the survivor is mutant 102, proved unobservable); gate-level runs 24 of 24 | sign-off bench, coverage, mutants, gatesim |
| Equivalence | final netlist equal to the RTL | equal to the synthesized netlist (`equiv` 6 of 6 items); against the RTL `rtl` 7 of 7 items; `make equivalence-final` equivalent | sign-off equiv, rtl; equivalence-final |
| DRC and LVS | clean on the filled GDS | DRC 0 markers (590 rules with density); LVS 298,873 instances and 180,804 nets compared, 0 faults | sign-off drc, lvs |
| Timing models | agree with flat timing within 20 ps | 567 figures at each of the six sets, 0 failures | model check |
| Clock trees | the budgets of specification section 7.1.1 per clock, corner and fill bound | **missed**: `clk` latest insertion delay 2.252 ns and register skew 0.271 ns at slow with fill, against 2.00 and 0.20 ns, the insertion delay over its budget at every corner and bound and the skew at slow and typ; `pclk`, `tck` and every macro offset within budget (0.407 ns of 0.50 at slow with fill); no macro clocked after its capture registers | clock report; flow check |
| Noise on reset, clock and test nets | 0.30 of the supply (specification, section 7.3) | **missed** by one net: `clknet_3_4_0_clk` at 0.302 on the router's parasitics at fast; every other net within at slow and fast, on both bounds and the router's parasitics: worst test net 0.267 and reset net 0.227, on the router's parasitics at fast, and every clock net at 0.119 or less on the hand-off parasitics | noise check |
| Hand-off parasitics and models | both fill bounds at slow, typical and fast | 6 SPEF and 6 Liberty files, fill tied to ground and no fill | `make handoff` |

## Open items

Each item below is open for release 2.5.

- The `clk` tree misses its latest insertion delay at every corner and fill
  bound and its register skew at the slow and typical corners (row
  `project:clock_report_2_5` of `signoff/pending`): 2.252 ns and 0.271 ns at
  the slow corner with the fill tied to ground, against 2.00 ns and 0.20 ns
  (run 86). The bulk of the tree arrives at about 2.11 ns, since the upper
  nets that the tree builder lays run 1.4 to 2.2 mm across the core, so the
  insertion budget needs another top of the tree. The latest registers are
  lane 2's merged Chien registers. Three different attempts on release 2.3's
  RTL (run 77), two changes of the tree on release 2.5's (runs 84 and 85)
  and a trunk laid out from the floorplan on release 2.0's RTL (runs 31 to
  40) did not meet the budgets. The sign-off's own checks do not hold these
  budgets, so the miss stands beside the sign-off's verdict, and the design
  is not signed off while it stands.
- The project's noise check finds `clknet_3_4_0_clk`, a third-level net of
  the `clk` tree driven by a `sg13g2_buf_16`, at 0.302 of the supply against
  0.30 on the router's parasitics at the fast corner (row
  `project:noise_2_5`, run 86); on the hand-off parasitics every clock net
  is at 0.119 or less. The last noise round's sizing of clock buffers took
  the three clock nets over the limit in run 85 to this one, whose driver is
  already the strongest. Spacing or shielding the tree's upper nets was not
  tried, so this is one attempt, not three.
- The setup margin with the fill tied to ground is thinner than release
  2.4's, +0.136 ns at slow against +0.218 ns, and the flow check's hold
  margin at fast is +0.021 ns against +0.060 ns (runs 86 and 79).
- The flow's own decap guard divides by the free row area after the repair
  on the global routes, while the layout check divides by the free row area
  at placement, and no check holds the corridors' density once their limit
  is removed on the global routes.
- The sign-off's extraction leaves the metal fill out, a 'tool:' row of
  `signoff/pending`. `make timing-with-fill` stands in, on the hand-off
  parasitics with the fill tied to ground (+0.136 ns of setup at slow, run
  86). Tried again on release 2.5's layout (run 87), the capacitance entries
  of the sign-off's slow SPEF sum to 1,565,886, the same as the hand-off's
  extraction without fill, against 1,691,269 with every fill shape tied to
  ground (both in the files' own unit).
- The count that makes a copy beyond the record late assumes that both
  branches carry the same frames in the same order. Found by reasoning, not
  driven by the bench:
  - A frame that the running branch does not deliver, while the later
    branch does, is a start beat of the later branch for which no release
    went without it, so the count falls one short. At the end of a replay
    beyond the record, the later branch's last copies then go by their tags
    alone, and one that lies in an earlier sequence than the current one
    leaves again.
  - A branch that loses frames while it is silent returns with a count
    above 0: its copies that do not continue the sequence are dropped as
    late until the count is used up, which matters when the other branch
    stopped meanwhile, or when the branch comes back earlier than the other
    at a tag restart (its first copies then leave with the other branch
    alone). 4,096 cycles without a start beat on either branch clear it.
  - A copy resent with the tag of a cut copy, or a start beat without a
    frame, counts as a frame of the branch.
  - The count stops at -32,767 and 32,767 frames.
- The noise check estimates coupled noise from the parasitics and the
  Liberty views. It leaves out timing windows, noise passed through a buffer
  and the receivers' dynamic immunity.
- Mutant 101 (102 in the draws of releases 2.2 to 2.5) survives the
  sign-off's mutation check, since it shows at no port. `make
  mutant-101-proof` proves that.
- A frame can leave later than 320 cycles in the cases that the
  specification lists in section 2, and the protocol models take the
  passed-copy rule without its 2-cycle tolerance. The pipeline model leaves
  out cut copies, and the message model has no release record or run count,
  so neither holds the repairs of releases 2.4 and 2.5.
- A branch that sends again one of its own frames more than 8 tags behind
  the last release, after releases that carried it, starts a new sequence,
  since that cannot be told from a tag restart.
- The crossing assertions of the CTRL handshake and of the snapshot check
  the order of events in zero-delay simulation, not the reset tree's skew.
- Not run: the kit's extra DRC rules, dynamic drop, the protocol models in
  CI, a scan capture test, a release pass and a CI trial of release 2.5.
  Power and drop rest on the SRAM's typical view.
- The bench holds `LANES` = 4 in its own package, so a change of the top's
  default needs the bench's value changed too.

## Hand-off views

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

## Earlier releases

Make rebuilds each earlier release from its own commit, in a work tree of
that commit under `build/releases/`, whose documents describe it.

| Release | Commit | Block | Rebuild | Sign-off of the rebuild |
|---|---|---|---|---|
| 1.0 | f81b726 | `tubeworm`, 3 lanes | `make release-1.0` | `make release-1.0-signoff` |
| 1.1 | 121702b | `tubeworm`, an ECO on the 1.0 layout | `make release-1.1`, `make release-1.1-ci` | `make release-1.1-signoff` |
| 2.0 | 6336018 | `tubeworm4`, 4 lanes | `make release-2.0` | `make release-2.0-signoff`, against run 25 |
| 2.1 | 3259f87 | `tubeworm4`, 2.0's RTL with the noise ECO | `make release-2.1` | `make release-2.1-signoff`, against run 43 |
| 2.2 | 0e6b7ad | `tubeworm4`, ten repairs of the RTL, laid out again | `make release-2.2` | `make release-2.2-signoff`, against run 66 |
| 2.3 | eefdfa3 | `tubeworm4`, five repairs of the aligner, laid out again | `make release-2.3` | `make release-2.3-signoff`, against run 74 |
| 2.4 | 304c2c5 | `tubeworm4`, three repairs of the aligner, laid out again | `make release-2.4` | `make release-2.4-signoff`, against run 80 |

A shallow clone lacks these commits, and make then fails with a message.

## Mutant 101

Mutant 101, numbered 102 in the draws of releases 2.2 to 2.5, removes `last1`
from the reset branch of stage 1 in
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
refuse `last3`. The reader check elaborates the block without its
assertions. In run 74 the proof took 17 s of wall-clock time.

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
noise check, the project's floorplan, layout, scan shift, four-state and idle
checks (each with its self-test on a bad case), the equivalence proof of the
final netlist against the RTL, the three-lane proof of release 2.1's RTL
against release 1.1 with its self-test, the proof of mutant 101 with its
self-test, release 1.1's own CI in a work tree of its commit (which rebuilds
the 1.0 layout and the ECO with their checks), the layout check on that
rebuilt 1.0 layout with release 1.0's listed misses (`runs/listed_misses`),
and the rebuild of release 2.0's layout and views from its commit. The
release targets need the clone's history, so a shallow clone fails them with
a message. The last trial of `.ci/run` on a fresh clone with an empty home
was of release 2.3 at commit fc40101 (run 76): it passed in 5,639 s at 14
cores, and its final DEF equals run 73's but for its header.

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
| `make final` | the noise ECO on the routed design, the sizing for fill on a filled and extracted copy, the second and last noise rounds, then fill, final database and extraction |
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
| `make equivalence-three-lane` | release 2.1's RTL at three lanes against release 1.1's patched RTL, both ways |
| `make mutant-101-proof`, `make mutant-101-proof-selftest` | the proof that mutant 101 shows at no port, and its bad cases |
| `make own-checks` | layout, scan shift, four-state and idle checks with their bad cases |
| `make early` | the sign-off command's early check on the placed design |
| `make model` | the aligner's Murphi models (needs the Debian package rumur; not run in CI) |
| `make release-1.0`, `make release-1.0-signoff` | release 1.0's layout and views, and its sign-off, from commit f81b726 |
| `make release-1.1`, `make release-1.1-signoff`, `make release-1.1-ci` | release 1.1's ECO and views, its sign-off and its CI, from commit 121702b |
| `make release-2.0`, `make release-2.0-signoff` | release 2.0's layout and views, and its sign-off against run 25's figures, from commit 6336018 |
| `make release-2.1`, `make release-2.1-signoff` | release 2.1's layout and views, and its sign-off against run 43's figures, from commit 3259f87 |
| `make release-2.2`, `make release-2.2-signoff` | release 2.2's layout, views and their checks, and its sign-off against run 66's figures, from commit 0e6b7ad |
| `make release-2.3`, `make release-2.3-signoff` | release 2.3's layout, views and their checks, and its sign-off against run 74's figures, from commit eefdfa3 |
| `make release-2.4`, `make release-2.4-signoff` | release 2.4's layout, views and their checks, and its sign-off against run 80's figures, from commit 304c2c5 |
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
