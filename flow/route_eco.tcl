# ===========================================================================
# route_eco.tcl
# Rerouting of wiring faults on the routed design
# ===========================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_design $build/detail_route.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Faults of the routed design
# ---------------------------------------------------------------------------

source flow/wiring.tcl
mend_wiring route_eco

extract_parasitics -ext_model_file $extraction_rules
report_stage_timing route_eco
save_stage route_eco
