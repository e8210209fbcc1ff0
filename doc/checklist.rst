==============================
Tubeworm-RSM tapeout checklist
==============================

1 Design
========

Tubeworm-RSM is the 1+1 hot-standby Reed-Solomon merger, built as one flat hard block, ``tubeworm4``, in IHP SG13G2
with four lanes, 20 single-port 256x32 SRAMs and one supply pair, and timed at 160 MHz. This is the tapeout checklist
of release 2.6 (``ID`` reads 0x54570206, the lane field of ``CONFIG`` reads 4). Release 2.6 repairs the rule by
which release 2.5's aligner judged a copy beyond its record (Tubeworm-RSM specification and floorplan, section 12.5).
Its aligner also lets the other branch's copy that continues the sequence leave ahead of a copy that starts a new
sequence behind the last release, and a released copy keeps the stretches and record entries that lie serially above
it (section 11.3 of the same document). The block is laid out again with release 2.5's flow and five changes. Every
inner net of the ``clk`` tree lies on the double-spacing rule, and the metal fill keeps twice its clearance from
clock wires. The last noise round gives the reset and test nets an 8x driver. The ``clk`` tree is built without a
skew bound, with the inner buffers of late gated branches sized up to ``sg13g2_buf_8``, and the routing repair has
two more rounds. Synthesis runs at its highest effort, so that the netlist with the aligner's four stretches live
keeps within 2 points of the frozen outline's starting utilization.

Release 2.6 is not signed off. Its ``clk`` tree misses the specification's latest insertion delay and register skew
at every corner and fill bound (Tubeworm-RSM specification and floorplan, section 7.1.1), with 2.390 ns and 0.332 ns
at the slow corner with the fill tied to ground on run 109's layout against 2.00 ns and 0.20 ns, a listed miss.
Every net is within the noise limit. The sign-off of run 109's layout, run 111, ended unfinished for lack of memory
after 14 of its checks had passed, and the last finished sign-off is run 102 on run 101's layout.

Section 1.1 gives release 2.6's items with the runs that measured them, section 1.2 those of release 2.5, section
1.3 those of release 2.4 and section 1.4 those of release 2.3. Section 1.5 and sections 2 to 11 are release 2.0's
items on release 2.0's layout, whose figures name release 2.0's runs, and section 12 summarizes release 1.1.

1.1 Release 2.6
---------------

The release layout of release 2.6 is the final layout of run 109, which the flow of commit beb2ae8 builds from the
RTL of commit 98e67c5. The runs of release 2.6 follow, and the run records of runs 88 to 97, of runs 98 to 104 and
of runs 105 to 112 give their causes and figures.

=====  ==============  ==============================================================================================
Run    Commit          What it ran
=====  ==============  ==============================================================================================
88     061674a         the bench's new ``tags`` cases on release 2.5's RTL and reference model: 173 checks failed,
                       frames lost and sent twice
89     061674a         the twelve bench runs on the repaired RTL, in Verilator builds of the bench: all passed
90     061674a~        synthesis of the first form of the repair, eight stretches a branch: 64.7% starting
                       utilization, over the frozen outline's 62% +- 2
91     02244c3+        layout trials of the tree, fill and noise changes on release 2.5's RTL: the chosen set gave
                       ``clk`` 2.178 ns and 0.269 ns at slow with fill and no net over the noise limit
92     061674a~        ``make ci-flow`` on the new RTL with release 2.5's flow: setup -0.117 ns at slow
93     061674a         the same on the repaired RTL: stopped in the fill ECO on a wiring fault
94     298af82+        the chosen flow with leaves sized towards the median on the parasitics with fill: ``clk``
                       2.368 ns and 0.306 ns, setup with fill -0.059 ns; dropped
95     97fc33b         ``make ci-flow``, ``make -j4 handoff-ci``, ``make clock-report`` and ``make noise-check`` on the
                       repaired RTL with the chosen flow. ``clk`` 2.323 ns and 0.263 ns, macro offset 0.308 ns; every
                       net within the noise limit
96     97fc33b         ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` on run 95's build. SIGNOFF FAIL with
                       28 checks passed, gatesim 22 of 24: the stretch ring's signed casts
97     0bf7b93+        ``make ci-flow`` on the stretch ring with unsigned position and index: the floorplan stopped at
                       64.1% starting utilization
98     0ba9f49+        the sign-off's ``bench`` with the new ``tags`` case on the RTL before the mend: 6 failures,
                       tag 44018 leaves twice
99     be42826         the same on the mended RTL: all twelve bench runs pass
100    be42826+        synthesis trials of the mended RTL: the highest effort gives 156,187 cells and a floorplan
                       start of 63.9%
101    515709f         ``make ci-flow``, ``make -j4 handoff-ci``, ``make clock-report``, ``make noise-check`` and
                       ``make own-checks``. ``clk`` 2.412 ns and 0.251 ns, macro offset 0.311 ns; every net within
                       the noise limit
102    248683d         ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` on run 101's build. It kept run
                       101's layout and views, ran the project's checks and the sign-off. SIGNOFF PASS with 29
                       checks passed
103    e64dbc3         ``make ci-flow THREADS=8`` from an empty build folder: the flow check of run 101
104    1d4ddce         ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` on run 103's build: SIGNOFF PASS
                       with 29 checks passed and run 102's record; the sign-off's slow SPEF equals the hand-off's
                       without fill
105    f4f537f         the ``tags`` run of commit f4f537f's bench on commit 4802f00's aligner: 394 checks failed, B's
                       frames lost in five of the new cases and frames sent twice in two
106    98e67c5         the sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks on the mended
                       aligner: all passed, ``bench`` 17 of 17 items, mutant 102 the only survivor
107    98e67c5         synthesis of the mended RTL at the highest effort: 157,201 cells and a floorplan start of
                       63.98%
108    4802f00+        trials of the ``clk`` tree on run 101's layout. The kept change gave ``clk`` 2.203 ns and
                       0.257 ns at slow with fill
109    beb2ae8         ``make ci-flow THREADS=8``, ``make -j4 handoff-ci THREADS=8``, ``make clock-report``,
                       ``make noise-check`` and ``make own-checks``. ``clk`` 2.390 ns and 0.332 ns, macro offset
                       0.302 ns; every net within the noise limit
110    beb2ae8+        a second layout of the same netlist with the late branches' leaves sized up to the 98th
                       percentile: ``clk`` 2.306 ns and 0.305 ns at slow and 0.268 ns of skew at typ with fill; not
                       kept
111    beb2ae8         ``signoff run signoff/tubeworm4.toml -j 14 --record`` on run 109's build:
                       ended for lack of memory after 14 checks had passed, no verdict
112    beb2ae8+        a third layout of the same netlist with every tree buffer weaker than drive 8 above a late
                       register sized up: the flow check failed with setup -0.238 ns at slow; not kept
=====  ==============  ==============================================================================================

No release pass and no CI trial on a fresh clone were run on release 2.6. The items of release 2.6 follow.

.. list-table::
   :header-rows: 1
   :widths: 20 22 26 22 10

   * - Item
     - Check
     - Limit
     - Measured
     - Run
   * - Sign-off
     - ``signoff run``
     - SIGNOFF PASS
     - no verdict: run 111 ended for lack of memory after 14 checks had passed (``lock``, ``design``,
       ``size``, ``placement``, ``structure``, ``grid``, ``antenna``, ``macros``, ``crossings``, ``equiv``,
       ``electrical``, ``parasitics``, ``slack`` and ``corners``). Coverage 99.89% of lines and 99.69% of
       branches and mutants 30 of 30 and 19 of 20 in run 106. Gate-level runs, DRC and LVS not finished
     - 111
   * - Timing
     - sign-off ``slack``, without fill
     - no negative slack in either mode at slow and fast
     - ``func`` setup +0.283 ns at slow and hold +0.067 ns at fast, ``shift`` hold +0.098 ns. The port skew
       was not measured, as the ``clocks`` check did not finish
     - 111
   * - Timing with fill
     - ``make timing-with-fill``
     - no negative slack in either mode at slow, typical and fast, with the fill tied to ground
     - ``func`` setup +0.130, +2.351 and +2.658 ns and hold +0.270, +0.175 and +0.094 ns at slow, typ and
       fast. ``shift`` setup +13.401 ns at slow and hold +0.094 ns at fast
     - 109
   * - Power and static drop
     - sign-off ``power``, ``ir``
     - drop at most 1.6% at the workload
     - not measured, as the ``power`` and ``ir`` checks did not finish in run 111
     - 111
   * - Layout targets
     - ``make check-layout``
     - the twelve checks of the integration notes, section 3.3
     - 12 of 12 met, with decap on 53.96% of the free row area (571,171 of 1,058,470 um2), the farthest port cell
       (``tx_status[17]``) 92.4 um from its pin and spare cells in 55 groups (0.81%) with a reach of 241.6 um
     - 109
   * - Flow check
     - ``make ci-flow``
     - no negative slack, the placement gate, no macro clocked after its capture registers
     - ``func`` setup +0.116 ns at slow and hold +0.069 ns at fast, placement gate +0.329 ns. 0 of 20 macros
       late
     - 109
   * - Timing models
     - ``make model-check`` on all six sets
     - within 20 ps of flat timing
     - 567 figures in each of the six sets, no failure
     - 109
   * - Clock trees
     - ``make clock-report``, both bounds
     - the budgets of specification section 7.1.1
     - ``pclk``, ``tck`` and every macro offset within budget (0.302 ns of 0.50 at slow with fill). ``clk``
       misses its latest insertion delay and its register skew at every corner and bound (2.390 ns and 0.332 ns at
       slow with fill, 2.0 and 0.20 ns), listed in ``project:clock_report_2_6``, so the clock report passes
       within that row
     - 109
   * - Noise on reset, clock and test nets
     - ``make noise-check``
     - 0.30 of the supply at slow and fast, fill tied to ground, no fill and the router's parasitics
     - every net within the limit. The worst clock net reaches 0.277 and the worst test net 0.254 on the
       router's parasitics at fast, and the worst reset net 0.238 on the router's parasitics at slow
     - 109
   * - Own checks, equivalence, mutant 101
     - ``make own-checks``, ``make equivalence-final``, ``make mutant-101-proof``
     - each passes with its self-test
     - passed; the final netlist equivalent to the RTL; mutant 101 proved unobservable
     - 109

1.2 Release 2.5
---------------

The release layout of release 2.5 is the final layout of run 86, which the flow of commit 52c9f8a builds from the RTL
of commit 4ea807a. The runs of release 2.5 follow, and the run record of runs 81 to 87 gives their causes and figures.

=====  ==============  ==============================================================================================
Run    Commit          What it ran
=====  ==============  ==============================================================================================
81     4ea807a         the bench before the repair (on release 2.4's RTL) and after it, in Verilator builds of the
                       bench: 645 checks failed before, frames sent twice in four of the seven new cases; after, all
                       twelve bench runs passed
82     4ea807a+        ``make ci-flow``, ``make -j4 handoff-ci`` and ``make clock-report`` on the repaired RTL after
                       the floorplan and wiring fixes. ``clk`` 2.413 ns and 0.372 ns at slow with fill, macro offset
                       0.513 ns
83     a6faeeb         ``signoff run --only mutants``: 30 of 30 and 19 of 20 in control logic (survivor 102)
84     696ce04+        the same as run 82 with a weak leaf ahead of a moved gate sized up. ``clk`` 2.299 ns and
                       0.314 ns, macro offset 0.554 ns
85     85b0518         the same with the macros on the first buffer below their gate. ``clk`` 2.265 ns and 0.284 ns,
                       macro offset 0.409 ns; the noise check failed on three clock nets
86     52c9f8a         the same with the last noise round's sizing of clock buffers, and ``make noise-check``. ``clk``
                       2.252 ns and 0.271 ns, macro offset 0.407 ns; one clock net at 0.302 of the supply
87     1e99b64         ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` on run 86's build. It kept run 86's
                       layout and views, ran the clock report, the noise check, the project's own checks, the
                       final-netlist proof and the proof of mutant 101, and then the sign-off. SIGNOFF PASS with 29
                       checks passed
=====  ==============  ==============================================================================================

No release pass and no CI trial on a fresh clone were run on release 2.5. The items of release 2.5 follow.

.. list-table::
   :header-rows: 1
   :widths: 20 22 26 22 10

   * - Item
     - Check
     - Limit
     - Measured
     - Run
   * - Sign-off
     - ``signoff run``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
       applicable. DRC 0 markers, LVS 10 of 10 items, gate-level runs 24 of 24, coverage 99.89% of lines and 99.47%
       of branches, mutants 30 of 30 and 19 of 20 in control logic, 150,622 cells
     - 87
   * - Timing
     - sign-off ``slack``, without fill
     - no negative slack in either mode at slow and fast
     - ``func`` setup +0.313 ns at slow and hold +0.079 ns at fast, ``shift`` hold +0.096 ns, 39 of 39 items, port
       skew 64 ps
     - 87
   * - Timing with fill
     - ``make timing-with-fill``
     - no negative slack in either mode at slow, typical and fast, with the fill tied to ground
     - ``func`` setup +0.1358, +2.4209 and +2.7163 ns and hold +0.2927, +0.1592 and +0.0832 ns at slow, typ and
       fast. ``shift`` setup +13.1054 ns at slow and hold +0.0832 ns at fast
     - 86
   * - Power and static drop
     - sign-off ``power``, ``ir``
     - drop at most 1.6% at the workload
     - 203.1 mW at the workload at typ. Drop 1.257% (15.1 mV) on ``VDD`` and 1.170% (14.0 mV) on ``VSS``
     - 87
   * - Layout targets
     - ``make check-layout``
     - the twelve checks of the integration notes, section 3.3
     - 12 of 12 met, with decap on 54.97% of the free row area (594,762 of 1,081,958 um2), the farthest port cell
       83.4 um from its pin and 1,485 spare cells in 55 groups (0.82%) with a reach of 244.5 um
     - 87
   * - Flow check
     - ``make ci-flow``
     - no negative slack, the placement gate, no macro clocked after its capture registers
     - ``func`` setup +0.137 ns at slow and hold +0.021 ns at fast. 0 of 20 macros late
     - 86
   * - Timing models
     - ``make model-check`` on all six sets
     - within 20 ps of flat timing
     - 567 figures in each of the six sets, no failure
     - 86
   * - Clock trees
     - ``make clock-report``, both bounds
     - the budgets of specification section 7.1.1
     - ``pclk``, ``tck`` and every macro offset within budget (0.407 ns of 0.50 at slow with fill). ``clk``
       misses its latest insertion delay at every corner and bound (2.252 ns at slow with fill, 2.0 ns) and its
       register skew at slow and typ (0.271 ns at slow with fill, 0.20 ns), listed in ``project:clock_report_2_5``
     - 87
   * - Noise on reset, clock and test nets
     - ``make noise-check``
     - 0.30 of the supply at slow and fast, fill tied to ground, no fill and the router's parasitics
     - every net within but ``clknet_3_4_0_clk`` at 0.302 on the router's parasitics at fast, listed in
       ``project:noise_2_5``; worst test net 0.267, reset net 0.227
     - 87
   * - Own checks, equivalence, mutant 101
     - ``make own-checks``, ``make equivalence-final``, ``make mutant-101-proof``
     - each passes with its self-test
     - passed; the final netlist equivalent to the RTL; mutant 101 proved unobservable
     - 87

1.3 Release 2.4
---------------

The release layout of release 2.4 is the final layout of run 79, which the flow of commit db3682b builds from the RTL
of commit 1323793. The runs of release 2.4 follow, and the run record of runs 77 to 80 gives their causes and figures.

=====  ==============  ==============================================================================================
Run    Commit          What it ran
=====  ==============  ==============================================================================================
77     a01840a+        trials of the ``clk`` tree and of decap on release 2.3's layout, from run 73's placement
78     1323793+        ``make ci-flow``, ``make -j2 handoff-ci`` and ``make clock-report`` in a work tree, with the
                       gates moved before the tree and decap in the corridors. ``clk`` 2.583 ns and 0.355 ns at slow
                       with fill
79     1323793+        the same with the gates and their branches' first buffers moved after the tree. Every check
                       passed but the clock report's rows, which commit 304c2c5 sets to this layout
80     304c2c5         ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` on run 79's build. It kept run 79's
                       layout and views, ran the clock report, the noise check, the project's own checks, the
                       final-netlist proof and the proof of mutant 101, and then the sign-off. SIGNOFF PASS with 29
                       checks passed
=====  ==============  ==============================================================================================

No release pass and no CI trial on a fresh clone were run on release 2.4. The items of release 2.4 follow.

.. list-table::
   :header-rows: 1
   :widths: 20 22 26 22 10

   * - Item
     - Check
     - Limit
     - Measured
     - Run
   * - Sign-off
     - ``signoff run``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
       applicable. DRC 0 markers, LVS 10 of 10 items, gate-level runs 24 of 24, coverage 99.89% of lines and 99.68%
       of branches, mutants 29 of 30 and 19 of 20 in control logic, 150,660 cells
     - 80
   * - Timing
     - sign-off ``slack``, without fill
     - no negative slack in either mode at slow and fast
     - ``func`` setup +0.258 ns at slow and hold +0.094 ns at fast, ``shift`` hold +0.101 ns, 39 of 39 items, port
       skew 77 ps
     - 80
   * - Timing with fill
     - ``make timing-with-fill``
     - no negative slack in either mode at slow, typical and fast, with the fill tied to ground
     - ``func`` setup +0.2178, +2.3412 and +2.6454 ns and hold +0.3035, +0.1746 and +0.0884 ns at slow, typ and
       fast. ``shift`` setup +13.0226 ns at slow and hold +0.0884 ns at fast
     - 79
   * - Power and static drop
     - sign-off ``power``, ``ir``
     - drop at most 1.6% at the workload
     - 204.1 mW at the workload at typ. Drop 1.228% (14.7 mV) on ``VDD`` and 1.164% (14.0 mV) on ``VSS``
     - 80
   * - Layout targets
     - ``make check-layout``
     - the twelve checks of the integration notes, section 3.3
     - 12 of 12 met, with decap on 53.93% of the free row area (582,840 of 1,080,747 um2), the farthest port cell
       81.5 um from its pin and 1,485 spare cells in 55 groups (0.81%) with a reach of 244.5 um
     - 80
   * - Flow check
     - ``make ci-flow``
     - no negative slack, the placement gate, no macro clocked after its capture registers
     - ``func`` setup +0.124 ns at slow and hold +0.060 ns at fast. 0 of 20 macros late
     - 79
   * - Timing models
     - ``make model-check`` on all six sets
     - within 20 ps of flat timing
     - 567 figures in each of the six sets, no failure
     - 79
   * - Clock trees
     - ``make clock-report``, both bounds
     - the budgets of specification section 7.1.1
     - ``pclk``, ``tck`` and every macro offset within budget (0.488 ns of 0.50 at slow with fill). ``clk``
       misses its latest insertion delay at every corner and bound (2.320 ns at slow with fill, 2.0 ns) and its
       register skew at slow (0.248 ns, 0.20 ns), listed in ``project:clock_report_2_4``
     - 80
   * - Noise on reset, clock and test nets
     - ``make noise-check``
     - 0.30 of the supply at slow and fast, fill tied to ground, no fill and the router's parasitics
     - every net within in all six runs, worst clock net 0.298, test net 0.286, reset net 0.231
     - 80
   * - Own checks, equivalence, mutant 101
     - ``make own-checks``, ``make equivalence-final``, ``make mutant-101-proof``
     - each passes with its self-test
     - passed; the final netlist equivalent to the RTL; mutant 101 proved unobservable
     - 80

1.4 Release 2.3
---------------

Release 2.2's layouts and sign-offs, runs 58 to 68, are given in the run records of runs 45 to 61 and of runs 62 to
66. The release layout of release 2.3 is the final layout of run 73, which the flow of commit e2e1c3c builds from the
RTL. Its noise ECO's three rounds put 357, 67 and 7 nets on the spacing rule and sized up 352, 47 and 1 drivers, and
the sizing for fill grew 22 cells. The runs of release 2.3 follow, and the run record of runs 69 to 76 gives their
causes and figures.

=====  ==============  ==============================================================================================
Run    Commit          What it ran
=====  ==============  ==============================================================================================
69     a5fc5b9+        ``make ci-flow`` in a work tree, on the first repaired RTL without its rule for copies all cut
                       before their release. The flow check passed, with setup +0.060 ns at slow and hold +0.068 ns
                       at fast
70     caab768         ``make ci-flow`` and the timing with fill. The flow check passed, and the timing with fill
                       failed at slow with setup -0.040 ns on 7 endpoints. The last flops of chains 1 and 3 drove
                       their own logic and a wire of about 1.1 mm to the scan-out buffer at the pin
71     bebb539         ``make ci-flow`` and the timing with fill, with a buffer beside each chain's last flop and the
                       repair on extracted wires keeping the 0.10 ns setup margin. The flow check passed with setup
                       +0.268 ns, and the timing with fill with +0.149 ns at slow
72     4b088de         ``make ci-flow``, ``make -j4 handoff-ci``, ``make clock-arrivals`` and ``make noise-check`` on
                       release 2.3's RTL. The noise check failed on one test net at 0.325 of the supply, which
                       the second noise round's reroutes had brought there
73     e2e1c3c         ``make ci-flow``, ``make -j4 handoff-ci``, ``make clock-arrivals`` and ``make noise-check``, with
                       the last noise round. Every check passed
74     eefdfa3         ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` on run 73's build. It kept run 73's
                       layout and views, ran the clock report, the noise check, the project's own checks, the
                       final-netlist proof and the proof of mutant 101, and then the sign-off. Its first call
                       stopped at the layout check on the decap share, and the call ran again once commit eefdfa3
                       had listed that miss. SIGNOFF PASS with 29 checks passed
75     fc40101         ``signoff run signoff/tubeworm4.toml --release -j 14`` on run 73's build, the release pass.
                       SIGNOFF PASS with 30 checks passed, the lock compared and run 74's 24 figures unchanged
76     fc40101         ``.ci/run`` on a fresh clone with an empty home. It passed in 5,639 s, with a final DEF equal
                       to run 73's but for its header
=====  ==============  ==============================================================================================

The items of the flow check, the hand-off, the timing with fill and the noise check give run 73's figures, and those
of the clock report, the project's own checks, the sign-off, the final-netlist proof and the proof of mutant 101 give
run 74's.

Release 2.3 has two listed misses. The ``clk`` tree misses its latest insertion delay and register skew at every
corner and bound, which the row ``project:clock_report_2_3`` of ``signoff/pending`` lists with the twelve figures
of run 73's layout. The decap covers 48.47% of the free row area against 50%, which the row ``decap_2_3`` of
``runs/listed_misses`` lists. The items of release 2.3 follow.

.. list-table::
   :header-rows: 1
   :widths: 20 22 26 22 10

   * - Item
     - Check
     - Limit
     - Measured
     - Run
   * - Sign-off
     - ``signoff run``, ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
       applicable. DRC 0 markers, LVS 10 of 10 items, gate-level runs 24 of 24, coverage 99.89% of lines and 99.68%
       of branches, mutants 30 of 30 and 19 of 20 in control logic, 149,491 cells. The release pass on the same build ended in SIGNOFF PASS with 30 checks passed, its
       lock check comparing the locked limits and its record check finding run 74's 24 figures unchanged
     - 74, 75
   * - Timing
     - sign-off ``slack``, without fill
     - no negative slack in either mode at slow and fast
     - ``func`` setup +0.270 ns at slow and hold +0.071 ns at fast, ``shift`` setup +13.182 ns and hold +0.081 ns,
       39 of 39 items, port skew 86 ps
     - 74
   * - Timing with fill
     - ``make timing-with-fill``
     - no negative slack in either mode at slow, typical and fast, with the fill tied to ground
     - ``func`` setup +0.0471, +2.3412 and +2.6422 ns and hold +0.1856, +0.1338 and +0.0665 ns at slow, typ and
       fast. ``shift`` setup +13.0538 ns at slow and hold +0.0665 ns at fast
     - 73
   * - Power and static drop
     - sign-off ``power``, ``ir``
     - drop at most 1.6% at the workload
     - 209.4 mW at the workload at typ. Drop 1.315% (15.8 mV) on ``VDD`` and 1.219% (14.6 mV) on ``VSS``
     - 74
   * - Layout targets
     - ``make check-layout``
     - the twelve checks of the integration notes, section 3.3
     - 11 of 12 met and the decap share a listed miss (row ``decap_2_3``), with decap on 48.47% of the free row
       area (534,395 of 1,102,475 um2), the farthest port cell 73.8 um from its pin and 1,485 spare cells in 55
       groups (0.82%) with a reach of 244.5 um. The self-test rejected its bad layout and stale rows
     - 74
   * - Flow check
     - ``make ci-flow``
     - no negative slack, the placement gate, no macro clocked after its capture registers
     - ``func`` setup +0.049 ns and hold +0.165 ns at slow, +2.606 and +0.046 ns at fast. Logic +0.377 ns and
       reads +0.314 ns before the tree, reads +0.573 ns after it. 0 of 20 macros late
     - 73
   * - Hand-off at both fill bounds
     - ``make handoff``, ``make -j4 handoff-ci``
     - SPEF and Liberty at slow, typical and fast with the fill tied to ground and without fill
     - 12 files, named by corner and bound
     - 73
   * - Timing models
     - ``make model-check`` on all six sets
     - within 20 ps of flat timing
     - 567 figures in each of the six sets, no failure, largest difference 12.6 ps (``scan_in[7]`` setup, fast
       with fill, and ``scan_in[11]`` setup, fast without fill)
     - 73
   * - Port timing summary
     - ``make port-timing``
     - every receive and merged pin's setup and latest clock to output from ``slow_fill``, hold and earliest from ``fast_nofill``
     - 100 receive pins with setup and hold and 83 merged pins with earliest and latest clock to output
     - 73
   * - Clock trees
     - ``make clock-report``, both bounds
     - the budgets of specification section 7.1.1
     - ``pclk``, ``tck`` and every macro offset within budget. ``clk`` misses its latest insertion delay (2.595 ns
       at slow with fill, 2.0 ns) and register skew (0.518 ns, 0.20 ns) at every corner and bound, listed in
       ``project:clock_report_2_3``. The self-test rejected its bad cases
     - 74
   * - Noise on reset, clock and test nets
     - ``make noise-check``
     - 0.30 of the supply at slow and fast, fill tied to ground, no fill and the router's parasitics
     - every net within in all six runs, worst clock net 0.274, reset 0.260, test net 0.253, ``trst_n`` 0.006
     - 73
   * - Scan chains
     - ``make scan-flush``
     - every flop on one of 16 chains, each chain traced and shifted
     - 18,672 flops on 16 chains, 16 traced and 16 shifted, the 165 spare flops off the chains. The self-test
       failed the trace and the shift at chain 3
     - 74
   * - Four-state run
     - ``make xprop``
     - no unknown control output after reset, no failing assertion
     - 0 unknown outputs in 484 samples, no failing assertion. The self-test left the unreset selector's outputs
       unknown
     - 74
   * - Idle behaviour
     - ``make idle-check``
     - no gated clock edge and no SRAM access while idle, no SRAM pin active in reset
     - passed, with 74 gates, 20 memories and 8 solvers probed over 2,048 idle cycles and 0 failures. The self-test
       failed its three mutant cases
     - 74
   * - Equivalence of the final netlist with the RTL
     - ``make equivalence-final``
     - proved equal, ``scan_en`` and ``test_mode`` at 0
     - equivalent
     - 74
   * - Mutant 101
     - ``make mutant-101-proof``
     - the mutant shows at no output of the Chien search that has a reader
     - proved for every depth, ``out_last`` having no reader. The self-test got its counterexamples. Proved
       unobservable, not killed
     - 74

1.5 Release 2.0
---------------

The release layout is the final layout of run 25, which the flow of commit 6336018 builds from the RTL with the
fill ECO of section 2. The figures come from the runs below on that layout.

=============  ==========  =====================================================================================
Run            Commit      What it ran
=============  ==========  =====================================================================================
25             6336018     ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone with an empty build folder
                           and an empty home, at 14 sign-off cores. It built the layout, the hand-off views with
                           port timing, model check and timing with the metal fill tied to ground, and ran the
                           clock report, the project's own checks, the final-netlist proof, the proof of mutant
                           101 and the whole sign-off
26             f21e3cf     ``signoff run signoff/tubeworm4.toml --release -j 14`` on run 25's build, the release
                           pass, with run 25's figures committed
27             6336018     ``.ci/run`` with an empty home and 4 cores on a fresh clone beside run 25, the
                           floorplan check and the three-lane proof among its steps
=============  ==========  =====================================================================================

Runs 25 and 26 are the release runs. Run 25 passed every step of the make call and ended in SIGNOFF PASS with 28
checks passed and six not applicable (lock, frozen, rebuilt, levels, faults and record) after about 66 minutes. Run
26 ended in SIGNOFF PASS with 30 checks passed and four not applicable (frozen, rebuilt, levels and faults) after
2,618 s. Its lock check compared the locked limits and passed 2 of 2 items, and its record check passed 26 of 26
items against run 25's figures in ``runs/signoff.csv``. Run 27 passed in 3,585 s. Runs 23 to 29 are recorded in the
run record of runs 23 to 29.

Release 2.0 was first signed off by runs 21 and 22 on the layout of run 15, with one listed miss, a setup path in
lane 3 that missed by 3.2 ps with the fill tied to ground. The fill ECO of commit 6336018 removed that miss, and
its row ``fill_timing_2_0`` has left ``runs/listed_misses``.

In the Check column, "sign-off" names a check of the sign-off command and ``make`` names a target of the project.
A limit marked "req." is a target of the requirements, "spec. N" that of section N of the Tubeworm-RSM
specification and floorplan, "limits file" marks the specification's locked sign-off limits and "sign-off" marks a
bar of the sign-off command itself. Where the Run column names run 25 for a ``make`` target, that target ran in run
25's make call before the sign-off.

No item has a listed miss. The rows marked "not checked" or "not run" return in section 11, which lists what was
not run or not counted.

2 Timing
========

The worst setup and hold slack of each mode and corner in run 25 follow. The sign-off timed the final netlist on
parasitics that it extracted from the final layout, with 5% OCV and the uncertainties of spec. 6. Its extraction
leaves the metal fill out, so these are the figures without fill. Setup includes the output ports' setup and hold
their hold.

=======  ==================  ===========  ==========
Mode     Corner              Setup (ns)   Hold (ns)
=======  ==================  ===========  ==========
func     slow_1p08V_125C     +0.396       +0.278
func     typ_1p20V_25C       +2.339       +0.159
func     fast_1p32V_m40C     +2.652       +0.076
shift    slow_1p08V_125C     +12.835      +0.316
shift    typ_1p20V_25C       +13.465      +0.186
shift    fast_1p32V_m40C     +13.826      +0.098
=======  ==================  ===========  ==========

The worst setup path runs inside lane 2's merged decoder, from ``u_keyeq.gamma[0]`` to ``u_keyeq.lambda[130]``. The
worst hold path runs from lane 1's BIST engine (``bist_read``) to ``A_BIST_REN`` of lane 1's branch B decoder SRAM at
the fast corner.

The worst slack over every path group of run 25 follows in ns, without fill (the sign-off's figures) and with the
fill tied to ground (``make timing-with-fill`` on the hand-off parasitics). Real fill floats, so each wire's
capacitance lies between the two extractions. The fill tied to ground raises the total wire capacitance by 8.8% at
every corner, from 1,658,335 to 1,804,403 fF at the slow corner.

=====  ======  ===============  ===============  ===============  ===============
Mode   Corner  Setup, no fill   Setup, fill      Hold, no fill    Hold, fill
=====  ======  ===============  ===============  ===============  ===============
func   slow    +0.3961          +0.2462          +0.2776          +0.2959
func   fast    +2.6519          +2.6474          +0.0757          +0.0836
shift  slow    +12.8351         +12.6828         +0.3165          +0.2959
shift  fast    +13.8257         +13.7750         +0.0979          +0.0836
=====  ======  ===============  ===============  ===============  ===============

With the fill tied to ground no endpoint fails in any of the four sessions. The worst setup path with fill runs
inside lane 3's branch B pre-scan, from ``high_zero[4]`` to ``found_count[2]``. The margin comes from the fill ECO
of the flow, which runs between the wiring ECO and the last stage. A probe fills a copy of the routed design as the
last stage fills it, and OpenROAD extracts that copy with the fill tied to ground, as the hand-off extraction does.
One session of the layout tool then sizes up the cells on the paths that miss the flow's setup margin of 0.10 ns on
those parasitics, and no cell is added, removed or sized down. A second session gives the new sizes to the routed
database, legalizes it, routes again the nets of the cells that moved and stops on a wiring fault. In run 25 the
sizing took the flow's own setup slack with fill at the slow corner from -0.130 to +0.103 ns. The cells that it
sized up follow.

======================================  =====  ===============================================================
Cells                                   Count  Change
======================================  =====  ===============================================================
Scan flops                              8      ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``, among them lane 3's
                                               branch B pre-scan ``high_zero[11]`` and ``high_zero[4]``
Buffers                                 17     to the next drive strength, except two from ``sg13g2_buf_2``
                                               to ``sg13g2_buf_8``
Inverters                               6      to the next drive strength
NAND and NOR gates                      3      from drive strength 1 to 2
======================================  =====  ===============================================================

Legalization moved 48 neighbours of these cells, 82 cells in all with the largest move 35.4 um, and 150 nets were
routed again with no router marker and no wiring fault.

The port budgets and the worst slack against them in run 25 follow, setup at the slow corner and hold at the fast
corner, in ``func`` and for the scan ports in ``shift``. They were read after the run from the sign-off's slack of
every endpoint, as the worst endpoint whose worst path starts or ends at a port of the group.

=========================  ===============================  ===========================  ===========================
Ports                      Budget (spec. 6, req.)           Worst setup (ns)             Worst hold (ns)
=========================  ===============================  ===========================  ===========================
``rxa_*``, ``rxb_*``       2.8 ns input, ``clk``            +1.792 (``rxa_data[9]``)     +0.218 (``rxb_valid``)
``tx_*``                   2.5 ns output, 20 fF, ``clk``    +2.237 (``tx_tag[7]``)       +0.236 (``tx_status[7]``)
APB inputs                 10 ns, ``pclk``                  +3.546 (``paddr[4]``)        +0.114 (``pwdata[10]``)
APB outputs                10 ns, 10 fF, ``pclk``           +7.506 (``prdata[11]``)      +0.157 (``prdata[17]``)
``tms``, ``tdi``           10 ns, ``tck``                   +37.630 (``tms``)            +0.198 (``tdi``)
``tdo``, ``tdo_en``        10 ns, 10 fF, ``tck``            +13.678 (``tdo``)            +25.169 (``tdo_en``)
``scan_in``                10 ns, own clock                 +35.656 (``scan_in[10]``)    +0.336 (``scan_in[1]``)
``scan_out``               10 ns, 10 fF, own clock          +12.835 (``scan_out[15]``)   +0.280 (``scan_out[1]``)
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
     - +0.396 ns (func, slow)
     - 25, 6336018
     - pass
   * - Hold, every mode and corner, without fill
     - sign-off ``slack``
     - >= 0 with 50 ps uncertainty, at the fast corner too (req., spec. 6)
     - +0.076 ns (func, fast)
     - 25, 6336018
     - pass
   * - Timing with fill extracted
     - ``make timing-with-fill``
     - setup and hold >= 0 in both modes at the slow and fast corners, with the fill tied to ground (req., spec. 6)
     - func slow setup +0.246 ns, least hold +0.084 ns (fast), 0 failing endpoints in the four sessions and
       nothing listed. The sign-off's own extraction still leaves the fill out, so this check stands in for it
       (section 11)
     - 25, 6336018
     - pass
   * - Recovery, removal, pulse width
     - sign-off ``slack``
     - >= 0 (sign-off)
     - recovery +0.520 ns, removal +0.302 ns, pulse width +2.636 ns
     - 25, 6336018
     - pass
   * - Clocks, uncertainty and derates
     - sign-off ``sdc`` (22 items)
     - ``clk`` 6.25 ns, ``pclk`` 20 ns and ``tck`` 50 ns, all asynchronous, setup uncertainty 0.2 ns on ``clk``
       and 0.6 ns on the others, hold 50 ps, 5% OCV (req., limits file)
     - held in both modes at 3 corners, no looser than the limits file
     - 25, 6336018
     - pass
   * - Modes
     - sign-off ``corners`` (12 items), ``slack``
     - ``func`` with BIST at 160 MHz, ``shift`` at 20 MHz, each at a slow and a fast corner (req., spec. 8)
     - both modes timed at slow, typical and fast
     - 25, 6336018
     - pass
   * - Port budgets
     - sign-off ``sdc``, ``slack``
     - table above (req., spec. 6)
     - every budget held, worst port setup +1.792 ns
     - 25, 6336018
     - pass
   * - Port skew
     - sign-off ``clocks`` (22 items)
     - <= 0.5 ns on ``clk`` in ``func`` (sign-off)
     - 0.050 ns at slow, 0.055 ns at typical, 0.057 ns at fast, 183 port registers
     - 25, 6336018
     - pass
   * - Clock slew
     - sign-off ``clocks``
     - <= 150 ps at the typical corner (sign-off). The constraints set no transition limit on clock paths
     - 87.1 ps, 0 of 18,025 pins over
     - 25, 6336018
     - pass
   * - Clock tree
     - sign-off ``clocks``
     - propagated through a built tree (sign-off)
     - 18,045 clock pins, mean ``clk`` arrival 2.122 ns and skew 0.300 ns (slow)
     - 25, 6336018
     - pass
   * - Clock budgets
     - ``make clock-report`` on the hand-off parasitics with fill
     - insertion delay, register skew and macro offset of each clock and corner (spec. 7.1)
     - ``clk`` slow 2.071 to 2.659 ns against 1.70 to 2.95 ns, register skew 0.400 of 0.60 ns, macro offset 0.355
       of 0.50 ns. Every figure of the typical and fast corners and of ``pclk`` and ``tck`` within budget, the
       largest share being that macro offset. The self-test rejected its bad cases
     - 25, 6336018
     - pass
   * - Placement gate
     - flow check of the layout run
     - ``clk`` logic paths >= +0.3 ns before the tree, SRAM read paths >= +0.25 ns before and >= +0.3 ns after
       it, slow corner (spec. 6)
     - logic +0.382 ns, reads +0.316 ns before the tree and +0.572 ns after it over 20 macros
     - 25, 6336018
     - pass
   * - Crossings
     - sign-off ``crossings`` (9 items), ``constrained``
     - every crossing has a listed scheme (spec. 7.2), every path between clocks timed or bounded
     - 802 crossings, 0 unlisted, 0 unbounded paths
     - 25, 6336018
     - pass
   * - Constraints
     - sign-off ``constrained`` (19 items)
     - nothing unconstrained (sign-off)
     - 80,364 timed endpoints, 0 unconstrained, 0 ports without a delay
     - 25, 6336018
     - pass
   * - Exceptions
     - sign-off ``exceptions`` (3 items)
     - each with a written reason, matching real paths, no blanket (sign-off)
     - 20 exceptions over 7,288 endpoints, 0 without a reason, 0 matching no path
     - 25, 6336018
     - pass
   * - Parasitics
     - sign-off ``parasitics`` (3 items)
     - every loaded net extracted from the final layout (sign-off)
     - 0 of 172,636 nets without parasitics, at each of 3 corners, without the fill
     - 25, 6336018
     - pass
   * - Slew, capacitance, fanout, port buffers
     - sign-off ``electrical`` (19 items)
     - Liberty's and the constraints' limits, a buffer at every port (sign-off)
     - 0 pins over at any corner, worst slew 0.309 of 0.595 ns (slow), 0 ports without a buffer
     - 25, 6336018
     - pass

3 Layout
========

The layout items follow. The project's layout check is ``make check-layout`` (``scripts/check_layout.py`` on the
final layout with ``LAYOUT_RELEASE=2.0``), which passed 12 of 12 checks in run 25, and its self-test rejected the
bad layout in the same call. The floorplan check (``scripts/check_floorplan.py``) passed all 45 of its items in run
27, a CI trial of the same commit.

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
     - 25, 6336018
     - pass
   * - Frozen outline and die area goal
     - floorplan settings, floorplan check, sign-off ``goals``
     - outline fixed before the first four-lane layout (req., spec. 4.1), die area 5,424,000 to 5,435,000 um2
       (limits file)
     - die as frozen, core from (20.16, 22.68) to (2,911.20, 1,829.52) um, die area 5,429,465 um2
     - 25, 6336018, 27
     - pass
   * - Placement
     - sign-off ``placement`` (3 items), ``macros`` (7 items)
     - every instance placed legally, macros inside, on grid, without overlap (sign-off)
     - 173,108 placed cells, check_placement clean, 20 macros with 0 faults
     - 25, 6336018
     - pass
   * - Pin sides
     - ``make check-layout``
     - ``rx`` west with A above B, ``tx`` east, APB, TAP and scan south, supply north (req., spec. 4.3)
     - 308 signal pins, 0 on a wrong side
     - 25, 6336018
     - pass
   * - Port registers
     - ``make check-layout``
     - register and every buffer between it and its pin within 100 um of the pin, along x plus y (spec. 4.2)
     - 183 receive and merged pins, farthest cell 93.2 um (a hold buffer behind ``rxb_data[27]``), 0 faults
     - 25, 6336018
     - pass
   * - Scan chain ends
     - ``make check-layout``
     - no scan chain ends on a receive or merged port register (spec. 8). A miss is accepted only as a row of
       ``runs/listed_misses`` for the release
     - 16 chains traced at both ends, 0 ending on a port register, and no row for release 2.0
     - 25, 6336018
     - pass
   * - Routing layers
     - sign-off ``routing``, ``make check-layout``
     - signals on Metal1 to Metal5, supply up to TopMetal2 (req., limits file)
     - 0 nets above Metal5, 0 above TopMetal2, signal wires on Metal1 to Metal5 only
     - 25, 6336018
     - pass
   * - Routing
     - sign-off ``routing`` (6 items)
     - no open, short or rule violation (sign-off)
     - 0 of 172,661 nets open, 0 shorts, 0 violations, 9,430,612 um of signal wire
     - 25, 6336018
     - pass
   * - DRC with density
     - sign-off ``drc`` (3 items)
     - no marker from the kit's deck and density rules on the filled GDS (req., sign-off)
     - 0 markers, 590 rules of the main deck and the density rules (section 8)
     - 25, 6336018
     - pass
   * - GDS against the database
     - sign-off ``drc``, ``lvs``
     - same shapes and cells as the database (sign-off)
     - 0 shapes missing, 0 cells differing, 0 macros differing from their own GDS
     - 25, 6336018
     - pass
   * - LVS
     - sign-off ``lvs`` (10 items)
     - every pin and port on its net in the extracted filled GDS (req., sign-off)
     - 282,159 instances, 173,923 nets and 310 ports compared, 0 opens, 0 shorts
     - 25, 6336018
     - pass
   * - Antennas
     - sign-off ``antenna``
     - no violation (req., sign-off)
     - 0 nets
     - 25, 6336018
     - pass
   * - Spare cells
     - ``make check-layout``
     - about 1% of the instances, every point within 250 um of a group's centre, every input but the clock tied
       (req., spec. 4.4)
     - 0.94% (1,620 cells in 60 groups of 173,128 instances), furthest point 242.9 um from a group's centre,
       0 of 2,640 inputs untied
     - 25, 6336018
     - pass
   * - Decap share
     - ``make check-layout``
     - >= 50% of the row space free after placement (req., spec. 4.4)
     - 50.9% on the final layout (607,819 of 1,193,752 um2), 55.6% as the flow measured it when placing the decap
     - 25, 6336018
     - pass
   * - TopMetal2 spacing
     - ``make check-layout``
     - 5 um beside lines over 5 um wide, over runs above 50 um (spec. 5, the kit's TM2.bR)
     - least gap 40.00 um over 630 pairs, 0 under 5 um
     - 25, 6336018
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
     - 25, 6336018
     - pass
   * - Grid connectivity
     - sign-off ``grid`` (7 items), ``macros``
     - every supply pin on its net, each net in one piece and fed (sign-off)
     - both rails fed and connected, 0 pins or shapes cut off, 0 macro supply faults
     - 25, 6336018
     - pass
   * - Power intent
     - sign-off ``grid``, ``lvs``
     - one pair ``VDD`` and ``VSS``, no gating (spec. 9)
     - 0 kinds of supply net missing, 0 crossed supply ports
     - 25, 6336018
     - pass
   * - Workload power
     - sign-off ``power`` (5 items)
     - workload at the signed-off period, >= 95% of pins annotated (sign-off), taken while every decoder is busy
       (spec. 5)
     - 195.59 mW (clock tree 36.48 mW, SRAMs 21.98 mW) over 6,646.9 to 65,221.9 ns (9,372 cycles), 100% of
       574,055 pins. An estimate, on the SRAM's typical view
     - 25, 6336018
     - pass
   * - Static IR drop, ``VDD``
     - sign-off ``ir``
     - 2% at 1.25 times the peak workload's power (req.), 1.6% at the workload's (spec. 5, limits file)
     - 1.178% (14.13 mV), and 1.472% (17.67 mV) at 1.25 times by linear scaling. An estimate, on the SRAM's
       typical view
     - 25, 6336018
     - pass
   * - Static IR drop, ``VSS``
     - sign-off ``ir``
     - as ``VDD`` (req., spec. 5)
     - 1.126% (13.51 mV), and 1.407% (16.88 mV) at 1.25 times by linear scaling. An estimate, as for ``VDD``
     - 25, 6336018
     - pass

Run 25 took the power and the drop over the window in which every decoder is busy, the window that the limit is
applied to. The block is one flat level, so the whole limit is its own. The chip's grid adds its drop to the
block's, and the Tubeworm-RSM integration notes, section 11, give the share that the block leaves it.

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
     - 25, 6336018, 27
     - pass
   * - Scan shift run
     - ``make scan-flush`` (shift)
     - every chain shifts its pattern out unchanged
     - 16 passed, 0 failed
     - 25, 6336018
     - pass
   * - Scan shift timing
     - sign-off ``slack``
     - ``shift`` at 20 MHz (req., spec. 8)
     - setup +12.835 ns, hold +0.098 ns
     - 25, 6336018
     - pass
   * - Clock gating
     - none
     - clock gating throughout (req.), clock gates with test enable on the decoder sections, macros and register
       banks (spec. 8)
     - 74 clock gates (73 on ``clk``, 1 on ``pclk``) probed in every bench run, which no check compares with the
       specification's list
     - 25, 6336018
     - not checked
   * - Memory BIST through the TAP
     - sign-off ``bench`` and ``gatesim``, run ``+test=tap``
     - March C- on all 20 macros, started and read through the TAP (req., spec. 8)
     - ``+test=tap`` passed on the RTL and on the synthesized and final netlists, with 512,000 BIST accesses over
       the 20 macros in the RTL run (25,600 a macro)
     - 25, 6336018
     - pass
   * - Four-state run
     - ``make xprop``
     - no unknown control output after reset
     - passed on the RTL
     - 25, 6336018
     - pass
   * - Gate-level runs from unknown starts
     - sign-off ``gatesim`` (24 items)
     - every bench run passes from three random starts and from all ones (sign-off)
     - 12 runs on each of the synthesized and the final netlist
     - 25, 6336018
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
     - 25, 6336018
     - pass
   * - Latency
     - sign-off ``bench``, every frame
     - <= 320 cycles from the later port (req.) outside the cases that spec. 2 lists, and never over 1,319
     - 317 for every paired frame of the 12 runs (601 frames), at most 320 for the other frames outside a held
       phase. The 61 frames released in a held phase leave by 619 cycles in ``+test=failover`` and by 1,319 in
       ``+test=skew`` and ``+test=tags``
     - 25, 6336018
     - pass
   * - Resets
     - sign-off ``bench``, runs ``+test=skew``, ``+test=resets_alone`` and ``+test=resets_together``
     - each reset alone in traffic with an access in the first cycle after it, all together, and in each cycle of
       a transfer between clocks, at the minimum lengths of the interface specification, section 9
     - the three runs passed
     - 25, 6336018
     - pass
   * - Start-up after a restart
     - sign-off ``bench``, runs ``+test=skew`` and ``+test=tap``
     - a branch that has started no frame since a restart is absent, and at a skew S the first 2 + floor((S - 1) /
       255) frames leave with one copy (interface specification, section 4.2)
     - 24 cases, each with the expected number of one-copy frames. The latest frame of each case left at 317
       cycles in 15 cases, 318 in 4 and 320 in 5
     - 25, 6336018
     - pass
   * - Model counterexamples
     - sign-off ``bench``, runs named in spec. 11.4
     - M1 to M5 and the review case F2 driven on the RTL, each run passing
     - M1 in ``+test=skew``, M2, M5 and F2 in ``+test=review_cases``, M3 in ``+test=framing``, M4 in
       ``+test=tags``, all passing
     - 25, 6336018
     - pass
   * - Throughput
     - sign-off ``goals``
     - one symbol a cycle a lane and branch, >= 1,278 Mb/s a lane and 5,112 Mb/s a branch (req., limits file)
     - 1,280 Mb/s a lane and 5,120 a branch from the first paired frame, 5,101.5 a branch over the whole run with
       the frames that leave with one copy at start-up
     - 25, 6336018
     - pass
   * - Coverage
     - sign-off ``coverage`` (3 items)
     - >= 90% of lines and of branches (sign-off)
     - lines 99.88% (1,637 of 1,639), branches 99.66% (873 of 876)
     - 25, 6336018
     - pass
   * - Mutants
     - sign-off ``mutants`` (2 items)
     - >= 85% of 30 over all modules, >= 70% of 20 in control logic (sign-off)
     - 100% (30 of 30), 95% (19 of 20). The survivor, 101, is lane 3's merged-decoder Chien ``last1`` without its
       reset
     - 25, 6336018
     - pass
   * - Mutant 101
     - ``make mutant-101-proof``, ``make mutant-101-proof-selftest``
     - the mutant shows at no output of the Chien search that has a reader (README, section Mutant 101)
     - proved for every depth by abc pdr, ``out_last`` having no reader. The self-test required and got
       counterexamples for an observable mutant and for ``out_last``, and the reader check refused ``last3``.
       Proved unobservable, not killed
     - 25, 6336018
     - pass
   * - Idle properties in every bench run
     - sign-off ``bench`` and ``gatesim``, the bench's models of the clock-gate cell and the SRAM
     - no gated clock edge and no active memory pin in a reset or an idle window
     - in each of the 12 runs 74 gates and 20 memories probed, 512 idle cycles, 0 failures
     - 25, 6336018
     - pass
   * - Idle behaviour
     - ``make idle-check``
     - no gated clock edge and no SRAM access while idle, no SRAM pin active in reset, each solver's evaluator
       loaded once after its last update
     - passed, and failed its three mutant cases
     - 25, 6336018
     - pass
   * - Equivalence of the final netlist with the RTL
     - ``make equivalence-final``
     - proved equal, ``scan_en`` and ``test_mode`` at 0
     - equivalent, scan outputs left out, 20 macros compared at their pins
     - 25, 6336018
     - pass
   * - Final netlist against the synthesized one
     - sign-off ``equiv`` (6 items)
     - proved equal with each register's clock, edge, reset and set (sign-off)
     - 119 outputs, 17,865 register next states and 3,080 macro inputs proved, and the clock, edge, reset and set
       of 17,845 registers
     - 25, 6336018
     - pass
   * - Final netlist against the RTL
     - sign-off ``rtl`` (7 items)
     - proved, and random cycles where the proof is incomplete (sign-off)
     - 18,113 of 18,377 register next states proved, 264 of 58,290 points on 64 runs of 20,000 cycles, 0
       differences
     - 25, 6336018
     - pass
   * - Three lanes against release 1.1
     - ``make equivalence-three-lane``
     - the RTL at three lanes with release 1.1's ``ID`` equal to release 1.1's patched RTL, both ways
     - equivalent both ways
     - 27, 6336018
     - pass
   * - Netlist structure
     - sign-off ``structure`` (7 items)
     - no latch, loop, constant output, unread input or bad driver unless listed (sign-off)
     - 0 unlisted findings, 25 listed unread inputs
     - 25, 6336018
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
     - D2 to D4 covered by runs 12, 13 and 15 and the floorplan check, E1 and E2 by runs 16 and 17, E3 by the
       fill ECO and the timing with fill of run 25, E4 by the clock report and E5 by the wiring ECO stage. The
       checks behind them passed again in runs 25 and 27
     - 12 to 17, 25, 27
     - pass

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
     - 25, 6336018
     - pass
   * - Lanes
     - sign-off ``goals``
     - two to four lanes, four planned (req.), exactly 4 (limits file)
     - 4
     - 25, 6336018
     - pass
   * - SRAMs
     - sign-off ``macros``, floorplan check
     - five 256x32 macros a lane, 20 in all (req., spec. 4.2)
     - 20 macros in 4 strips, R0, in the order of spec. 4.2
     - 25, 6336018, 27
     - pass
   * - Cell area
     - sign-off ``placement``
     - roughly 2.0 mm2 of cells and 1.0 mm2 of macros (req.), no limit
     - 2.780 mm2 of placed cells, 0.990 mm2 of macros
     - 25, 6336018
     - no limit

8 Density
=========

The density of each layer over the whole die in run 25 follows, as the kit's density deck in the sign-off's ``drc``
check reported it on the filled GDS. The deck found no marker.

==========  ========  ==============
Layer       Density   Kit's range
==========  ========  ==============
Activ       40.50%    35% to 55%
GatPoly     16.46%    at least 15%
Metal1      42.92%    35% to 60%
Metal2      38.58%    35% to 60%
Metal3      39.15%    35% to 60%
Metal4      51.03%    35% to 60%
Metal5      39.35%    35% to 60%
TopMetal1   53.30%    25% to 70%
TopMetal2   50.04%    25% to 70%
==========  ========  ==============

9 Scan chains
=============

The chains of run 25's layout follow, as the layout check traced them and ``make scan-flush`` shifted them.

===========  ===========  ==========  ==========
Chains       Clock        Flops each  Shift run
===========  ===========  ==========  ==========
0 to 13      ``clk``      1,266       pass
14           ``pclk``     68          pass
15           ``tck``      53          pass
===========  ===========  ==========  ==========

Chain 15 holds the two flops behind ``tdo`` and ``tdo_en``, which take the falling edge of ``tck``. No chain ends on
a receive or merged port register. Chain 1 ends on lane 3's branch B pre-scan register ``high_zero[11]``, one of
the scan flops that the fill ECO sized up (section 2).

10 Hand-off views
=================

The views that the requirements ask for follow. Run 25 wrote them from its final layout in its make call. The
Tubeworm-RSM integration notes give their content.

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
     - with the fill tied to ground, 1,804,403 fF of wire capacitance on 172,636 nets at the slow corner against
       the sign-off's 1,658,335 fF, 8.8% more at every corner. With the fill removed, run 16 found the extraction
       of run 15's layout equal to the sign-off's files at all three corners past the date line
     - 25, 6336018, 16
     - pass
   * - Timing models against flat timing
     - ``make model-check``
     - every figure of each model within 20 ps of flat timing of the final layout at that corner
     - 566 figures at each of the slow, typical and fast corners, 0 over, largest difference 12.5 ps (``scan_in``
       setup, typical). The self-test rejected an altered model and a broken table
     - 25, 6336018
     - pass
   * - Port timing
     - ``make port-timing``
     - none, figures for the chip at the budgets' drivers and loads
     - from the mean ``clk`` arrival at the slow corner, receive setup 1.12 to 1.38 ns and hold -0.90 to -0.65 ns,
       merged clock to output 0.52 to 1.51 ns, and at the fast corner 0.49 to 0.57, -0.35 to -0.28 and 0.23 to
       0.58 ns. The merged port's latest clock to output at slow spreads over 3.166 to 3.794 ns from the ``clk``
       pin
     - 25, 6336018
     - no limit

11 Not run or not counted
=========================

The following items were not run, not met or not counted in the figures above.

* The timing with fill is a bound. The real fill floats, while the hand-off extraction ties it to ground, so each
  wire's capacitance lies between the two extractions of section 2, and the bound is of each wire's capacitance
  rather than of each path's slack.
* The sign-off's own extraction leaves the metal fill out. Run 16 found its SPEF of the filled layout equal to one
  taken with every fill shape removed, so no figure of the sign-off counts the fill. Run 23 tried it again with
  signoff 1.6d on run 21's layout, and its slow SPEF still held 1,657,860 fF of wire capacitance against 1,803,871 fF
  with the fill tied to ground. Run 104 tried it again on run 101's layout: the slow SPEF equals the hand-off's
  extraction without fill line for line but for the date. ``signoff/pending`` keeps this as a row marked as a fault of the sign-off command,
  and the project's timing with fill stands in for it.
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
* No test patterns were generated, so there is no stuck-at coverage. No scan capture was simulated, since the scan
  shift run only shifts the chains.
* The protocol models were not run for release 2.0, and the specification's table holds their last results. Neither
  model checks the passed-copy rule with its 2-cycle tolerance, which only the bench runs check.
* A frame can leave later than 320 cycles in the cases that spec. 2 lists, up to 1,319 cycles.
* The clock gates were not compared with the specification's list, and no check reads that no chain ends on a
  synchronizer's first stage, which the scan stitching keeps.
* The sign-off's ``rebuilt`` check lists no hand-off view. The models are compared with flat timing by the
  project's model check alone.
* While sizing for fill in run 25, the layout tool estimated the noise that switching neighbours couple onto the TAP
  reset ``trst_n`` at 0.64 of the supply with the fill tied to ground, and the same estimate gives 0.63 on the
  sign-off's parasitics without fill. No limit covers noise, the sign-off does not judge it, and it was not analysed
  further.
* The per-port slack of section 2 was read from the sign-off's reports after run 25. The layout check, the flow
  check, the clock report, the port timing, the model check, the timing with fill, the scan shift, four-state and
  idle runs, the final-netlist proof and the proof of mutant 101 ran in run 25's make call, and the floorplan check
  and the three-lane proof in run 27. None of them is a check of the sign-off.
* The sign-off's ``lock``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` checks had nothing to
  judge in run 25. The clone had no copy of the locked limits beside it, so the lock was not compared in run 25, and
  run 26 compared it. Run 25 wrote its 24 figures into ``runs/signoff.csv`` and compared none with an earlier run,
  and run 26's record check compared them.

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
recorded figures unchanged (setup +0.525 ns, hold +0.068 ns, 125.58 mW among them). Run 28 repeated it on the clone of the release
runs 25 and 26 with the same verdict and figures.
