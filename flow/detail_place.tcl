# ===========================================================================
# detail_place.tcl
# Legal placement and placed timing by path group
# ===========================================================================

source flow/setup.tcl
load_design $build/spares.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

detailed_placement

# Setup repair for the load that the chains put on the flops' outputs. It
# aims past the placement gate, since the tree, fill and decap take about
# that much later.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# The port and capture cells held since global placement may be resized by
# later repair, but stay where they are, since legalization after a repair
# moved port registers up to 108 um from their pins. Spare groups stay
# fixed and untouched, so that their centres do not move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  if {[string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 0
}

# ---------------------------------------------------------------------------
# Timing at placement
# ---------------------------------------------------------------------------

# Ideal clocks, derates and uncertainty of the flow constraints
estimate_parasitics -placement
report_stage_timing place
report_macro_reads place

save_stage detail_place
