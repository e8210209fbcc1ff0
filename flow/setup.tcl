# ===========================================================================
# setup.tcl
# Kit views, settings and constraints for every stage
# ===========================================================================

source flow/settings.tcl
source flow/reports.tcl
source tools/layout_hooks.tcl

set build   $env(BUILD)
set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/${sram_cell}.lef

# Setup and hold are repaired at both corners
define_corners {*}[dict keys $corners]
dict for {corner views} $corners {
  lassign $views cells macro
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cells}.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram_cell}_${macro}.lib
}

# The kit's extraction rules give the wire values, so that estimates at
# every stage foretell the extracted wires. Behind the tree the constraints
# count the port budgets from the mean clock arrival, so a stage after it
# sets ::clock_tree_built first.
set extraction_rules $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc load_design {database} {
  read_db $database
  read_sdc constraints/flow.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
  set_extraction_rules_file $::extraction_rules
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  # The pre-scan's XOR trees need more wire than their cell area gives room
  # for, so their cells keep free sites beside them in every placement
  set_placement_padding -instances [get_cells $::dense_cells] \
    -left $::dense_padding -right $::dense_padding
}

# Strips kept free for the receive paths' hold cells, one for each group
# of pins, as {x1 y1 x2 y2} in microns
proc port_hold_strips {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set centres {}
  foreach port [get_ports $::port_hold_pins] {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    if {[$box xMin] > [$core xMin]} { error "port_hold_strips: [get_full_name $port] is not on the west edge" }
    lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {![llength $centres]} { error "port_hold_strips: no pin matches $::port_hold_pins" }

  set x1 [expr {[$core xMin] / double($dbu) + $::port_row_depth}]
  set x2 [expr {$x1 + $::port_hold_width}]
  set strips {}
  set centres [lsort -real $centres]
  set first [lindex $centres 0]
  set last  $first
  foreach y [lrange $centres 1 end] {
    if {$y - $last > 2 * $::port_hold_reach} {
      lappend strips [list $x1 [expr {$first - $::port_hold_reach}] $x2 [expr {$last + $::port_hold_reach}]]
      set first $y
    }
    set last $y
  }
  lappend strips [list $x1 [expr {$first - $::port_hold_reach}] $x2 [expr {$last + $::port_hold_reach}]]
  return $strips
}

proc save_stage {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
}

# Latches, three-state drivers and the gate without scan enable stay out
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold}
