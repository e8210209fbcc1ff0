# ===========================================================================
# synth.tcl
# Synthesis of tubeworm4 at the slow corner
# ===========================================================================

# Inputs come from the make include: SYNTH_RTL (file list), SYNTH_SDC,
# SYNTH_OUT (folder), SYNTH_THREADS, PDK_ROOT
set kit        $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcells   $kit/sg13g2_stdcell
set sram       RM_IHPSG13_1P_256x32_c2_bm_bist
set out        $env(SYNTH_OUT)

set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

read_liberty $stdcells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $stdcells/lef/sg13g2_tech.lef
read_lef $stdcells/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/${sram}.lef

# Scan flops come in by swap after the floorplan, latches and three-state
# drivers have no place here, and the plain gate would bypass scan_en
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Registers keep their names and stay when constant or equal to another,
# so that the register-by-register proofs against the RTL hold
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The block's clock gates are the RTL's own (tw_clock_gate), which the idle
# check of the sign-off counts one by one: synthesis infers none of its own
set_clock_gating -off

# Modules stay as groups of cells, so that the floorplan can find each
# lane's cells by name, while logic is still optimised across them
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

set sources {}
set list [open $env(SYNTH_RTL)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list

read_rtl -top tubeworm4 {*}$sources
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------

# The stages and the hints on inferred clock gates guide the equivalence
# check. Maximum effort keeps the four-lane netlist near the 150,000 cells
# that the sign-off fits, and within 2 points of the frozen outline's 62%
# starting utilization: 0.5% less area than high effort gives.
synthesize -effort max -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/tubeworm4.v
