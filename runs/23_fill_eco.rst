=====================================================================
Runs 23 to 29: the fill ECO and release 2.0 with timing met with fill
=====================================================================

Run 23 tried the sign-off's parasitics check again on release 2.0's first layout (run 21). Run 24 sized up the
cells that the metal fill makes late, on run 21's routed design, in a development build. Runs 25 and 26 release
2.0 again from a fresh clone with that stage in the flow, run 27 is the CI trial of the release commit, and run 28
rebuilds release 1.1 from its commit on the release clone. Run 29 is the CI trial of the documents that follow.

1 The sign-off's extraction tried again (run 23)
================================================

Run 23 is ``signoff run signoff/tubeworm4.toml --only timing -j 4`` with sign-off 1.6d on the build of run 21. It
ended in SIGNOFF PARTIAL, as a run of some checks does, with its 8 timing checks passed: setup +0.37175 ns and hold
+0.075712 ns, run 21's figures. The sign-off's slow SPEF of the filled layout holds 1,657,860 fF of wire
capacitance on 172,636 nets in 965,291 resistor lines. The hand-off extraction of the same layout with every fill
shape tied to ground holds 1,803,871 fF on the same nets and resistors, and run 16 measured 1,657,900 fF with every
fill shape removed. The sign-off's extraction still leaves the fill out, so the 'tool:' row on its parasitics check
stays, with run 23 named in it.

2 The fill ECO (run 24)
=======================

Cause
-----

Every stage before the last one times the design without fill, since the fill comes after routing. On run 21's
layout the flow's own view of the filled layout (the layout constraints, which hold both modes at the functional clock,
on the layout tool's extraction with the fill tied to ground) gave -0.130 ns at the slow corner, and the hand-off
timing gave -0.003 ns on lane 3's branch B pre-scan (runs 16 and 21, record of runs 18 to 22, section 1). The
paths are long nets driven by 1x cells, whose transitions rise above 1 ns once the fill is counted. The trials of
runs 18 and 19 repaired such nets before the trees with buffers, which took the row space of decap and of the port
paths' hold cells.

Fix
---

Four stages now stand between the wiring ECO and the last stage:

``fill_probe``
    fills a copy of the routed design as the last stage fills it (one fill script, ``flow/fill.tcl``, serves both)
    and writes it as a DEF.
``fill_extraction``
    extracts that DEF at the slow, typical and fast corners as the hand-off extraction does, with the fill tied to
    ground, the upper bound of what floating fill adds.
``fill_size``
    reads those parasitics and sizes up cells on the paths that miss the flow's setup margin of 0.10 ns: sizing up only, no
    cell added, removed, rebuffered or sized down. It writes the list of cells and sizes and saves no database.
``fill_eco``
    gives the sizes to the routed database, legalizes the cells that grew, routes again the nets of every cell that
    moved, and stops on a wiring fault.

No buffer is added, so no row space is taken, and the cells that grow take their room from their neighbours.

Traps met on the way
--------------------

* Sizing and routing in one session of the place-and-route tool routed the whole design again: 126,397 markers
  after the first pass, 31.7 minutes, and one net with a wiring fault (``u_align._0386_``). In a session of its
  own the same 150 nets routed in 18 s with no marker. The sizing and the ECO are therefore two sessions.
* Legalization with every cell but the sized ones fixed found no site for 5 of them, so the ECO legalizes the
  whole design, which moves only the neighbours of the cells that grew. A variant with the decap cells movable ran
  for more than 30 minutes and was stopped.
* With the pre-scan's placement padding kept, legalization was 12,898 sites short. The wiring ECO before it
  already lifts that padding, so the fill ECO does as well. The last stage's placement check then failed on the
  padding of 23 cells, so the fill script lifts the padding for the probe and the last stage alike.

Figures of run 24
-----------------

The sizing grew 34 cells: 8 scan flops from ``sdfrbpq_1`` to ``sdfrbpq_2`` (lane 3's branch B pre-scan
``high_zero[11]`` among them), 17 buffers, 6 inverters and 3 NAND and NOR gates. Legalization moved 48 neighbours
(82 cells in all, the largest move 35.4 um), and 150 nets were routed again with no marker and no wiring fault.
The flow's view with fill went from -0.130 to +0.103 ns setup at the slow corner, with hold unchanged (+0.060 ns
at the fast corner). On the final layout the layout tool's extraction gave +0.194 ns setup and +0.050 ns hold. The
project's layout check passed 12 of 12 items. The new stages took 266 s (probe), 237 s (extraction, one thread),
109 s (sizing) and 21 s (ECO).

Run 24 was a development build and ran no sign-off.

3 Release 2.0 with the fill ECO (run 25)
========================================

Run 25 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 6336018 with an empty build folder
and an empty home, on 14 sign-off cores. The make call synthesized the RTL, laid the block out with the sizing for
fill, wrote every hand-off view with the port timing report, the model check and the timing with fill, ran the
clock report, the project's own checks, the final-netlist proof and the proof of mutant 101, and then the
sign-off. It ended with exit 0 after 66 minutes, 40 of them in the sign-off. The sizing grew the same 34 cells as
run 24, moved the same 82 and routed the same 150 nets. The sign-off's last lines follow.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1248 s
   PASS  ir           2 of 2 items passed, 1331 s
   PASS  lvs          10 of 10 items passed, 1592 s
   PASS  routing      6 of 6 items passed, 1927 s
   PASS  drc          3 of 3 items passed, 2361 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tubeworm4: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lay where no copy of the locked limits stood beside it, so the lock check had nothing to compare and
was not applicable. Run 26 compared it.

The worst paths without fill (the sign-off's parasitics) and with the fill tied to ground (``make
timing-with-fill``) follow, setup at the slow corner and hold at the fast corner, in ``func``.

=============  ======  ===================================================  ===================================================  ==========
Parasitics     Check   Start                                                End                                                  Slack (ns)
=============  ======  ===================================================  ===================================================  ==========
without fill   setup   ``u_lane[2].u_dec_m.u_keyeq.gamma[0]``               ``u_lane[2].u_dec_m.u_keyeq.lambda[130]``            +0.396
without fill   hold    ``u_lane[1].u_bist.bist_read``                       ``u_lane[1].u_dec_b.u_ram.u_macro/A_BIST_REN``       +0.076
with fill      setup   ``u_lane[3].u_dec_b.u_prescan.high_zero[4]``         ``u_lane[3].u_dec_b.u_prescan.found_count[2]``       +0.246
with fill      hold    ``u_regs.u_core.g_lane[3].g_counter[1]...held[11]``  ``u_regs.u_core.g_lane[3].g_counter[8]...live[5]``   +0.084
=============  ======  ===================================================  ===================================================  ==========

The table below compares release 2.0's first layout (run 21, which rebuilt run 15's) with the layout of run 25.

==================================================  ====================  ====================
Figure                                              Run 21                Run 25
==================================================  ====================  ====================
Setup with the fill tied to ground, ``func`` slow   -0.003 ns, listed     +0.246 ns
Hold with the fill tied to ground, fast             +0.084 ns             +0.084 ns
Sign-off setup without fill                         +0.372 ns             +0.396 ns
Sign-off hold without fill                          +0.076 ns             +0.076 ns
Power over the busy window                          195.58 mW             195.59 mW
Static drop, VDD and VSS                            1.18%, 1.13%          1.18%, 1.13%
Cell area                                           2.77973 mm2           2.77989 mm2
Wire length                                         9.43058 m             9.43061 m
Decap share, farthest port cell (um), reach (um)    50.9%, 93.2, 242.9    50.9%, 93.2, 242.9
Model check, largest difference                     12.4 ps               12.5 ps
==================================================  ====================  ====================

The clock report held every clock and corner to the specification's budgets. At the slow corner ``clk`` arrives
at its registers and macros between 2.071 and 2.659 ns, with a register skew of 0.400 ns against 0.60 and a macro
offset of 0.355 ns against 0.50, and no macro is clocked after its capture registers. The flow check read the
placement gate as before (+0.382, +0.316 and +0.572 ns), no router marker and no late macro.

4 Release pass (run 26)
=======================

Run 26 is ``signoff run signoff/tubeworm4.toml --release -j 14`` on the build of run 25, after run 25's rows were
committed (f21e3cf) and the clone was moved beside the locked limits, with an empty home. It took 44 minutes and
ended as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 514 s
           note: nothing fails under the pending row tubeworm4:parasitics in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 2592 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tubeworm4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The pending row stays, since run 23 found the sign-off's extraction still without the fill.

5 CI trial (run 27)
===================

The CI run of commit 0755c11 stopped after 2,591 s with exit 2, in release 1.1's CI, when the build disk ran
out of space (the 1.0 layout's placement could not write its database). Development builds had filled that disk,
and they were removed. Run 27 ran ``.ci/run`` with an empty home and ``CORES=4`` on a fresh clone of commit 6336018,
beside run 25, and passed (exit 0) after 3,585 s. Its build folder held 12 GB at the end.
Run 29 repeated it alone on a fresh clone of commit 6393697, which adds to the release commit only documents, run
records and the wording of the pending row, and passed after 3,768 s.

6 Release 1.1 rebuilt on the release clone (run 28)
===================================================

Run 28 is ``make release-1.1-signoff CORES=14`` on the clone of runs 25 and 26, after run 26. It rebuilt the 1.0
layout, the ECO and the views of 1.1 in a work tree of commit 121702b and signed them off, with an empty home. It
ended with exit 0 after 46 minutes as follows.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 669 s
   PASS  drc          3 of 3 items passed, 2016 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tubeworm_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Setup +0.525 ns, hold +0.068 ns and 125.58 mW equal run 10's figures, as they did in run 20.

7 Open after these runs
=======================

* The sign-off's extraction leaves the fill out, so the 'tool:' row stays and the timing with fill stands in.
* While sizing, the layout tool estimates the noise that switching neighbours couple onto the TAP reset
  ``trst_n`` at 0.64 of the supply with the fill tied to ground, and 0.63 on the sign-off's parasitics without fill.
  No limit of the specification covers noise, the sign-off does not judge it, and it was not analysed further.
* The typical corner is not timed with fill.
