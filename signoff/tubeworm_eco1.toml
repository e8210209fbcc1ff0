# ===========================================================================
# tubeworm_eco1.toml
# Sign-off configuration of release 1.1, the ECO
# ===========================================================================

include  = "signoff/tubeworm.limits.toml"
design   = "$build/eco1/design.json"
patience = 3

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# A run on another build folder passes -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/tubeworm.v"
def   = "$build/eco1/final/tubeworm.def"
gds   = "$build/eco1/final/tubeworm.gds"

# ---------------------------------------------------------------------------
# Frozen 1.0 layout
# ---------------------------------------------------------------------------

# The ECO connects spare cells in metal, so the cells, their places, the
# clock tree and the base layers are those of 1.0. Logic and netlist change
# by the function itself. The new wiring runs on Metal1 to Metal5, and the
# top metals, which hold the grid, keep their shapes and fill.
[frozen]
start  = "$build/final/tubeworm.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 is a metal-only ECO on spare cells of release 1.0"

# ---------------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------------

# No cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The plan touches 41 nets, and the router may move about as many neighbours
[[goal]]
figure = "nets_rerouted"
max    = 100

# The bench's own models of the memory and the clock-gate cell behave as
# the kit's and check the idle properties at their pins in every run
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$build/eco1/source/tb/sg13g2_sram_model.sv"]

[sim]
models = ["$build/eco1/source/tb/sg13g2_clock_gate_model.sv"]

# Every run ends in an idle window for the idle checks, which the workload's
# power leaves out, so that it covers the traffic as in release 1.0
[power]
to_ns = "run_end_ns"

# The kit's own technology LEF holds the TopVia1 and TopVia2 arrays that
# the grid uses, which the default technology view lacks
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the TAP and scan ports
# ---------------------------------------------------------------------------

# 10 ns each way against their own clock, as for APB
[[timing.port]]
name     = ["tms", "tdi", "scan_in*"]
modes    = ["func", "shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["tdo", "tdo_en", "scan_out*"]
modes     = ["func", "shift"]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]",
          "paddr[1]",
          "pwdata[2]",
          "pwdata[3]",
          "pwdata[7]",
          "pwdata[12]",
          "pwdata[13]",
          "pwdata[14]",
          "pwdata[15]",
          "pwdata[16]",
          "pwdata[17]",
          "pwdata[18]",
          "pwdata[19]",
          "pwdata[20]",
          "pwdata[21]",
          "pwdata[22]",
          "pwdata[23]",
          "pwdata[24]",
          "pwdata[25]",
          "pwdata[26]",
          "pwdata[27]",
          "pwdata[28]",
          "pwdata[29]",
          "pwdata[30]",
          "pwdata[31]"]
reason = "APB3 addresses are word aligned, and no register field sits on these write-data bits"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls are set by the tester for a whole mode, with the clocks stopped while they change"

# Handshake requests and acknowledges, and level status bits
[[crossing]]
scheme = "synchroniser"
from   = ["u_align.aligned", "u_align.lost", "u_select.active",
          "u_regs.u_apb.ctrl_req", "u_regs.u_core.ctrl_ack",
          "u_regs.u_apb.snap_req", "u_regs.u_core.snap_ack",
          "u_tap.bist_req", "u_bist.bist_ack", "u_bist.busy", "u_bist.done"]
reason = "4-phase handshakes and quasi-static status bits, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous assertion, release through each domain's own two-stage synchronizer"

# Data held stable while a synchronized handshake qualifies it
[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_apb.ctrl_hold"]
to     = ["u_regs.u_core.en_a", "u_regs.u_core.en_b", "u_regs.u_core.loss_limit", "u_regs.u_core.sel_mode"]
reason = "CTRL is held in pclk while the request is up and taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_lane[*].u_bist.pass"]
to     = ["u_tap.dr"]
reason = "pass bits are final before done rises and are captured only while the synchronized done is high"

[[crossing]]
scheme = "other"
from   = ["u_regs.u_core.g_global[*].u_counter.held", "u_regs.u_core.g_lane[*].g_counter[*].u_counter.held",
          "u_regs.u_core.held_skew"]
to     = ["u_regs.u_apb.prdata"]
reason = "held copies change only during a snapshot, and software reads them while SNAPSHOT.BUSY, the synchronized acknowledge, is 0"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP resets straight from trst_n as IEEE 1149.1 expects; tms is 1 while trst_n rises, which holds Test-Logic-Reset at any tck phase"

# ---------------------------------------------------------------------------
# Test structures added by the layout flow
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# Over 10,000 cells the release leaves the kit's extra rules out, and with
# them the run would take several times as long. The kit's density rules
# run on the filled stream, since every layer must meet its windows.
[decks]
extra_rules = false
density     = true
