# ===========================================================================
# tubeworm4.toml
# Sign-off configuration of the four-lane block
# ===========================================================================

include  = "signoff/tubeworm4.limits.toml"
design   = "design.json"
patience = 3

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# A run on another build folder passes -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/tubeworm4.v"
def   = "$build/final/tubeworm4.def"
gds   = "$build/final/tubeworm4.gds"

# The bench's own models of the macro and the clock gate check the idle
# properties in every run
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sg13g2_sram_model.sv"]

[sim]
models = ["tb/sg13g2_clock_gate_model.sv"]

# The workload's power is taken while every decoder is busy, from the first
# frame that leaves as a pair to the last receive beat
[power]
from_ns = "busy_start_ns"
to_ns   = "rx_last_ns"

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
reason = "asynchronous assertion, release through a two-stage synchronizer on each clock whose registers it resets (presetn also on clk, for the held counters and SKEW)"

# Data held stable while a synchronized handshake qualifies it
[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_apb.ctrl_hold"]
to     = ["u_regs.u_core.en_a", "u_regs.u_core.en_b", "u_regs.u_core.loss_limit", "u_regs.u_core.sel_mode"]
reason = "CTRL is loaded in pclk a cycle ahead of the request and changes only with the handshake idle on both sides, also through presetn, and clk takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_lane[*].u_bist.pass"]
to     = ["u_tap.dr"]
reason = "pass bits are final before done rises, keep through rst_n, change only after a start that clears done 1,024 clk cycles ahead, and are captured only while the synchronized done is high"

[[crossing]]
scheme = "other"
from   = ["u_regs.u_core.g_global[*].u_counter.held", "u_regs.u_core.g_lane[*].g_counter[*].u_counter.held",
          "u_regs.u_core.held_skew"]
to     = ["u_regs.u_apb.prdata"]
reason = "held copies keep through rst_n and change only during a snapshot or while presetn holds pclk in reset, and software reads them while SNAPSHOT.BUSY, the synchronized acknowledge that rises a cycle after the copy, is 0"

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
