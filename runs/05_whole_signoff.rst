=========================================
Run 05: whole sign-off from a clean clone
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
3c7996b with an empty build folder. It rebuilt the design from the RTL to the
filled GDS, the hand-off views and the project's own checks, then ran the
sign-off command on every check. It took 61 minutes on 14 cores. This run
decided the first sign-off of the design.

Two fixes came just before it. The grid gained its TopMetal2 straps (31 of
10 um at 100 um per rail), and fill became dense enough for the kit's density
rules (Metal2 to Metal5 from 15-21% to 40-55%, Activ 39.6%). The first flow
run with that fill failed the flow's own check with "check_flow: FAIL func:
router_violations is 2404": every marker was a short between a fill sliver and
a macro's obstruction. Fill now keeps its clearance from macro outlines and
drops pieces narrower than the least filler width, and the check reads 0.

The sign-off command's last lines:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 507 s
   PASS  gatesim      24 of 24 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1469 s
   PASS  lvs          10 of 10 items passed, 2176 s
   PASS  routing      6 of 6 items passed, 2536 s
   PASS  drc          3 of 3 items passed, 3379 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tubeworm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below compares the main figures with run 03, before the grid and
fill changes.

=======================  ============  ============
Figure                   Run 03        Run 05
=======================  ============  ============
Setup slack (ns)         +0.387        +0.305
Hold slack (ns)          +0.085        +0.088
Power, workload (mW)     126.7         125.2
Static drop              1.00%         0.76% (9.1 mV)
Clock latency (ns)       2.05          1.89
Clock skew (ns)          0.41          0.22
Placed cells             130,094       129,514
DRC markers              not run       0
LVS                      not run       10 of 10
=======================  ============  ============

The project's own checks passed in the same make call: the layout check (9 of
9, decap 55.8% of free rows, spare reach 237.4 um), the scan shift through all
16 chains, the four-state run, each with its bad case rejected, and the
equivalence of the final netlist with the RTL.

Not met: the specification's placement gate of +0.3 ns before the clock tree
(+0.260 ns on a pre-scan root-flag path and +0.296 ns on the SRAM read paths),
listed in signoff/pending. The ``rtl`` check rests 118 of 41,995 compare points
on random cycles. The extra rules of the kit's DRC deck were left out, as a
release of this size does.
