# ===========================================================================
# detail_route.tcl
# Detailed routing and the router's own checks
# ===========================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_design $build/global_route.odb

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1

# Extracted wires move slack by some tens of picoseconds from the estimates,
# so setup and hold are repaired once more on them and routed again. Setup
# keeps the flow's margin there, which the metal fill spends later.
repair_on_extracted_wires $setup_margin $hold_margin $extraction_rules
report_stage_timing detail_route

check_antennas -report_file $build/reports/antenna_route.txt
save_stage detail_route
