=========================================================
Run 06: placement gate, port registers and outline, trial
=========================================================

Run 06 is a whole sign-off of the layout of commit 7239c12, in the working
build folder, taken to see whether the closure changes hold at every check
before the aligner changes that followed. It took 58 minutes on 12 cores.

Three changes went into this layout. The pre-scan splits each value's zero
test in halves across its register and keeps two copies of its term
registers, each feeding eight positions. The receive and merged port
registers, their port buffers and the SRAMs' read-capture registers are placed
by script before global placement and held fixed until detailed placement
ends. The floorplan takes the frozen core and die as settings.

Placement gate
==============

Run 05's placement report read ``u_lane[1].u_dec_a.u_prescan.found[4]`` at
+0.260 ns. The path ran from a term register through its constant
multiplication, the nine-term XOR and the 8-bit zero test, 14 cells with an
``xnor2_1`` driving 0.09 pF (0.95 ns). Splitting the zero test alone gave
+0.19 to +0.38 ns over three placements, since the XOR tree's placement moved
the figure by more than the split gained. With each term bit driving half the
positions the pre-scan reads +0.491 ns. The read-capture registers were first
placed under their pins after global placement, and legalization moved some
of them up to 150 um (a read path at +0.189 ns). Placed and held before
global placement, every read path reads +0.317 ns or more.

=======================================  ================  ================
Figure (slow corner)                     Run 05            Run 06
=======================================  ================  ================
Worst ``clk`` logic path, placement      +0.260 ns         +0.491 ns
Worst SRAM read path, placement          +0.296 ns         +0.317 ns
Worst SRAM read path, after the tree     +0.541 ns         +0.571 ns
=======================================  ================  ================

The run 05 figure after the tree was read from run 05's clock-tree database
with the report procedure that now runs in the flow.

Port registers
==============

In run 05 the registers of the merged port's frame signals stood about
1,500 um from their pins (``tx_tag[11]`` 1,537 um), and 313 cells on the
port paths lay more than 100 um from their pins. The corridor density limits
covered the edge rows beside the macro strips, and legalization pushed 16
held receive cells out from under them, so the limits now start 60 um inside
the core's west and east edges. The layout check then reads the farthest
cell at 65.5 um (a hold buffer behind ``tx_status[16]``), with no fault.

Sign-off
========

Every check passed except ``record``, whose figures are those of run 05:

.. code-block:: text

   FAIL  record       15 of 19 items passed, 0 s
           fail cell_area_um2: 2.1066e+06, recorded as 2.0283e+06 (within 4.06e+04)
           fail setup_slack_ns: 0.50935, recorded as 0.30478 (within 0.125)
           fail synth_cells: 1.1742e+05, recorded as 1.147e+05 (within 2.29e+03)
           fail timed_endpoints: 61845, recorded as 59925 (within 1.2e+03)
   SIGNOFF FAIL tubeworm (not signed off): 29 passed; failed: record

These four figures moved with the changes above, as expected, and are
recorded again by the release run. The main figures follow.

=======================  ============  ============
Figure                   Run 05        Run 06
=======================  ============  ============
Setup slack (ns)         +0.305        +0.509
Hold slack (ns)          +0.088        +0.070
Power, workload (mW)     125.2         126.4
Static drop              0.76%         0.76% (9.2 mV)
Clock skew (ns)          0.22          0.21
Port skew (ns)           0.059         0.066
Synthesized cells        114,695       117,419
Placed cells             129,514       134,058
DRC markers              0             0
LVS                      10 of 10      10 of 10
=======================  ============  ============

The hand-off views of this layout were not written, since the timing models'
parasitics changed after it (see the release run).
