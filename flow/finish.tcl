# ===========================================================================
# finish.tcl
# Fill cells, metal fill and timing on extracted wires
# ===========================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_design $build/noise_last.odb

set block [ord::get_db_block]

# Filler cells and metal fill, as the probe before the sizing stage placed
set fill_dir $build
source flow/fill.tcl

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
file mkdir $build/final
write_db  $build/final/tubeworm4.odb
write_def $build/final/tubeworm4.def
write_verilog $build/final/tubeworm4.v
write_sdc $build/final/tubeworm4.sdc

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/tubeworm4.spef
read_spef $build/final/tubeworm4.spef
report_stage_timing final
report_macro_clocks final
report_clock_latency > $build/reports/final_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/final_electrical.txt
report_design_area
