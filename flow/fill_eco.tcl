# ===========================================================================
# fill_eco.tcl
# The cells sized up for the metal fill, placed and routed
# ===========================================================================

# The sizes come from the list of the stage before. Each cell is given its
# new size on the routed design, the cells that grew are legalized, and the
# nets of every cell that moved are routed anew, as in the ECO before it.

source flow/setup.tcl
set ::clock_tree_built 1
load_design $build/noise_eco.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set db    [ord::get_db]

set sized {}
set list [open $build/reports/fill_eco_sized.txt]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 3} { error "fill_eco: unparsed line in the list of sizes: $line" }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "fill_eco: no cell $name" }
  if {[[$inst getMaster] getName] ne $old} { error "fill_eco: $name is [[$inst getMaster] getName], not $old" }
  set master [$db findMaster $new]
  if {$master eq "NULL"} { error "fill_eco: no cell type $new" }
  $inst swapMaster $master
  lappend sized $name
}
close $list
puts "fill_eco: [llength $sized] cells sized up"

# ---------------------------------------------------------------------------
# Legalization and routing of the cells that moved
# ---------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer

# As in the ECO before, the pre-scan's padding is lifted for legalization
set_placement_padding -instances [get_cells $dense_cells] -left 0 -right 0

foreach inst [$block getInsts] { set before($inst) [$inst getLocation] }
detailed_placement

set touched {}
set moved 0
foreach inst [$block getInsts] {
  set grown [expr {[lsearch -exact $sized [$inst getName]] >= 0}]
  if {!$grown && $before($inst) eq [$inst getLocation]} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
puts "fill_eco: $moved cells sized or moved, [llength $touched] nets routed anew"

if {[llength $touched]} {
  global_route -start_incremental
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/fill_eco_drc.rpt -verbose 1
}

source flow/wiring.tcl
mend_wiring fill_eco

save_stage fill_eco
