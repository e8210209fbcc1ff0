# ===========================================================================
# global_route.tcl
# Global routes, repair on them, decap and antenna diodes
# ===========================================================================

source flow/setup.tcl
set ::clock_tree_built 1
load_design $build/clock_tree.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Metal1 holds the rails and most pins, and Metal2 and Metal3 the pin
# access, so the lower layers give up the most capacity
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage_timing global_route

# ---------------------------------------------------------------------------
# Decap
# ---------------------------------------------------------------------------

# The decap cells have no capacitance in Liberty, so each is given its area
# and the target is the share of the free row area that decap must fill.
# The rest stays free for antenna diodes and plain fill after routing.
proc free_row_area {} {
  set rows 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  set cells 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  return [list [expr {$rows / $::dbu / $::dbu}] [expr {$cells / $::dbu / $::dbu}]]
}

lassign [free_row_area] rows_area cells_area
set free_area [expr {$rows_area - $cells_area}]
set decap_cells {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [[ord::get_db] findMaster $name]
  lappend decap_cells $name [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
# The pre-scan cells' padding would keep decap out of the gaps that it left
set_placement_padding -instances [get_cells $dense_cells] -left 0 -right 0

# The corridors' density limit keeps every cell out of their rows, decap
# too, although those rows count as free row area. Decap has no signal pin
# and asks nothing of the global routes, which are laid by now, so the
# limit goes. It cannot be laid again over the decap: the legalizer then
# finds the decap off its rows.
set corridors 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] != $corridor_density} continue
  odb::dbBlockage_destroy $blockage
  incr corridors
}
if {$corridors == 0} { error "global_route: no corridor blockage" }

analyze_power_grid -net VDD
insert_decap -target_cap [expr {$decap_share * $free_area}] -cells $decap_cells -net VDD
global_connect

set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_decap_* [$master getName]]} {
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set report [open $build/reports/decap.txt w]
puts $report [format "free row area after placement %12.0f um2" $free_area]
puts $report [format "decap area                    %12.0f um2" $decap_area]
puts $report [format "decap share of the free area  %12.1f %%" [expr {100.0 * $decap_area / $free_area}]]
close $report
puts [exec cat $build/reports/decap.txt]
if {$decap_area < 0.5 * $free_area} { error "global_route: decap fills less than half of the free row area" }

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/reports/antenna_global.txt

report_design_area
save_stage global_route
