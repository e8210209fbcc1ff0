# Tubeworm-RSM

Tubeworm-RSM is the 1+1 hot-standby Reed-Solomon merger of a microwave backhaul
modem. It takes the two demodulated streams of a space-diversity pair, aligns
their frames by tag, decodes every RS(255,239) codeword three times per lane
(branch A, branch B, and a merged word with erasures where the branches
disagree), and sends one hitless stream with a constant latency of 317 cycles.
It is one flat level in IHP SG13G2 at 160 MHz, with an APB3 register file and
memory BIST behind an IEEE 1149.1 TAP.

The sources build the four-lane block `tubeworm4` (`LANES` = 4, 32-bit beats,
20 single-port 256x32 SRAMs, 5,120 Mb/s coded per branch), release 2.6. Make
also rebuilds the earlier releases from their own commits (see Earlier
releases below).

![Routed layout of tubeworm4](doc/layout.png)

The picture is the routed layout of release 2.6 (run 109) before fill: four lane
bands, lane 0 at the north, each with its strip of five macros along its north
side, and the shared units in the south band.

![Upper levels of the clk tree over the macros](doc/clock_tree.png)

The second picture shows the `clk` tree of the same layout over the macros:
the root net from the `clk` pin at the centre of the west edge (yellow) and
the `clk` nets that carry a double-spacing rule (green): the tree's upper
levels and every inner net that drives tree cells alone.

The specification is in `doc/plan.rst` (schedule, floorplan, clocking, noise
and budgets) and `doc/interface.rst` (ports, registers, resets and the
behaviour seen at them). `doc/design_review.rst` keeps the review table,
`doc/integration.rst` the integration notes, `doc/checklist.rst` the tapeout
checklist and `doc/ir_drop.rst` the IR drop report.

## Status

Release 2.6 is not signed off. Its `clk` tree misses the latest insertion
delay and the register skew of the specification (section 7.1.1) at every
corner and fill bound: 2.390 ns and 0.332 ns at the slow corner with the
fill tied to ground against 2.00 ns and 0.20 ns, and 0.213 ns of skew at
the typical corner against 0.18 ns. The insertion delay at slow is below
the 2.412 ns of the layout before the aligner's last mend but above the
2.323 ns of release 2.6's first layout, and the skew is above that
layout's 0.251 ns and 0.194 ns. The miss stands as row
`project:clock_report_2_6` of `signoff/pending` with the attempts made on
this netlist and the cause, and the design is not signed off while it
stands. The sign-off of this layout, run 111, did not finish. The kernel
ended it for lack of memory after 14 of its checks had passed (`lock`,
`design`, `size`, `placement`, `structure`, `grid`, `antenna`, `macros`,
`crossings`, `equiv`, `electrical`, `parasitics`, `slack` and `corners`),
so it gives no verdict. The last finished sign-off is run 102 (SIGNOFF
PASS, 29 checks passed) on the layout of the aligner before its last mend
(run 101, commits 515709f and 248683d). Every reset, clock and test net is
within the noise limit (section 7.3). No release pass was run on release
2.6.

The figures below come from run 109, the layout of release 2.6 with the
mended aligner at commit beb2ae8, with its flow check, hand-off views,
clock report, noise check and the project's own checks, and from the
checks of run 111, `signoff run signoff/tubeworm4.toml -j 14 --record` on
that layout at commit beb2ae8, that finished before it ended. A row whose
sign-off check did not finish gives run 102's figure of the layout before
the mend and says so. The layout and sign-off of the aligner before its
last mend are runs 101 and 102 (commits 515709f and 248683d).
`runs/runs.csv` lists every run, and the records in `runs/` give the
causes, fixes and figures of each.

## Release 2.6

Release 2.6 is `tubeworm4` with ID register 0x54570206. It repairs the
rule by which release 2.5's aligner judged a copy beyond its record, and
lays the block out again:

- A copy beyond the record is late when its tag lies in a stretch of
  frames that left the record without its branch (interface
  specification, section 4.1 rule 6). Each branch keeps up to four
  stretches of consecutive tags, which a record entry enters when it
  expires. A released copy of the branch removes the stretches that it has
  passed, and one in a gap of up to 8 tags beside a stretch keeps the
  rest, since the other branch missed that frame. Release 2.5's count of
  releases less start beats is gone. It made a branch's new frames late
  after releases while it was silent, and let frames leave twice when the
  other branch had missed frames or a start beat carried no frame.
- The stretches' ring is read in unsigned two-bit arithmetic, so the RTL
  and both netlists see all four stretches. A `tags` case holds copies in
  the third stretch and across the ring's wrap (tags 44000 on).
- Synthesis runs at its highest effort, which keeps the netlist with all
  four stretches within 2 points of the frozen outline's 62% starting
  utilization (157,201 cells, 63.98%).
- Of the two branches' oldest waiting copies, one that continues the
  sequence goes before a serially lower one that starts a new sequence
  (section 4.1, rules 5 and 6). Beyond the window the later branch's copy
  of a frame that the earlier branch missed therefore no longer holds the
  earlier branch's copies until they reach the slot limit.
- A released copy keeps every stretch that starts serially above its tag,
  and a released copy that follows every stretch clears only the record
  entries that are not serially above its tag. A copy of a frame that the
  other branch missed, with any number of missed frames in a row, thus no
  longer lets the frames after the gap leave again.

The layout flow is release 2.5's with three changes:

- Every `clk` tree net that drives tree cells alone carries the
  double-spacing rule, which the builder had laid only on the upper five
  levels. Release 2.5's `clknet_3_4_0_clk`, one level below them, had
  coupled 0.302 of the supply.
- The metal fill keeps twice its clearance, 0.84 um, from clock wires.
  Grounded fill beside them had slowed the tree by 0.10 to 0.24 ns at
  slow, unevenly from register to register.
- The last noise round gives reset and test nets an 8x driver, for a test
  net that the spacing rule's reroute had taken to 0.304.

The layout of the mended aligner adds three more:

- The `clk` tree is built without a skew bound, which the builder had
  spent on purpose.
- The inner buffers of every gated `clk` branch whose latest register lies
  beyond the 99th percentile of the `clk` sinks are sized up to
  `sg13g2_buf_8`.
- The routing repair has a sixth and a seventh round, the last of which
  gives a cell another drive of its family when a ring joins two fingers
  of one of its pins.

The records of runs 88 to 97, 98 to 104 and 105 to 112 in `runs/` give the
bench cases before and after the repairs, the trials of the flow changes
and of synthesis, the layouts and the sign-offs. `make release-2.5`
rebuilds release 2.5 from its commit.

## Targets and results

The table below holds each target of the requirements and the specification
against its measured figure for release 2.6, from runs 109 and 111.

| Target | Required | Release 2.6 | Source |
|---|---|---|---|
| Core clock, slow 1.08 V 125 C with 5% OCV, fill extracted | 160 MHz | without fill +0.283 ns, with the fill tied to ground +0.130 ns, every mode and corner | sign-off slack; timing with fill |
| Hold, every corner | >= 0 | +0.067 ns without fill, +0.094 ns with fill (fast corner) | sign-off slack; timing with fill |
| APB and TCK | 50 and 20 MHz, asynchronous | met, crossings with listed schemes | sign-off slack, crossings |
| Port budgets | rx 2.8 ns in, tx 2.5 ns out, APB 10 ns | met; port skew on `clk` at slow not measured, as the sign-off's `clocks` check did not finish in run 111 (50 ps in `func` and 67 ps in `shift` on run 101's layout, run 102) | sign-off sdc, slack, clocks |
| Port registers | beside their pins, within 100 um, no scan chain ending on one | farthest port cell 92.4 um; no chain ends on a port register | layout check |
| Placement gate | logic +0.3 ns and SRAM reads +0.25 ns before the tree, reads +0.3 ns after | +0.329 ns, +0.317 ns and +0.455 ns | flow check |
| Latency | <= 320 cycles | 317 for paired frames; every case of the bench within 320 but those that the specification lists in section 2 | bench |
| Throughput | 1,278 Mb/s per lane, 5,112 per branch | 1,280 Mb/s per lane, 5,120 per branch (5,101.5 with the start-up frames) | sign-off goals |
| Lanes | exactly 4 | 4 | sign-off goals |
| Size | about 150,000 synthesized cells, at most 300,000 | 157,201 synthesized, within the sign-off's `size` limits (run 111) | sign-off size |
| Outline | die 5.424 to 5.435 mm2 (the frozen outline), aspect 1.55 to 1.65 | die 2,931.36 x 1,852.20 um (5.429 mm2, 1.583:1), core at 63.98% | sign-off goals, floorplan check |
| Pins | rx west (A above B), tx east, APB/TAP/scan south | all 308 on their edges | layout check |
| Grid | Metal5, TopMetal1, TopMetal2; six TopMetal2 feeds per rail, north | all three layers; 6 feeds per rail | layout check, sign-off grid |
| TopMetal2 spacing | 5 um beside lines over 5 um wide, over 50 um | least gap 40 um | layout check |
| Static IR drop | 1.6% at the workload | not measured, as the sign-off's `ir` check did not finish in run 111 (1.240% on `VDD` and 1.159% on `VSS` on run 101's layout, run 102) | sign-off power, ir |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | sign-off routing |
| Antennas | none | none | sign-off antenna |
| Density after fill | every layer in its windows | passes the kit's density rules | sign-off drc |
| Decap | >= 50% of free row space | 53.96% (571,171 of 1,058,470 um2) | layout check |
| Spare cells | about 1%, every point within 250 um of a group's centre | 0.81%, 55 groups with scan flops tied off, 241.6 um from a centre | layout check |
| Scan and clock gating | full scan, gating throughout, chains balanced | 16 chains (14 of 1,340 or 1,341 flops on `clk`, 71 on `pclk`, 53 on `tck`); shift passes; gated clocks stop in reset and while idle in every bench run | scan shift, bench, idle check |
| Verification | bench, coverage, mutants, gate-level runs | 12 runs pass on the RTL; coverage 99.89% of lines and 99.69% of branches; mutants 30 of 30, and 19 of 20 in control logic (survivor 102, proved unobservable), both run 106; gate-level runs not finished in run 111 (24 of 24 on run 101's netlists, run 102) | sign-off bench, coverage, mutants, gatesim |
| Equivalence | final netlist equal to the RTL | equal to the synthesized netlist (`equiv` 6 of 6 items, run 111); the sign-off's `rtl` check did not finish; `make equivalence-final` equivalent | sign-off equiv, rtl; equivalence-final |
| DRC and LVS | clean on the filled GDS | not run on run 109's layout, as the sign-off's `drc` and `lvs` checks did not finish in run 111 (DRC 0 markers and LVS 0 faults on run 101's layout, run 102) | sign-off drc, lvs |
| Timing models | agree with flat timing within 20 ps | 567 figures at each of the six sets, 0 failures | model check |
| Clock trees | the budgets of specification section 7.1.1 per clock, corner and fill bound | **missed**: `clk` latest insertion delay 2.390 ns and register skew 0.332 ns at slow with fill, against 2.00 and 0.20 ns; both over their budgets at every corner and bound (0.213 ns of skew at typ and 0.201 ns at fast with fill); `pclk`, `tck` and every macro offset within budget (0.302 ns of 0.50 at slow with fill); no macro clocked after its capture registers | clock report; flow check |
| Noise on reset, clock and test nets | 0.30 of the supply (specification, section 7.3) | met on every net at slow and fast, on both bounds and the router's parasitics: worst clock net 0.277 and test net 0.254 at fast and reset net 0.238 at slow, on the router's parasitics; every clock net at 0.127 or less on the hand-off parasitics | noise check |
| Hand-off parasitics and models | both fill bounds at slow, typical and fast | 6 SPEF and 6 Liberty files, fill tied to ground and no fill | `make handoff` |

## Open items

Each item below is open for release 2.6.

- The sign-off of run 109's layout (run 111) did not finish, so that
  layout is not signed off. Its gate-level runs, DRC, LVS, power, drop and
  port skew were not measured on it. The last finished sign-off is run 102
  on the layout of the aligner before its last mend (run 101).
- The `clk` tree misses its latest insertion delay and its register skew
  at every corner and fill bound (row `project:clock_report_2_6` of
  `signoff/pending`): 2.390 ns and 0.332 ns at the slow corner with the
  fill tied to ground, against 2.00 ns and 0.20 ns, and 0.213 ns and
  0.201 ns of skew at typ and fast with fill against 0.18 and 0.16 ns
  (run 109). The insertion delay at slow is below the 2.412 ns of the
  layout before the aligner's last mend, but above release 2.6's first
  layout's 2.323 ns, and the skew is above that layout's 0.251 ns and
  0.194 ns. A few leaves set the skew at either end, since 99% of the
  registers arrive within 2.085 to 2.265 ns. The latest are lane 1's
  branch-B decoder registers `packed_word[20]` to `packed_word[30]`, on an
  ungated leaf of the main tree below two levels of `sg13g2_buf_2`, which
  the sizing of late gated branches does not reach, and the earliest is
  lane 0's merged key-equation register `omega[67]`. On the layout before
  the mend the same flow changes gave 2.203 ns and 0.257 ns (run 108), and
  a second layout of this netlist that also sized the leaves of late gated
  branches gave 2.306 ns and 0.305 ns, with 0.268 ns at typ (run 110).
  Sizing every weak tree buffer above a late register, gated or not,
  broke setup at slow (-0.238 ns at the flow check, run 112). The
  sign-off's own checks do not hold these budgets, so the miss stands
  beside the sign-off's verdict, and the design is not signed off while it
  stands.
- Thin margins on run 109: the flow check's setup at slow is +0.116 ns and
  its hold at fast +0.069 ns, and timing with fill gives +0.130 ns of setup
  at slow. The worst clock net's noise on the router's parasitics at fast
  is 0.277 of the supply against 0.30.
- The starting utilization of run 107's netlist is 63.98% against the
  frozen outline's 62% +- 2, so any growth of the netlist moves the
  floorplan outside its limit.
- The flow's own decap guard divides by the free row area after the repair
  on the global routes, while the layout check divides by the free row area
  at placement, and no check holds the corridors' density once their limit
  is removed on the global routes.
- The sign-off's extraction leaves the metal fill out, a 'tool:' row of
  `signoff/pending`. `make timing-with-fill` stands in, on the hand-off
  parasitics with the fill tied to ground (+0.130 ns of setup at slow, run
  109). On release 2.6's layout before the aligner's last mend the sign-off's
  `parasitics` check notes that nothing fails under the row in its
  version 1.6d, but its slow SPEF of run 104 equals the hand-off's
  extraction without fill line for line but for the date (1,557.114 in
  the files' unit of 1.12 pF, against 1,679.559 with the fill tied to
  ground), so the row stays.
- The stretches that make a copy beyond the record late have limits,
  found by reasoning and not driven by the bench:
  - Four stretches of up to 64 tags hold the frames beyond the record that
    a branch has not passed. A release that finds them full is not kept,
    so with more tag restarts or missed frames than that within the lag a
    later copy of its frame leaves again.
  - The tag alone decides, so a new frame whose tag repeats one of a
    stretch that its branch has not passed, after a tag restart, is
    dropped as late.
  - A released copy keeps every stretch that starts serially above its
    tag. After a tag restart to lower tags, the stretches of the old tags
    therefore stay until the branch's tags reach them or a silence clears
    them, and they take ring places from later frames.
  - 255 releases without a start beat of a branch clear its stretches, and
    so do 4,096 cycles without a start beat on either branch. A branch that
    is silent for that long, or whose partner misses 15 or more frames in a
    row while it is itself silent, and then sends frames that left
    meanwhile, sends them again.
- Beyond the window, the later branch's copy of a frame that the earlier
  branch missed waits behind the earlier branch's copies and is dropped at
  the slot limit while they keep coming, so that frame is not sent (as in
  the `tags` case of A 4,000 cycles behind, where the reference model
  predicts the drop). It follows from rule 5 of the interface
  specification.
- The noise check estimates coupled noise from the parasitics and the
  Liberty views. It leaves out timing windows, noise passed through a buffer
  and the receivers' dynamic immunity.
- Mutant 101 (102 in the draws of releases 2.2 to 2.6) survives the sign-off's mutation check,
  since it shows at no port. `make mutant-101-proof` proves that.
- A frame can leave later than 320 cycles in the cases that the
  specification lists in section 2, and the protocol models take the
  passed-copy rule without its 2-cycle tolerance. The pipeline model leaves
  out cut copies, and the message model has no release record or
  stretches, so neither holds the repairs of releases 2.4 to 2.6.
- A branch that sends again one of its own frames more than 8 tags behind
  the last release, after releases that carried it, starts a new sequence,
  since that cannot be told from a tag restart.
- The crossing assertions of the CTRL handshake and of the snapshot check
  the order of events in zero-delay simulation, not the reset tree's skew.
- Not run: the kit's extra DRC rules, dynamic drop, the protocol models in
  CI, a scan capture test, a release pass and a whole CI trial of release 2.6.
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
| 2.5 | 1e99b64 | `tubeworm4`, the count of the run without a branch, laid out again | `make release-2.5` | `make release-2.5-signoff`, against run 87 |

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
| `make release-2.5`, `make release-2.5-signoff` | release 2.5's layout, views and their checks, and its sign-off against run 87's figures, from commit 1e99b64 |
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
