========================================
Run 03: first routed layout, three lanes
========================================

The three-lane netlist (114,710 cells with port buffers) was taken from the
floorplan through clock trees, global and detailed routing, fill and GDS at
commit 750c2b6, and the sign-off command's layout checks were run on it. The
run decided the outline, the clock-tree settings, the congestion fixes and
the port buffers.

Placement gate. Before the tree, at the slow corner with scan flops, clock
gates, 5% derates and uncertainty in, every logic path had at least
+0.315 ns. The SRAM read paths were at +0.295 to +0.302 ns, which the macro
sets (5.42 ns clock-to-output with derate, then the scan flop's 0.34 ns
setup, with the read register already under the macro's data pin). After the
tree the macros are clocked 0.30 to 0.40 ns ahead of their read registers,
so these paths gain that margin. The worst path at the end was the register
file's snapshot acknowledge into the counters (+0.218 ns).

Causes found and fixed before the final pass:

* A clock tree built with a buffer distance had 55 levels and 5.2 ns of
  latency. Without it the tree has about 12 levels and 2 ns.
* Three macros were clocked 13 ps after their read registers. Their clock
  pins now hang on the clock gate's output, which puts every macro ahead.
* Hold went to -0.42 ns once routed, because placement estimated wires from
  the LEF's values. Estimates now use the kit's extraction rules, and setup
  and hold are repaired again on extracted wires.
* Global routing overflowed at the east mouths of lanes 0 and 2 and in the
  pre-scan blocks (106% in the tightest area). Partial blockages of 50%
  beside each strip and one free site beside every pre-scan cell brought it
  to about 100%. Raising the capacity in the macro gaps made overflow worse
  (1,839 to 2,956) and was taken out.
* The first sign-off pass failed electrical: "port_buffers: 89 ports meet
  logic with no buffer or pad between". Every port is now buffered at the
  floorplan, and every scan input gets a buffer.

The table below gives the sign-off command's layout checks before and after
these fixes.

===========  ==================  ==================
Check        First layout        Final layout
===========  ==================  ==================
placement    3 of 3              3 of 3
antenna      1 of 1              1 of 1
grid         7 of 7              7 of 7
electrical   18 of 19            19 of 19
slack        39 of 39            39 of 39
clocks       22 of 22            22 of 22
routing      6 of 6              6 of 6
setup (ns)   +0.272              +0.387
hold (ns)    +0.087              +0.085
===========  ==================  ==================

Other figures of the final layout: 130,094 placed cells, cell area
2.036 mm2, 71.6% utilization, clock latency 2.05 ns, skew 0.41 ns, clock slew
71 ps, port skew 47 ps, 0 router violations, 0 antenna violations, 68 spare
groups of 1,292 cells (1.03%), decap in 60% of the free rows. The flow from
placement to GDS took 4 min 52 s on 8 threads.

Left open by this run: metal density after fill is below the kit's 35%
minimum on Metal2 to Metal5 and Activ (17.95%, 24.3%, 22.3%, 31.7%, 34.7%),
the grid has no TopMetal2 straps beyond the supply-pin stubs, and DRC and LVS
were not run.
