=====================
Design review results
=====================

The plan was reviewed against the requirements before design work (R1 to R10), and the fixed plan was reviewed
again (F1 to F5). The plan for release 1.1 and the four-lane derivative was reviewed against the requirements and
the released three-lane design (D1 to D4). Finding D1 was raised against release 1.0 and is fixed in release 1.1,
and findings D2 to D4 concern the derivative. A review of the four-lane repository as a block's hand-off, after its
first whole sign-off, raised E1 to E5, and a review of release 2.0's hand-off raised G1 to G5, which release 2.1
fixes. Faults H1 to H10 were found by driving release 2.1's ports with input that the interface specification
allows, and release 2.2 fixes them in the RTL. The table gives each failing case, its severity, the fix now in the
specification and the model, bench run, check or run record that covers it. Bench runs are named by their
``+test`` plusarg. The counterexamples of the protocol models are listed with the models in the specification,
section 11.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Branch A leads B by 1,020 cycles. A's frame T+4 starts writing T's slot as T is forced out alone, so every word read belongs to T+4, and T+4's payload leaves under tag T with good status.
     - high
     - The window is a skew of 1,000 cycles and releases follow the timeline, so a released slot is read ahead of its next write. A larger skew is out of window and the later branch is dropped.
     - Pipeline model at skews of 1,000 to 1,003 cycles in both directions. ``+test=skew`` at 0, 765, 1,000 and 1,001 cycles in both directions.
   * - R2
     - B drops out while aligned. A's frame waits for the 2-frame loss timeout and leaves 572 cycles after its only port, and every later frame keeps that latency.
     - high
     - A frame whose partner has not started by the measured skew plus 2 cycles is released alone at once. Loss is status only.
     - Message model latency property. ``+test=failover`` measures the latency of every frame across loss and return of each branch.
   * - R3
     - B lags by 500 cycles and is disabled while A's T waits. T is released 55 cycles after T-1 and the two overlap by 200 beats in the decoders and on ``tx``. A slip of the later branch does the same.
     - high
     - Releases are at least 255 cycles apart on a timeline. A shrinking skew holds the phase until an idle gap, and those frames are counted as held.
     - Message model spacing property. ``+test=failover`` with a register disable mid-frame and with the later branch slipping earlier and later.
   * - R4
     - Both branches fade for 60 ms while the far end keeps counting. On return every tag is over 32,768 ahead, serial arithmetic calls it old, and traffic is dropped for up to 52 ms.
     - high
     - A tag 0 to 8 frames behind the last release is late, and so is a copy whose release time has passed or that starts at most 4,082 cycles after the release time of its tag when that release went without its branch. Any other tag outside the sequence, or the first frame after both branches were lost or disabled, starts a new sequence.
     - Message model tag jump. ``+test=tags`` with a jump of 37,647 and a restart at tag 0.
   * - R5
     - Both branches carry 9 errors at different places. Both branch decoders fail, 16 of 18 disagreements are erased, the merged decoder finds 16 roots of its degree-16 locator, and a wrong codeword leaves with fail clear (76% of such frames).
     - high
     - More than 16 disagreements marks the merged result failed before selection.
     - ``+test=errors`` with 9 + 9 errors at disjoint positions, and with 8 + 9.
   * - R6
     - Both branches fail and the merged decode also fails. Its failure is known only at the last symbol, after the corrections have left, so the output cannot be the received merged word.
     - medium
     - A failed merged result is sent as the Chien and Forney unit leaves it, with fail set, and the reference model does the same.
     - ``+test=errors`` with 9 shared errors and with 9 + 9 errors sharing some positions.
   * - R7
     - The active branch switches at cycle 314 of frame n-1, which is cycle 59 of frame n's merge, so frame n takes A's symbols for 49 disagreements and B's after.
     - low
     - Each frame latches the active branch 3 cycles after its release time, and the merge takes that branch for the whole frame.
     - ``+test=failover`` with a switchover between back-to-back frames and a register write mid-frame.
   * - R8
     - At the estimate one lane needs 0.63 to 0.65 mm2 of cells and its band had 0.65 to 0.67 mm2 of rows, while the channels held 1.2 mm2 and 10% of the cells. Each decoder needed 130% to 190% of the area under its delay line.
     - high
     - Band heights follow the lane's cell area at 62%, lane logic fills the whole band width, corridors hold logic, and each decoder spreads under about two macro footprints.
     - Trial synthesis cell area per lane, and the placed density map per band in the first placement record.
   * - R9
     - The placement gate allowed -0.3 ns, but the tree's unshared clock paths, fill and decap only remove slack, so the key-equation loop would reach sign-off negative.
     - medium
     - Superseded by F3.
     - Placement timing report at the slow corner, by path group.
   * - R10
     - A spare-cell grid of 350 um puts rows inside lane 2's and lane 1's strips, and moving them leaves points 264 to 269 um from a group.
     - low
     - One row of groups in each lane band's logic and one in the south band, with the pitch along a row set by the rows' vertical reach (236 um at the frozen outline, so 17 groups a row, 146.5 um apart).
     - The spare-cell distance script on the placed design.
   * - F1
     - A branch aborts a frame after its release. The plan left open what the merge takes for the missing beats and what leaves when both copies are aborted.
     - high
     - The rest of an aborted copy is marked not present, its branch counts as failed for the frame, the merge uses only the other copy, and a frame with no complete copy is suppressed.
     - Message model abort messages. ``+test=framing`` with an abort after release on one branch and on both, and ``+test=review_cases``.
   * - F2
     - With the phase held (A without gaps, B 700 cycles later, then returning 500 ahead), B's frames wait 1,202 cycles in their slots and B's fifth frame rewrites a slot that has not been read.
     - high
     - A copy whose release would come later than the slot limit after its start beat is dropped as late until a gap or the other branch's loss lets the phase move. The models set the limit to 1,002 cycles (the window plus the tolerance).
     - Pipeline model (the case itself, and the limit's bound of 1,019 cycles). ``+test=review_cases`` with this case, where B's six copies after its return are dropped at the slot limit and A's copies of those frames leave alone, and with A held 900 cycles ahead and slipping 150 cycles earlier. ``+test=skew`` with the slot limit while A is lost.
   * - F3
     - The placement gate of -0.3 ns accepts paths that the tree, fill and decap then take below 0.
     - medium
     - At placement, before the tree, every ``clk`` path must have at least +0.3 ns of slack at the slow corner with scan flops, clock gates, OCV and uncertainty in. This is a condition of RTL freeze.
     - Placement timing report at the slow corner, by path group (run 03): every logic path has at least +0.315 ns. The SRAM read paths reach +0.295 ns, set by the macro's access time and the scan flop's setup, and stay open until the clock tree, which clocks each macro 0.30 to 0.40 ns ahead of its read register.
   * - F4
     - A switchover decided at the selection of frame n was to apply to frame n+1, which had already been released and latched.
     - medium
     - The switchover is applied to the live active branch and takes effect from the next release, frame n+2 when frames are back to back.
     - ``+test=failover`` with the active branch failing in frame n, checking frames n+1 and n+2, and ``+test=review_cases``.
   * - F5
     - The TAP's reset went through a release synchronizer, so the TAP ignored the first two ``tck`` edges after ``trst_n`` rose.
     - low
     - The TAP controller and its registers reset straight from ``trst_n``, and ``tms`` is 1 while ``trst_n`` rises.
     - ``+test=tap`` reading IDCODE from the first edge after reset, ``+test=resets_alone`` and ``+test=review_cases``.
   * - D1
     - After ``rst_n``, with B silent (faded, still enabled) and A sending back to back, A's first copy is neither paired nor passed, waits until the slot limit and leaves 1,319 cycles after its start beat. Every later frame keeps that phase until an idle gap, which unbroken traffic never brings. A BIST run and the return after both branches were down start the same way.
     - high
     - A branch counts as present only once it has started a frame since the last restart (reset, BIST, or the return after both branches were down), and a copy whose other branch is absent leaves at its own start beat. A partner that turns up later is late, and after two of its late copies the skew is measured again and the frames pair. That new measurement keeps both branches present. Release 1.1 (ID 0x54570101), two flip-flops in the aligner.
     - Both protocol models (M6 and M7). ``+test=skew`` after ``rst_n`` and ``+test=tap`` after BIST, with B silent throughout and returning at 0, 255, 763 and 1,000 cycles either way, and ``+test=skew`` with B present from the start at those skews and with A enabled again after both branches were down.
   * - D2
     - The plan's timing budgets still gave the placement gate as -0.3 ns, which release 1.0's specification had replaced by +0.3 ns on logic paths and +0.25 ns (before the tree) and +0.3 ns (after it) on the SRAM reads. A derivative built to the plan would pass paths that end near -0.6 ns at sign-off.
     - medium
     - The derivative keeps release 1.0's gate, stated in the specification with the figures of the first four-lane placement.
     - The flow check of every CI run (the placement gate of ``scripts/check_flow.py``), and the run record of runs 13 to 15: logic +0.382 ns, SRAM reads +0.316 ns before the tree and +0.572 ns after it on run 15's layout (+0.315 and +0.316 ns at run 13's first placement).
   * - D3
     - The first four-lane netlist (run 01) had 151,574 cells, and the RTL has grown about 2.6% since, by release 1.1's aligner change and the register file, against a sign-off that fits about 150,000 synthesized cells at this node. The locked ceiling of 300,000 cells, twice the estimate, does not stop a netlist that the sign-off cannot run.
     - medium
     - The derivative is synthesized near 150,000 cells with settings that cut no function, and its count is recorded.
     - Run 12's trial synthesis record: 150,901 cells at high effort, with the same 17,845 registers as the default build's 155,378 cells.
   * - D4
     - An outline frozen only after the derivative's first route, with only an aspect goal locked, admits a core widened to 52% utilization that passes every bar.
     - medium
     - The outline is derived from the four-lane netlist at 62% and 1.6:1 and frozen before the first layout, and the locked limits take a die-area goal. Routing problems are solved in the grid and routing settings, never by widening the outline.
     - The outline frozen in the layout settings before run 13 (core 2,891.04 x 1,806.84 um, die 5.429 mm2), the floorplan check, which holds the placed design to the frozen die and core after the floorplan stage has checked the starting utilization against 62%, and the locked die-area goal, which now holds the frozen outline (5.424 to 5.435 mm2).
   * - E1
     - The hand-off rules wait for views named after the three-lane top while the view scripts write ``tubeworm4``, so ``make handoff`` and ``make signoff`` stop before the sign-off runs, and no CI step builds a view.
     - high
     - Every view name comes from one top-cell name, which the layout settings give. CI and ``make signoff`` build every view with port timing and the model check at the slow, typical and fast corners (``make -j4 handoff-ci``).
     - ``make handoff-ci`` in CI and in runs 16 and 21: 11 views, model check within 20 ps at three corners, its self-test failing the altered model.
   * - E2
     - The workload's power window ran from reset to the end of the run, so reset, start-up and drain diluted the power and the static drop. The specification's grid sizing for 400 mW does not follow from the measured drop.
     - medium
     - The bench prints the first paired frame's start and the last receive beat, and power and drop are taken between them, while every decoder of every lane is busy. The grid's margin is derived from the measured drop.
     - Run 17 (``signoff run --only power,ir``): 195.6 mW over cycles 1,064 to 10,436 against 166.9 mW over the old window, and runs 21 and 22. IR drop report, sections 3 and 4.
   * - E3
     - The sign-off's timing was labelled as extracted with fill, but its extraction leaves the metal fill out, and no step timed the layout with the fill.
     - medium
     - The hand-off extraction ties every fill shape to ground, the upper bound of what floating fill adds, and ``make timing-with-fill`` times both modes at the slow and fast corners on those parasitics and fails on negative slack. The sign-off's slack is named as without fill, and its parasitics check carries a pending row that says so. On run 15's layout one pre-scan path in lane 3 missed setup by 3.2 ps with the fill tied to ground. Three trial layouts with repair held to 0.75 ns transitions met timing with fill but broke the decap share or the port paths' hold buffer rule. The flow now fills a copy of the routed design, extracts it with the fill tied to ground and sizes up the cells of the paths that miss, with no cell added, and the last stage fills the sized layout.
     - ``make timing-with-fill`` and its self-test in CI and in runs 16, 21 and 25. Runs 18 and 19 hold the trial layouts, run 24 the first sizing for fill, and run 25 gives +0.246 ns setup and +0.084 ns hold with the fill tied to ground, with nothing listed.
   * - E4
     - The clock tree had no plan of its own, no script measured its insertion delay or skew, and the count of macros clocked after their capture registers was written but never read.
     - medium
     - Specification section 7.1 gives the trees of ``clk``, ``pclk`` and ``tck`` with their roots, cells, rule and budgets. The layout script builds them with the rule and bounds of the table and without inverters, sets each root to the table's cell or inserts one where the first level hangs straight on the pin, and stops when a cell of the trees is outside the table. A clock report holds every clock and corner to the budgets, and the flow check fails on a late macro or one without a clock arrival.
     - ``make clock-report`` and the flow check of ``make ci-flow``, with their self-tests, in CI and in run 21.
   * - E5
     - The wiring ECO stage called a command of the place-and-route tool's own and parsed its messages outside the tools folder.
     - low
     - The command and its parsing moved into the layout hooks, which return the faulty nets. The comment on release trees says only that they hold no lock to compare.
     - The wiring ECO stage in every layout run (CI and run 21).

   * - G1
     - The TAP reset ``trst_n`` and the other asynchronous resets, the clock nets and the test-control nets had no noise limit and no check, while the layout tool estimated 0.64 of the supply of coupled noise on ``trst_n``. A glitch through a receiver's threshold on ``trst_n`` sends the TAP to Test-Logic-Reset during an access, drops a BIST start and, in shift mode, corrupts chain 15.
     - high
     - Specification section 7.3 sets a limit of 0.30 of the supply for every reset, clock and test-control net, from the receivers' DC thresholds in the kit's models at the slow and fast corners less 0.10, and ``make noise-check`` measures every net of the three classes at slow and fast, with the fill tied to ground, without fill and on the router's own parasitics. The layout quiets these nets by an ECO in two rounds, after routing and after the sizing for fill. In each, every reset and test net over 0.20 of the supply on the router's own parasitics of the design gets a 4x driver and twice the spacing and is routed again (332 nets and 327 drivers sized in release 2.1's single round). On release 2.1's layout every net of the three classes meets the limit in all six runs of the check, the worst test net at 0.297 and ``trst_n`` at 0.178 on the router's parasitics. Before the ECO, on release 2.0's layout, 15 to 86 ``scan_en`` leaves exceeded it (worst 0.543).
     - ``make noise-check`` and its self-test, which also fails the ECO's net selection on a net without a figure, in CI and in run 43. Run 30 (release 2.0's layout), runs 32 to 40 (trunk trials, worst 0.258 to 0.275) and run 42 (the ECO) in the record of runs 30 to 44.
   * - G2
     - Every hand-off timing view was extracted with the fill tied to ground, the upper bound. At the fast corner ``clk`` arrives 46 to 114 ps later with that fill than without it (run 30), so the fast model overstated the earliest merged-port clock to output by more than the 50 ps hold uncertainty, which is optimistic for the receiver's hold check. The model check compared on the same parasitics and could not see it.
     - high
     - ``make handoff`` writes SPEF and Liberty at slow, typical and fast for both bounds, named by corner and bound, and the model check runs on all six sets. The port timing summary takes each pin's earliest clock to output and hold from the fast corner without fill and its latest clock to output and setup from the slow corner with fill. The integration notes say which set serves which check. The timing with fill also covers the typical corner.
     - ``make -j4 handoff-ci`` in CI and in run 43: six sets, model check, port timing summary and timing with fill at three corners, each with its self-test.
   * - G3
     - The ``clk`` tree was one call of the tree builder, its upper levels the builder's own, and its budgets were its own measurements widened, so the clock report could not fail on the layout it was derived from. It measured 0.400 ns of register skew and 2.659 ns of insertion delay at the slow corner with fill.
     - high
     - Specification section 7.1.1 derives every budget from the timing plan and the chip's clock allowance, and the clock report reads both fill bounds; its self-test fails 0.45 ns of register skew. A ``clk`` trunk laid out from the floorplan and built into trial layouts in three different ways (trim on placement estimates, on the routed parasitics with fill, and on global routes) cut the skew to as little as 0.245 ns but missed the budgets, and each trial put through the flow or layout check broke a held target (hold into the SRAM pins, decap under 50%, port cells beyond 100 um). The tree builder's tree is kept, and its misses are an open item with their figures (2.648 ns and 0.388 ns at the slow corner with fill on release 2.1's layout).
     - ``make clock-report`` and its self-test in CI and in run 43. Runs 31 to 40 in the record of runs 30 to 44.
   * - G4
     - Commit 746bc46 was first called release 2.0 and then replaced under the same name, and no make target rebuilt release 2.0 from its commit.
     - medium
     - Commit 746bc46 is named a release candidate withdrawn before hand-off in the README and the records. ``make release-2.0`` and ``make release-2.0-signoff`` rebuild release 2.0 from commit 6336018 in a work tree of its own and compare its sign-off record with run 25.
     - Run 34, ``make release-2.0-signoff``: SIGNOFF PASS, record 26 of 26 against run 25. CI builds ``make release-2.0``.
   * - G5
     - Figures in the README, the checklist and the tools' notes had no run behind them: the clock row's "with and without fill", a byte-for-byte claim about run 27, two proof times of mutant 101 and the tree figures in the tools' notes.
     - low
     - Each figure is taken from a recorded run or removed.
     - The record of runs 30 to 44, the README and the checklist of release 2.1.
   * - H1
     - After an idle gap both branches start a frame in the same cycle and A's copy stops 1, 2 or 3 cycles later while B's is complete. The frame leaves 318 to 320 cycles after its start beat instead of 317, and so it does at a skew of 3 with A cut 1 to 3 cycles after B's start. In traffic without gaps the held phase passes each such delay on, ten cuts take the latency to 327 cycles, and copies end at the slot limit. With B 305 cycles later, a cut of A's next copy 1 or 2 cycles after a release delays the frame just released and every frame after it.
     - high
     - A copy cut after its frame's release time is cut after release [F1], however soon the cut follows, so the frame leaves 317 cycles after its release time. A cut at or before the release time drops the copy, and like every drop it stops releases in its cycle and the 2 after it, which delays only a frame whose release time falls in those cycles (interface specification, section 4.2). A cut of a copy outside the frame moves nothing.
     - ``+test=review_cases`` with the cuts 1 to 3 cycles after a release time at skews of 0 and 3, ten of them in traffic without gaps, and A's next copy cut 1 or 2 cycles after a release with B 305 cycles later, each frame checked at its ``tx_start`` cycle. The same run checks the stop after each kind of drop and late copies cut before their drop.
   * - H2
     - A frame with no complete copy leaves no ``tx`` beat, as it should, but UNFLAGGED counts the symbols after the cuts. A's copy alone after a ``clk`` reset, cut at beat 56, gives 183 in every lane. Both copies cut at beats 60 and 80, with lane 0 of B differing from A in 24 of its first 50 symbols, give 183 in lane 0 and 159 in the other lanes.
     - medium
     - A symbol that both copies lack is 0 and erased, and is no disagreement. Counters count released frames that are not suppressed, UNFLAGGED among them (interface specification, sections 5 and 6.2). The reference model counts the same way.
     - ``+test=errors`` with both suppressed frames, every lane's UNFLAGGED expected at 0.
   * - H3
     - With B 11 cycles later, B's early copy of the next tag pairs with A's copy and waits for the spacing, and B's second copy of that tag cuts it as the spacing ends. The pair of A's copy and B's second copy leaves without waiting, yet HELD_FRAMES counts it. A copy alone that waits for the spacing and is cut the same way is counted when the next copy of its tag leaves alone.
     - low
     - Every drop clears the frame's held mark, a cut before release of one of its copies included, and a frame still waiting for the spacing is marked again. A frame whose copy is cut counts only if its remaining copy then waits past its own release time (specification, section 11.3).
     - ``+test=review_cases`` with the pair and the copy alone, HELD_FRAMES read after each.
   * - H4
     - After an idle gap at a skew of 0 or 9 cycles, A starts tag T, starts it again 15 cycles later and completes the second copy, and B delivers T in full. A's first copy is released alone and then cut, so that release has no complete copy and is suppressed, and both complete copies are then dropped as late. No ``tx`` beat of T leaves, though both branches delivered it within the window.
     - high
     - A release whose copies were all cut [F1] makes no copy of its tag late, and a second copy of one tag on one branch is not late after a suppressed release of the first (interface specification, section 4.1 rule 6, and section 8). The complete copies pair and leave.
     - ``+test=tags`` with the first copy cut at beat 15 at skews of 0 and 9, and cut 1 to 3 cycles after its release time.
   * - H5
     - Frames leave twice. After A is lost, B's copy of a frame leaves alone at its start, B is disabled for about 40 cycles, and A's copy of that frame 200 cycles behind B's starts a new sequence and leaves again. With B slipping from 100 to 1,400 cycles behind and both branches jumping their tags by 20,000, two frames leave twice, and with A slipping from 100 to 2,600 cycles behind, ten do. After a ``clk`` reset with A silent and then 737 cycles behind B, and B's tags jumping after the first, the first three frames leave twice inside the window.
     - high
     - A copy is late, besides by a tag 0 to 8 behind the last release or a passed release time, when it starts at most 4,082 cycles after the release time of its tag and that release went without its branch, because its frame has left (interface specification, section 4.1 rule 6). The return after both branches were down keeps these releases, and a reset or a BIST run clears them (interface specification, section 4.2).
     - ``+test=failover`` with the disable after A's loss. ``+test=tags`` with both slips, the return after a ``clk`` reset, and a copy of a frame that left without it starting 4,082 cycles (late) and 4,083 cycles (a new sequence) after that release. Every run checks that each frame leaves once.
   * - H6
     - With B 715 cycles later and then 732 from frame 6, a new measurement starts. B sends no frame 8 and A no frame 9. B's copy of 9 arrives and passes A's waiting 8, which is dropped as late, and A's copy of 10 becomes A's oldest one cycle later and passes B's 9. B's 9 is dropped as late too, and frame 9 is lost, though A passed it within 2 cycles.
     - high
     - A copy whose tag the other branch passes leaves at once when that happens within 2 cycles of its becoming its branch's oldest waiting copy. The 2 cycles are counted at the pins, where a copy becomes its branch's oldest in the cycle after the older copy leaves, so the stop after that release or drop does not count (specification, section 11.3).
     - ``+test=review_cases`` with this case, in which frame 9 leaves 320 cycles after its start beat, behind the stop after the drop of A's 8.
   * - H7
     - Both copies are complete with 9 or more symbol errors, so both branch decoders fail and the merged word is sent. The copies disagree in e symbols and share t further errors of equal value, with e + 2t above 16 (14 and 2, 12 and 5, or 10 and 6 or 7). Some such words leave with ``tx_status`` 0x6c to 0x6e (merged, fail clear, 12 to 14 symbols changed), and the word sent is not a codeword.
     - high
     - The merged decoder fails a word when the degree of the error locator differs from the key equation's register length, as well as on its earlier checks, so a word beyond its reach leaves with fail set and counts in MERGED_FAILED. The reference model decodes the same way.
     - ``+test=errors`` with merged words beyond reach whose locator has a lower degree than the register length and as many roots as its degree, expected failed in every lane. Every run checks that each lane sent with fail clear is a codeword.
   * - H8
     - With A 3 cycles ahead of B and frames back to back, A follows a complete copy at once with a copy of the next tag cut at its beat 1, while the complete copy's pair is read. Locked to A, that frame leaves with ``tx_status`` 0x23 in every lane instead of 0x20, A's decoder having corrected its last three symbols, and A_SYMBOLS and A_CODEWORDS count them. A leading by 7 or 11 cycles, and B leading by 3, 7 or 11, does the same.
     - medium
     - When a write and a read of the deskew memory meet, the read goes first and the write waits one cycle in a holding register. A store in the next cycle can only be the partial word of a copy cut at its first beat, which is dropped in that cycle, so it is not written and the waiting word is kept (specification, section 3).
     - ``+test=framing`` at each skew with a complete copy followed at once by a copy cut at beat 1, 2 or 3 while its pair is read, locked to A, and last with ten start beats in a row.
   * - H9
     - CTRL holds a written value other than 0x203 (0x241, for example), and ``presetn`` falls within one ``pclk`` cycle after the control handshake raises its request. The held word takes the reset fields while the ``clk`` side may still load it, so the enables, loss limit and ``SEL_MODE`` that the aligner and the selector use can take part of each value, or a bit caught changing.
     - medium
     - CTRL crosses by a free-running 4-phase handshake whose held word changes only with the handshake idle on both sides, also through ``presetn``, so the ``clk`` copy keeps the written value or takes 0x203. The ``clk`` copy follows a write within 10 ``pclk`` cycles of its access edge and takes 0x203 within 8 ``pclk`` cycles of the end of ``presetn`` (interface specification, section 6.3).
     - ``+test=resets_together`` with ``presetn`` in each ``pclk`` cycle of a transfer of 0x241, the frames after it checking the ``clk`` copy. ``+test=resets_alone`` with the ``clk`` copy's return to 0x203 after ``presetn`` at its exact cycle. The assertion in ``tw_regs_core`` that the held word stays stable while the ``clk`` side may load it.
   * - H10
     - A held counter at 0x7FFF is read in the ``pclk`` cycle in which ``rst_n`` falls. The held copies and SKEW cleared at once on ``rst_n``, so the read could return neither the held value nor 0, or a ``prdata`` bit caught changing. After a passing BIST run, an MBIST_STATUS capture one or two ``tck`` edges after ``rst_n`` falls reads 0x000002, done with every pass bit 0, which the BIST procedure takes as 20 failed macros.
     - medium
     - The held counters and SKEW belong to the APB domain, so they are kept through ``rst_n`` and cleared by ``presetn``. ``rst_n`` clears the BIST's ``done`` and keeps the pass bits, which change only after a start (interface specification, section 9), so a capture shows the run's result or a cleared status.
     - ``+test=resets_alone`` reading the busiest held counter back to back while ``rst_n`` falls, is low and rises, and every held counter and SKEW after it. ``+test=tap`` with the capture one and two ``tck`` edges after ``rst_n`` falls. ``+test=apb``.

The review of the derivative also scaled release 1.0's static drop to the four-lane workload (about 11 mV, 0.9% against
1.6%; run 15 measured 12.2 mV, 1.02%), and found no fault in the Metal5 crossings, the spare reach, decap, the scan chain lengths, BIST with twenty
SRAMs or the throughput goals.
