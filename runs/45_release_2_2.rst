=====================================================================================
Runs 45 to 61: release 2.2, repairs of the RTL and a new layout
=====================================================================================

Release 2.2 repairs ten faults of the RTL of releases 2.0 and 2.1, found by driving the ports with input that the
interface specification allows, and lays the block out again. Runs 45 to 57 are development layouts of the repaired
RTL, each stopped by a fault of the layout flow that the next one mends. Run 58 is the release layout with its flow
check, hand-off views and project checks on a clone of the repository, and run 59 its sign-off in the same build
folder at commit 385723a, which stopped at the four-state check. Run 60 stopped at the proof of mutant 101, and run
61 is the sign-off at the release commit e0f6c61.

1 Repairs
=========

Each repair came with a bench case that fails on the RTL before it and passes after it. The table gives the bench
run that holds each case and its first failures on the RTL of commit a4ba3ea, which is release 2.1's RTL, with
the bench of release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 5 25 15 55

   * - Item
     - Fault
     - Bench run
     - Before the repair
   * - 1
     - a cut in the cycles after a release delayed it, and unbroken traffic added the delays up
     - ``review_cases``
     - tags 6010 to 6012 left 318 to 320 cycles after their start beat, and without gaps the latency grew to 327
       cycles (tag 6029); at a skew of 3 tags 6110 to 6112 left 1 to 3 cycles late; a cut of a copy outside the
       frame delayed tags 6204 to 6213 by 1 or 2 cycles and counted 10 in HELD_FRAMES
   * - 2
     - a suppressed frame counted in UNFLAGGED
     - ``errors``
     - UNFLAGGED read 183 and 159 after a snapshot, where 0 was due
   * - 3
     - a held frame's mark passed to the next pair
     - ``review_cases``
     - HELD_FRAMES read 1 in both cases, where 0 was due
   * - 4
     - a frame that both branches delivered was lost after a cut first copy
     - ``tags``
     - tags 1103 and 1113 never left; with the first copy cut 1 to 3 cycles after its release time, tags 1123 to
       1163 never left on the RTL with the other aligner repairs in
   * - 5
     - frames sent twice
     - ``tags``, ``failover``
     - tag 765 left twice after both branches were down, and so did tags 1207 and 21208, 1304 to 1313, and 1400,
       21401 and 21402
   * - 6
     - a passed copy dropped after a stall
     - ``review_cases``
     - tag 6509 never left, and B_LATE read 3 where 2 was due
   * - 7
     - merged words beyond reach sent with fail 0
     - ``errors``
     - tags 3102 and 3103 left with status 0x6b to 0x6e and were not codewords; MERGED_FAILED read 0 where 2 was
       due
   * - 8
     - the last word of a complete copy lost to a copy cut at its first beat
     - ``framing``
     - tags 501, 507, 551, 557, 601 and 607 left with status 0x23 in every lane, and the symbol counters counted
       the changed symbols
   * - 9
     - a ``presetn`` during the CTRL handshake could mix the ``clk`` copy
     - ``resets_alone``, ``resets_together``
     - the assertion that the held word is stable while the ``clk`` side may load it failed in the existing
       ``presetn`` sweep and in the new one of a 0x241 transfer
   * - 10
     - a ``clk`` reset changed held data that ``pclk`` and ``tck`` read
     - ``resets_alone``, ``tap``, ``apb``
     - a held counter read 0 around ``rst_n`` where 0x21 was held (19 checks failed); MBIST_STATUS captured 1 and
       2 ``tck`` edges after ``rst_n`` read done 1 with every pass bit 0; the snapshot assertion failed at every
       snapshot

The bench also gained checks that every frame leaves once, that every lane sent with fail 0 holds a codeword, that
planned frames leave at their exact cycle, and cases that pin the rules which the interface specification now
states for drops, the release record's span of 4,082 cycles and the CTRL copy's cycle after ``presetn``. The last
two also catch mutants 1 and 2 of the sign-off's draw, which survived before them. Mutant 102 of the draw is the
former mutant 101 (``last1`` of lane 3's merged Chien search without its reset), which ``make mutant-101-proof``
still proves to show at no port.

2 Development layouts (runs 45 to 57)
=====================================

Each development layout ran ``make ci-flow`` with 8 threads, and the later ones the hand-off views and the project's
checks as well. The table gives what stopped each and the change that the next run took.

.. list-table::
   :header-rows: 1
   :widths: 6 12 42 40

   * - Run
     - Commit
     - Result
     - Change for the next run
   * - 45
     - 2f04066
     - the tree builder gave ``pclk`` an ``sg13g2_buf_8`` root and ``tck`` an ``sg13g2_buf_16`` one, and the tree
       stage stopped on its cell check
     - each root set to the specification's cell
   * - 46
     - 04371c3
     - the builder made the tree behind the snapshot's clock gate of ``sg13g2_inv_1`` and ``_4``, outside the cell
       table
     - ``-no_inverters``, and the ID register at 0x54570202 (run 47 was stopped for it during placement)
   * - 48
     - 406eee8
     - without inverters the builder drove ``pclk``'s first level of five cells straight from the pin
     - one root buffer inserted at each pin that lacks one
   * - 49
     - 7f06954
     - flow check passed (setup +0.152 ns at slow, hold +0.058 ns at fast); a scan-enable leaf rose from 0.194 of
       the supply at the noise probe to 0.386 on the router's parasitics, because the sizing for fill rerouted a
       pre-scan net beside it; decap 563,765 um2, 49.96% of the free rows after placement
     - a second round of the noise ECO after the sizing for fill; decap share 0.62
   * - 50
     - 7f06954
     - ``-buf_list`` with the five buffers in place of ``-no_inverters`` gave the same tree at the tree stage
     - none, stopped
   * - 51
     - be1e2c8
     - noise check passed (worst 0.279 on the router's parasitics); decap unchanged, since the room and not the
       share bounds it at global route; setup +0.140 ns, hold +0.059 ns
     - the builder's inverters made buffers, to get back the 650 buffers that the deeper tree takes
   * - 52 to 54
     - 7f1c596, 73ef277, b159aa8
     - 1,510 inverters made buffers; a ring of a pre-scan net on Metal1 between two neighbouring pins stayed
       through the wiring ECO, which only moved the driver, and then an antenna diode on ``tck`` had no noise
       thresholds
     - the wiring ECO also moves the net's cell nearest to the fault; a cell without an output is no receiver of
       the noise check
   * - 55
     - 1a686fb
     - decap 571,589 um2 (about 50.7%), but setup -0.221 ns at slow on the aligner's compare stage, where the
       buffers that replaced the inverters unbalanced the tree (launch 1.96 ns, capture 1.73 ns)
     - back to ``-no_inverters``, with decap ahead of the repair on global routes
   * - 56, 57
     - 7cd4202, 9ffbe21
     - decap 578,487 um2 (about 51.3%); a ring on a counter net after the second noise round, then mended by the
       wiring rounds that every ECO now runs; setup -0.121 ns at slow on the snapshot's restart of the counters and
       -0.24 ns with fill on the merged key equation, as the repair on global routes lost room
     - decap back after the repair on global routes

3 Release layout (run 58)
=========================

Run 58 is ``make ci-flow``, ``make -j4 handoff-ci``, ``make clock-arrivals``, ``make noise-check`` and ``make
own-checks`` with 8 threads on a clone of commit ac59024, whose layout flow is the release commit's. Its layout
equals run 51's in every figure below. The noise ECO put 346 nets on its spacing rule in the first round, with 338
drivers sized up and 3,650 cells moved, and 80 nets in the second round, with 58 drivers sized up and 992 cells
moved. The sizing for fill grew 41 cells.

=================================  ==========================================================================
Check                              Run 58
=================================  ==========================================================================
Flow check                         PASS: setup +0.140 ns at slow and +2.681 ns at fast, hold +0.059 ns at fast
Placement gate                     logic +0.383 ns, SRAM reads +0.316 ns before the tree, +0.579 ns after
Timing with fill                   PASS: setup +0.204, +2.476 and +2.749 ns, hold +0.264, +0.171 and +0.092 ns
                                   at slow, typ and fast
Model check                        PASS: 567 figures in each of six sets, largest difference 12.7 ps
Clock report                       ``clk`` over its budgets at every corner and bound, 2.477 ns and 0.579 ns at
                                   slow with fill; ``pclk``, ``tck`` and every macro offset within budget
Noise check                        PASS: worst 0.279 (clock, fast, router's parasitics), 0.265 (test), 0.226
                                   (reset); ``trst_n`` 0.010
Layout check                       decap 49.96% (563,765 of 1,128,323 um2) under half, every other check passed
                                   (spares 0.83% in 55 groups, reach 244.5 um, farthest port cell 99.1 um)
=================================  ==========================================================================

The ``clk`` tree without inverters is deeper than release 2.1's. Its latest insertion delay fell from 2.648 to
2.477 ns at slow with fill, and its register skew grew from 0.388 to 0.579 ns, between the SRAM read-data capture
registers behind their wrappers' clock gates (latest) and the held counters of the south band (earliest). Both are
listed in ``signoff/pending`` with every corner and bound, and the decap share in ``runs/listed_misses``, after the
three attempts of section 2.

4 Sign-off (runs 59 to 61)
==========================

Run 59, ``make signoff SIGNOFF_FLAGS=--record CORES=14 THREADS=8`` at commit 385723a in run 58's build folder,
stopped at the project's four-state check. The write path's two immediate assertions of the aligner read unknown
values at the first clock edge of the four-state simulation, before the reset had acted, and failed:

::

  ERROR: rtl/tw_align.sv:904: [ProcAssertFail] immediate assertion failed
         Time: 3125  Scope: xprop_tb.dut.u_align
  xprop: 484 samples, 0 unknown outputs

Commit b2eefc2 judges them only out of reset. Synthesis of that commit gave a netlist equal byte for byte to run
58's, so the layout stages stayed up to date, and the four-state check passed. Run 60, the same call at b2eefc2, stopped at the proof of mutant 101. Its reader check elaborates the whole block
with Yosys, whose SystemVerilog front end refused the concurrent assertions of the register core's CTRL and
snapshot crossings (``error: encountered unsupported SVA feature``). Commit e0f6c61 has the reader check elaborate
the block without assertions, which drive nothing, and the proof and its self-test then passed. Run 61 is the same
call at e0f6c61.

Run 61 ended in SIGNOFF FAIL after 53 minutes, with 26 checks passed:

::

  PASS  slack        39 of 39 items passed, 1050 s
  ERROR power        0 of 1 items passed, 1166 s
        error run: the workload test=workload fails on the final netlist: BENCH FAIL workload: 1 checks failed,
        after: idle: FAIL summary: 80 clock gates and 20 memories probed, expected 74 and 20
  FAIL  gatesim      0 of 24 items passed, 1431 s
  PASS  drc          3 of 3 items passed, 2924 s
  SIGNOFF FAIL tubeworm4 (not signed off): 26 passed; failed: gatesim, power, ir

Synthesis infers six ``sg13g2_slgcp_1`` clock gates in ``u_regs.u_apb``, enabled by ``psel``, for the 32
``prdata`` registers and ``pslverr``, which the RTL loads with an enable, so the netlists hold 80 clock gates
against the 74 that the RTL instantiates and the testbench's idle monitor requires. The RTL bench passes, as the
RTL holds its 74. Every other check passed: setup +0.261 ns at slow and hold +0.085 ns at fast without fill, a port
skew of 101 ps, 154,837 synthesized cells, 0 DRC markers, LVS 10 of 10, coverage 99.89% of lines and 99.67% of
branches, mutants 30 of 30 and 19 of 20 with mutant 102 left. The mend, synthesis that leaves these registers
ungated or RTL that loads them without an enable, needs a new layout and sign-off, which were not run. The release
pass was not run, and ``.ci/run`` was not tried on a fresh clone of the release commit.
