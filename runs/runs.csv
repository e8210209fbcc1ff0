run,date,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
01,2026-12-25,288a0b3+,4,synthesis,-1.11,,,,,3238278,trial_synthesis.rst
01,2026-12-25,288a0b3+,3,synthesis,-0.93,-146.8,,,,2449961,trial_synthesis.rst
02,2026-12-25,32d89d0,4,placement,+0.320,0,,,,3238278,02_placement_four_lanes.rst
03,2026-12-25,750c2b6,3,detailed route,+0.272,0,+0.087,1617 (global),0,2034100,03_first_route_three_lanes.rst
03,2026-12-25,750c2b6,3,filled layout,+0.387,0,+0.085,,0,2036400,03_first_route_three_lanes.rst
04,2026-12-25,e466e60,3,logic sign-off,+0.387,0,+0.085,,0,2036390,04_bench_and_checks.rst
05,2026-12-25,3c7996b,3,signed-off GDS,+0.305,0,+0.088,,0,2028280,05_whole_signoff.rst
06,2026-12-25,7239c12,3,whole sign-off (record check failed),+0.509,0,+0.070,,0,2106555,06_closure_trial.rst
07,2026-12-25,f81b726,3,signed-off GDS (make signoff --record),+0.525,0,+0.068,,0,2102496,07_release.rst
08,2026-12-25,f81b726,3,release pass (signoff run --release),+0.525,0,+0.068,,0,2102496,07_release.rst
09,2026-12-26,2e3ed0c,3,ECO sign-off (make eco-signoff --record; power window with the idle tail),+0.525,0,+0.068,,0,2102496,09_release_1_1.rst
10,2026-12-26,121702b,3,ECO sign-off (make eco-signoff --record),+0.525,0,+0.068,,0,2102496,09_release_1_1.rst
11,2026-12-26,121702b,3,release pass (signoff run --release),+0.525,0,+0.068,,0,2102496,09_release_1_1.rst
12,2026-12-26,4a70e2d,4,synthesis (default effort),-0.57,,,,,3315457,trial_synthesis.rst
12,2026-12-26,8bda7f8,4,synthesis (high effort),-1.16,,,,,3289068,trial_synthesis.rst
13,2026-12-26,0b0f2b6,4,global route (try a),-4.282,,,8048 (global),,,13_first_pass_four_lanes.rst
13,2026-12-26,645e3d4,4,global route (try c),+0.169,,,2426 (global),,,13_first_pass_four_lanes.rst
13,2026-12-26,b7ee5bd,4,detailed route (try e),+0.119,,+0.061,2210 (global),0,,13_first_pass_four_lanes.rst
14,2026-12-26,b7ee5bd,4,whole sign-off (SIGNOFF FAIL; 25 passed),+0.246,0,+0.074,,0,2784500,13_first_pass_four_lanes.rst
15,2026-12-26,8f7c85a,4,signed-off GDS (signoff run --record; SIGNOFF PASS),+0.372,0,+0.076,1083 (global),0,2779700,13_first_pass_four_lanes.rst
15,2026-12-26,ed483b0,4,own checks on run 15's layout (CI trial; flow and layout checks; scan shift 16/16; four-state; idle; final-netlist proof; all PASS),+0.183,,+0.051,,0,,13_first_pass_four_lanes.rst
16,2026-12-26,a8e8197,4,hand-off views and timing with grounded fill (timing-with-fill FAIL),-0.003,,+0.084,,,,16_handoff_with_fill.rst
17,2026-12-26,e71ce3b,4,power and static drop over the busy window on run 15's layout (signoff --only power;ir; both PASS; 195.58 mW; 14.13 mV VDD),,,,,,,../doc/ir_drop.rst
18,2026-12-26,2608a99,4,trial a: transitions held to 0.75 ns (timing with fill +0.502; decap 47.7% and port cells 120.9 um FAIL),+0.502,,+0.082,,,,18_release_2_0.rst
18,2026-12-26,2608a99+5c93940,4,trial b: as a with the tree's cells named (timing with fill +0.489; decap 48.2% and port cells 137.3 um FAIL; signoff --only slack;clocks;electrical;sdc PASS +0.533),+0.489,,+0.081,,,,18_release_2_0.rst
19,2026-12-26,2a2c59e,4,trial a: decap before the trees and port strips at 25% (decap 56.1%; timing with fill -0.220 and port cells 116.6 um FAIL),-0.220,,+0.065,,,,18_release_2_0.rst
19,2026-12-26,2c74964,4,trial b: repair kept out of the port strips (global route legalization 13;324 sites short; stopped),,,,,,,18_release_2_0.rst
19,2026-12-26,a9c716c+,4,trial c: run 15's flow with a buffer beside each chain's last flop (timing with fill -0.006; decap 49.6% and port cells 104.9 um FAIL),-0.006,,+0.091,,,,18_release_2_0.rst
20,2026-12-26,4456a62,3,release 1.1 rebuilt from 121702b (make release-1.1-signoff; SIGNOFF PASS 30 passed; record 21 of 21 against run 10),+0.525,0,+0.068,,0,,18_release_2_0.rst
21,2026-12-26,746bc46,4,release candidate of 2.0 withdrawn before hand-off (make signoff SIGNOFF_FLAGS=--record on a fresh clone; SIGNOFF PASS 29 passed; timing with fill -0.003 listed),+0.372,0,+0.076,1083 (global),0,2779700,18_release_2_0.rst
22,2026-12-26,af35a7d,4,release pass of the withdrawn candidate (signoff run --release on run 21's build; SIGNOFF PASS 30 passed; record 26 of 26),+0.372,0,+0.076,,0,2779700,18_release_2_0.rst
23,2026-12-26,af35a7d,4,sign-off timing tried again on run 21's build (signoff --only timing; SIGNOFF PARTIAL; 8 timing checks passed; its extraction still leaves the fill out),+0.372,0,+0.076,,,,23_fill_eco.rst
24,2026-12-26,679eaaa+,4,trial: sizing for fill on run 21's routed design (34 cells sized up; flow's slack with fill -0.130 to +0.103; layout check 12 of 12; no sign-off),+0.194,,+0.050,,0,,23_fill_eco.rst
25,2026-12-26,6336018,4,release 2.0 with the sizing for fill (make signoff SIGNOFF_FLAGS=--record on a fresh clone; SIGNOFF PASS 28 passed; lock not compared; timing with fill +0.246),+0.396,0,+0.076,1083 (global),0,2779888,23_fill_eco.rst
26,2026-12-26,f21e3cf,4,release pass (signoff run --release on run 25's build; SIGNOFF PASS 30 passed; lock compared; record 26 of 26),+0.396,0,+0.076,,0,2779888,23_fill_eco.rst
27,2026-12-26,6336018,4,CI trial (.ci/run on a fresh clone with an empty home; CORES=4; exit 0 after 3585 s),,,,,,,23_fill_eco.rst
28,2026-12-27,f21e3cf,3,release 1.1 rebuilt from 121702b on the release clone (make release-1.1-signoff; SIGNOFF PASS 30 passed; frozen 11 of 11; record 21 of 21 against run 10),+0.525,0,+0.068,,0,,23_fill_eco.rst
29,2026-12-27,6393697,4,CI trial of the documents commit after the release (.ci/run on a fresh clone with an empty home; CORES=4; exit 0 after 3768 s),,,,,,,23_fill_eco.rst
30,2026-12-27,ea72621,4,release 2.0's layout rebuilt in a development build (make final; clock report and noise check of release 2.1 on it: skew 0.400 ns and 2.659 ns at slow with fill; 21 to 86 test nets over the noise limit),,,,1083 (global),,,30_release_2_1.rst
31,2026-12-27,1ba3f08+,4,trial: clk H trunk with gate trees first and trim on placement estimates (skew 0.311 ns and 2.328 ns at slow with fill; no further checks),,,,1162 (global),,,30_release_2_1.rst
32,2026-12-27,1ba3f08+,4,trial: as 31 with reset and test-control trunks and a trim after routing on the parasitics with fill (skew 0.245 ns; insertion 2.561 ns; macro offset 0.511 ns without fill),,,,1968 (global),,,30_release_2_1.rst
33,2026-12-27,1ba3f08+,4,trial: control leaves built by repair and sized (5;752 control nets; overflow 3;471; sizing for fill stopped),,,,3471 (global),,,30_release_2_1.rst
34,2026-12-27,5c05d49,4,release 2.0 rebuilt from 6336018 (make release-2.0-signoff CORES=8; SIGNOFF PASS 29 passed; record 26 of 26 against run 25),+0.396,0,+0.076,,0,2779888,30_release_2_1.rst
35,2026-12-27,5c05d49+,4,trial: tree builder's control trees with leaves sized and spaced (overflow 2;655; fill ECO wiring fault),,,,2655 (global),,,30_release_2_1.rst
36,2026-12-27,e9fb0fa,4,development build of the first release code (skew 0.270 ns; insertion 2.819 ns; noise check passed on every net),,,,1785 (global),,,30_release_2_1.rst
37,2026-12-27,995d5e4,4,first release run (make signoff SIGNOFF_FLAGS=--record on a fresh clone; stopped on the flow check: hold -0.400 ns at slow into the SRAM pins),,,-0.400,,,,30_release_2_1.rst
38,2026-12-27,995d5e4+,4,trial: no trim after routing (flow check passed; skew 0.557 ns; macro offset 0.624 ns; layout check failed: decap 47.5% and 10 port cells beyond 100 um),+0.270,,+0.044,,,,30_release_2_1.rst
39,2026-12-27,995d5e4+,4,trial: hold repaired after the trim (flow check failed: setup -0.119 ns),-0.119,,+0.050,,,,30_release_2_1.rst
40,2026-12-27,995d5e4+,4,trial: trim on global routes ahead of hold repair (flow check passed; skew 0.483 ns; layout check failed: decap 47.0% and 13 port cells beyond 100 um),+0.177,,+0.084,,,,30_release_2_1.rst
41,2026-12-27,315c700,4,release candidate of 2.1 on release 2.0's layout (make signoff SIGNOFF_FLAGS=--record CORES=14 on the release clone; SIGNOFF PASS 29 passed; 24 recorded figures equal to run 25's; noisy scan_en leaves listed; replaced by the noise ECO),+0.396,0,+0.076,1083 (global),0,2779888,30_release_2_1.rst
42,2026-12-27,315c700+,4,noise ECO in a development build (make final; flow check; hand-off; clock report; noise check; own checks: 332 nets on the spacing rule; 327 drivers sized; every reset; clock and test net within the noise limit; worst 0.297),+0.178,,+0.049,1083 (global),0,,30_release_2_1.rst
43,2026-12-27,3259f87,4,release 2.1 (make signoff SIGNOFF_FLAGS=--record CORES=14 on the release clone with an empty build folder and home; SIGNOFF PASS 29 passed; every own check passed),+0.380,0,+0.078,1083 (global),0,2782074,30_release_2_1.rst
44,2026-12-27,222a411,4,release pass of release 2.1 on run 43's build (signoff run --release -j 14; ended without a verdict when the machine restarted during the IR drop check),,,,,,,30_release_2_1.rst
45,2026-12-27,2f04066,4,trial of the first repairs (make ci-flow; stopped at the clock trees: the builder gave pclk an sg13g2_buf_8 root and tck an sg13g2_buf_16 one),,,,,,,45_release_2_2.rst
46,2026-12-27,04371c3,4,trial with the roots set (make ci-flow; stopped at the clock trees: the snapshot gate's tree built of sg13g2_inv_1 and _4),,,,,,,45_release_2_2.rst
47,2026-12-27,e7e6147,4,trial without inverters (stopped by hand during placement for the ID change; decided nothing),,,,,,,45_release_2_2.rst
48,2026-12-27,406eee8,4,first layout of the release clone (make ci-flow; stopped at the clock trees: pclk's first level driven straight from the pin),,,,,,,45_release_2_2.rst
49,2026-12-27,7f06954,4,layout with a root per pin (flow check passed; noise check failed: a scan-enable leaf at 0.386 on the router's parasitics after the sizing for fill; layout check failed: decap 49.96%),+0.152,0,+0.058,,0,,45_release_2_2.rst
50,2026-12-27,7f06954+,4,trial: -buf_list with the five buffers in place of -no_inverters (the same tree at the clock tree stage; stopped),,,,,,,45_release_2_2.rst
51,2026-12-27,be1e2c8,4,second noise round after the sizing for fill and a decap share of 0.62 (noise check passed; decap unchanged at 49.96%),+0.140,0,+0.059,,0,,45_release_2_2.rst
52,2026-12-28,7f1c596,4,trial: the builder's inverters made buffers (1;510; stopped at the wiring ECO on a ring of a pre-scan net),,,,,,,45_release_2_2.rst
53,2026-12-28,73ef277,4,trial: the wiring ECO reroutes the faulty nets (the same ring kept; stopped),,,,,,,45_release_2_2.rst
54,2026-12-28,b159aa8,4,trial: the wiring ECO moves the cell nearest to the fault (ring cleared; stopped at the noise selection on an antenna diode of tck),,,,,,,45_release_2_2.rst
55,2026-12-28,1a686fb,4,trial: an antenna diode is no receiver (flow check failed: setup -0.221 ns at slow on the aligner's compare stage; decap 571;589 um2),-0.221,-1.546,+0.048,,0,,45_release_2_2.rst
56,2026-12-28,7cd4202,4,trial: no inverters and decap ahead of the repair on global routes (stopped at the second noise round on a ring of a counter net),,,,,,,45_release_2_2.rst
57,2026-12-28,9ffbe21,4,trial: wiring faults mended after every ECO (flow check failed: setup -0.121 ns at slow; decap 578;487 um2),-0.121,-0.801,+0.042,,0,,45_release_2_2.rst
58,2026-12-28,ac59024,4,release 2.2's layout (make ci-flow; handoff-ci; clock-arrivals; noise-check; own-checks on the release clone: flow check; timing with fill; model check and noise check passed; layout check failed on decap 49.96% before its row was listed),+0.140,0,+0.059,,0,,45_release_2_2.rst
59,2026-12-28,385723a,4,sign-off of release 2.2 (make signoff SIGNOFF_FLAGS=--record on run 58's build; stopped at the four-state check on the write path's assertions at the first clock edge),,,,,,,45_release_2_2.rst
60,2026-12-28,b2eefc2,4,sign-off of release 2.2 (make signoff SIGNOFF_FLAGS=--record on the same build; four-state check passed; stopped at the reader check of the mutant 101 proof on the register core's SVA),,,,,,,45_release_2_2.rst
61,2026-12-28,e0f6c61,4,sign-off of release 2.2 (make signoff SIGNOFF_FLAGS=--record on run 58's build; SIGNOFF FAIL 26 passed; gatesim; power and ir failed on six inferred clock gates of the APB read data),+0.261,0,+0.085,,0,2848608,45_release_2_2.rst
62,2026-12-28,1878728,4,synthesis without inferred clock gates and a new layout (make ci-flow on a clone; stopped at the sizing for fill on a hold buffer that the repair added),,,,,,,62_release_2_2_layout.rst
63,2026-12-28,2ddd5f0,4,new layout with the sizing for fill taking back sizes that cost SRAM hold (flow check passed; layout check failed on 9 receive-path hold cells 101 to 124 um from their pins; decap 50.91%),+0.386,0,+0.052,,0,,62_release_2_2_layout.rst
64,2026-12-28,2ddd5f0+,4,trials of a hold strip beside the west port rows (tree stage only; receive-path cells still 122.3 to 124.5 um from their pins under the corridors' density limit),,,,,,,62_release_2_2_layout.rst
65,2026-12-28,7b1c788,4,release 2.2's layout (make ci-flow; handoff-ci; clock-arrivals; noise-check at 7b1c788; own-checks and clock-report at 0e6b7ad: every check passed; farthest port cell 78.4 um; decap 50.75%; clk tree budgets a listed miss),+0.274,0,+0.057,,0,,62_release_2_2_layout.rst
66,2026-12-28,0e6b7ad,4,sign-off of release 2.2 (make signoff SIGNOFF_FLAGS=--record on run 65's build; SIGNOFF PASS 29 passed; 199.1 mW; drop 1.218%; port skew 78 ps),+0.444,0,+0.072,,0,2855070,62_release_2_2_layout.rst
67,2026-12-28,be65871,4,CI trial (.ci/run on a fresh clone with an empty home; cut off by a machine shutdown after its flow check and final DEF; final DEF equal to run 65's but for its header; no verdict),,,,,,,62_release_2_2_layout.rst
68,2026-12-28,90c78b3,4,CI trial (.ci/run on a fresh clone with an empty home; exit 0 after 5727 s),,,,,,,62_release_2_2_layout.rst
69,2026-12-28,a5fc5b9+,4,trial layout of the first repaired RTL without its rule for copies all cut before their release (make ci-flow in a work tree; flow check passed),+0.060,0,+0.068,,0,,69_release_2_3.rst
70,2026-12-28,caab768,4,development layout of release 2.3 (make ci-flow; handoff-ci: timing with fill failed at slow by 0.040 ns on chain-end flops of the pre-scan and lane 3's BIST write data),+0.060,0,+0.068,,0,,69_release_2_3.rst
71,2026-12-28,bebb539,4,development layout with a buffer beside each scan chain's last flop and the routed repair keeping 0.10 ns of setup (make ci-flow; handoff-ci: timing with fill +0.149 ns),+0.268,0,+0.062,,0,,69_release_2_3.rst
72,2026-12-28,4b088de,4,development layout of release 2.3's RTL (make ci-flow; handoff-ci; clock-arrivals; noise-check failed on one test net at 0.325 of the supply after the second noise round's reroutes),+0.049,0,+0.046,,0,,69_release_2_3.rst
73,2026-12-28,e2e1c3c,4,release layout of release 2.3 (make ci-flow; handoff-ci; clock-arrivals; noise-check passed; clock report and own checks at 90fed54 and eefdfa3 with the clk tree and the decap share listed; timing with fill +0.047 ns),+0.049,0,+0.046,,0,,69_release_2_3.rst
74,2026-12-28,eefdfa3,4,sign-off of release 2.3 (make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8 on run 73's build; SIGNOFF PASS 29 passed; 209.4 mW; drop 1.315%; port skew 86 ps),+0.270,0,+0.071,,0,2893710,69_release_2_3.rst
75,2026-12-29,fc40101,4,release pass of release 2.3 (signoff run --release -j 14 on run 73's build; SIGNOFF PASS 30 passed; record 26 of 26 against run 74),+0.270,0,+0.071,,0,2893710,69_release_2_3.rst
76,2026-12-29,fc40101,4,CI trial (.ci/run on a fresh clone with an empty home; exit 0 after 5639 s; final DEF equal to run 73's but for its header),,,,,,,69_release_2_3.rst
77,2026-12-29,a01840a+,4,trials of the clk tree and decap on release 2.3's layout (tree stage and global route from run 73's placement; SRAM clock gates moved before or after the tree; decap in the corridors; the builder's clock repair and buffer spacing),,,,,,,77_release_2_4.rst
78,2026-12-29,1323793+,4,development layout of release 2.4's RTL with the gates moved before the tree and decap in the corridors (make ci-flow; handoff-ci; clock-report: clk 2.583 ns and 0.355 ns at slow with fill; decap 55.27%),+0.155,0,+0.087,,0,,77_release_2_4.rst
79,2026-12-29,1323793+,4,release layout of release 2.4 with the gates and their branches' first buffers moved after the tree and decap in the corridors (make ci-flow; handoff-ci; clock-report: clk 2.320 ns and 0.248 ns at slow with fill; decap 53.93%; timing with fill +0.218 ns),+0.124,0,+0.060,,0,,77_release_2_4.rst
80,2026-12-29,304c2c5,4,sign-off of release 2.4 (make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8 on run 79's build; SIGNOFF PASS 29 passed; 204.1 mW; drop 1.228%; port skew 77 ps),+0.258,0,+0.094,,0,2904800,77_release_2_4.rst
81,2026-12-30,4ea807a,4,bench before and after the repair of the run without a branch (Verilator builds; release 2.4's RTL: 645 checks of tags failed and frames left twice in four of seven new cases; repaired RTL: twelve bench runs pass),,,,,,,81_release_2_5.rst
82,2026-12-30,4ea807a+,4,first layout of release 2.5's RTL after the floorplan's rows by largest remainder and two more wiring rounds (make ci-flow; handoff-ci; clock-report: clk 2.413 ns and 0.372 ns at slow with fill; macro offset 0.513 ns),+0.253,0,+0.034,,0,,81_release_2_5.rst
83,2026-12-30,a6faeeb,4,mutation check of release 2.5's RTL (signoff run --only mutants: 30 of 30 and 19 of 20 in control logic; survivor 102),,,,,,,81_release_2_5.rst
84,2026-12-30,696ce04+,4,layout with a weak leaf ahead of a moved SRAM clock gate sized up (clk 2.299 ns and 0.314 ns at slow with fill; macro offset 0.554 ns),+0.218,0,+0.064,,0,,81_release_2_5.rst
85,2026-12-30,85b0518,4,layout with the SRAM clock pins on the first buffer below the gate (clk 2.265 ns and 0.284 ns; macro offset 0.409 ns; noise check failed on three clock nets on the router's parasitics),+0.137,0,+0.052,,0,,81_release_2_5.rst
86,2026-12-30,52c9f8a,4,release layout of release 2.5 with the last noise round's sizing of clock buffers (clk 2.252 ns and 0.271 ns; macro offset 0.407 ns; noise one clock net at 0.302 listed; timing with fill +0.136 ns),+0.137,0,+0.021,,0,,81_release_2_5.rst
87,2026-12-30,1e99b64,4,sign-off of release 2.5 (make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8 on run 86's build; SIGNOFF PASS 29 passed; 203.1 mW; drop 1.257%; port skew 64 ps),+0.313,0,+0.079,,0,2884150,81_release_2_5.rst
88,2026-12-31,061674a,4,bench before the repair of the stretches (the new tags cases on release 2.5's RTL and reference model at 02244c3; 173 checks failed: frames lost and sent twice),,,,,,,88_release_2_6.rst
89,2026-12-31,061674a,4,bench after the repair (twelve bench runs pass),,,,,,,88_release_2_6.rst
90,2026-12-31,061674a~,4,synthesis of the first form of the repair (eight stretches a branch: 168748 and 162043 cells; floorplan stopped at 64.7% against the frozen 62% +- 2),,,,,,,88_release_2_6.rst
91,2026-12-31,02244c3+,4,layout trials of the clk tree and noise changes on release 2.5's RTL (baseline = run 86; spacing on inner tree nets; wider; fill clear of clocks; 8x test drivers: 2.178 ns and 0.269 ns; early leaves sized down),+0.213,0,+0.071,,0,,88_release_2_6.rst
92,2026-12-31,061674a~,4,layout of the new RTL (every expiring entry kept) with release 2.5's flow (setup -0.117 ns at slow after the fill sizing),-0.117,-0.305,+0.043,,0,,88_release_2_6.rst
93,2026-12-31,061674a,4,layout of the repaired RTL with release 2.5's flow (stopped in the fill ECO: one net with a wiring fault after five rounds),,,,,,,88_release_2_6.rst
94,2026-12-31,298af82+,4,layout with leaves sized towards the median on the parasitics with fill (clk 2.368 ns and 0.306 ns; timing with fill -0.059 ns; dropped),+0.105,0,+0.016,,0,,88_release_2_6.rst
95,2026-12-31,97fc33b,4,release layout of release 2.6 (make ci-flow; handoff-ci; clock-report: clk 2.323 ns and 0.263 ns at slow with fill listed; noise check within the limit on every net; timing with fill +0.036 ns),+0.112,0,+0.004,,0,,88_release_2_6.rst
96,2026-12-31,97fc33b,4,sign-off of release 2.6 (make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8 on run 95's build; SIGNOFF FAIL 28 passed: gatesim 22 of 24 with tags failing on both netlists; 202.6 mW; drop 1.246%; port skew 125 ps),+0.293,0,+0.046,,0,2907560,88_release_2_6.rst
97,2026-12-31,0bf7b93+,4,synthesis of the stretch ring's unsigned position and index (159179 cells; floorplan stopped at 64.1% against the frozen 62% +- 2; not kept),,,,,,,88_release_2_6.rst
98,2026-12-31,0ba9f49+,4,bench before the mend of the stretch ring (commit be42826's bench on commit 0ba9f49's RTL; tags fails with 6 failures: tag 44018 leaves twice),,,,,,,98_release_2_6_mend.rst
99,2026-12-31,be42826,4,bench after the mend (twelve bench runs pass),,,,,,,98_release_2_6_mend.rst
100,2026-12-31,be42826+,4,synthesis trials of the mended RTL (other draws; area first; best of four; highest effort 156187 cells and floorplan start 63.9%),-1.11,-372.8,,,,3389986,98_release_2_6_mend.rst
101,2026-12-31,515709f,4,release layout of the mended RTL (make ci-flow; handoff-ci; clock-report: clk 2.412 ns and 0.251 ns at slow with fill listed; noise within the limit on every net; timing with fill +0.178 ns),+0.157,0,+0.048,,0,,98_release_2_6_mend.rst
102,2027-01-01,248683d,4,sign-off of release 2.6 (make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8 on run 101's build; SIGNOFF PASS 29 passed; gatesim 24 of 24; 202.6 mW; drop 1.240%; port skew 67 ps),+0.320,0,+0.062,,0,2892206,98_release_2_6_mend.rst
103,2027-01-01,e64dbc3,4,release layout again from an empty build folder (make ci-flow THREADS=8; the flow check of run 101),+0.157,0,+0.048,,0,,98_release_2_6_mend.rst
104,2027-01-01,1d4ddce,4,sign-off again (make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8 on run 103's build; SIGNOFF PASS 29 passed; gatesim 24 of 24; record equal to run 102's; sign-off slow SPEF equal to the hand-off's without fill),+0.320,0,+0.062,,0,2892206,98_release_2_6_mend.rst
105,2027-01-01,4802f00+,4,bench before the second mend of the aligner (commit f4f537f's bench on commit 4802f00's RTL; tags fails 394 checks: B's frames lost in the five new cases and frames twice with 10 and 12 frames missed),,,,,,,105_release_2_6_second_mend.rst
106,2027-01-01,98e67c5,4,bench after the mend (signoff run --only lock design bench coverage mutants; bench 17 of 17 items; coverage passes; mutants with survivor 102 only),,,,,,,105_release_2_6_second_mend.rst
107,2027-01-01,98e67c5,4,synthesis of the mended aligner (157201 cells; floorplan start 63.98%),,,,,,3398865,105_release_2_6_second_mend.rst
108,2027-01-01,4802f00+,4,clk tree trials on run 101's layout (skew bound 0 and late gated branches sized up: 2.203 ns and 0.257 ns at slow with fill; a second trial not kept),+0.131,0,+0.062,,0,,105_release_2_6_second_mend.rst
109,2027-01-01,beb2ae8,4,release layout of the mended aligner (make ci-flow THREADS=8; handoff-ci; clock-report: clk 2.390 ns and 0.332 ns at slow with fill listed; noise within the limit on every net; timing with fill +0.130 ns),+0.116,0,+0.069,,0,,105_release_2_6_second_mend.rst
110,2027-01-01,beb2ae8+,4,second layout of the same netlist with the leaves of late gated branches sized up to the 98th percentile (2.306 ns and 0.305 ns at slow with fill; not kept),+0.182,0,+0.041,,0,,105_release_2_6_second_mend.rst
111,2027-01-01,beb2ae8,4,sign-off of run 109's layout (signoff run --record -j 14; ended for lack of memory after 14 checks passed while run 112 ran beside it: setup +0.283 ns and hold +0.067 ns; gatesim drc lvs power ir clocks routing not finished),+0.283,0,+0.067,,,,105_release_2_6_second_mend.rst
112,2027-01-01,beb2ae8+,4,third layout of the same netlist with every tree buffer weaker than drive 8 above a register past the 99th percentile sized up (14 buffers; flow check setup -0.238 ns at slow; not kept),-0.238,,+0.041,,0,,105_release_2_6_second_mend.rst
