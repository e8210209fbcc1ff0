===================================
Run 02: first placement, four lanes
===================================

The first full-size pass of the flow (synthesis, floorplan, grid, scan swap,
global placement, stitching, detailed placement) ran on the four-lane RTL at
commit 32d89d0, before the lane count was set. It decided that the floorplan
scripts work at full size and that the RTL's paths can meet the placement
gate, and it showed the outline problem that three lanes bring.

The first placement missed the clk clock by a small margin. The worst paths
ran from the tag aligner's ``release_tag`` register into its compare stage,
which synthesis had already named (run 01). Adding a setup repair step after
the scan stitching, before detailed placement, brought the path group in.

The table below gives the figures before and after that step (slow corner,
ideal clocks, scan flops and clock gates in, 5% derates, flow constraints).

======================  ==============  ==============
Figure                  Before repair   After repair
======================  ==============  ==============
clk WNS (ns)            -0.052          +0.320
clk TNS (ns)            -0.058          0
pclk WNS (ns)           not read        +5.019
tck WNS (ns)            not read        +13.430
Recovery WNS (ns)       not read        +0.479
======================  ==============  ==============

Other figures: 151,574 synthesized cells, 17,195 registers, core 2,862 x
1,788 um (1.60:1) at 62.0% starting utilization, 163,070 placed instances
and 69.8% row utilization after scan swap and repair. Fourteen clk chains of
1,219 to 1,220 flops, one pclk chain of 68 and one tck chain of 53 held every
flop. The synthesized netlist was proved equal to the RTL.

With three lanes the five-macro strip (about 2,203 um with 30 um gaps) and
the planned corridors of 250 and 320 um would need a 2,773 um wide core,
against about 2,514 um at 1.6:1. The corridors are therefore derived from the
width that 1.6:1 leaves (run 03).

Not run: hold analysis, clock trees and routing.
