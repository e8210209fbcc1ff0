# ===========================================================================
# eco1.tcl
# Metal-only release 1.1 ECO on the 1.0 layout
# ===========================================================================

source flow/setup.tcl
set ::clock_tree_built 1
set eco $env(ECO)
load_design $build/final/tubeworm.odb

# Reports of this stage go to the ECO's own folder
set build $eco

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
file mkdir $eco/final $eco/reports

# ---------------------------------------------------------------------------
# Metal fill off
# ---------------------------------------------------------------------------

# The fill is made again after routing, as the flow makes it
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "eco1: $fills metal fill shapes removed"

# ---------------------------------------------------------------------------
# Connections of the plan
# ---------------------------------------------------------------------------

global_route -start_incremental

# Names come from the netlist, where brackets of a flattened name are plain
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL" || $object eq ""} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL" || $object eq ""} { error "eco1: no [string tolower $kind] $name" }
  return $object
}

set ::touched [dict create]

proc eco_net {name} {
  if {[$::block findNet $name] eq "NULL"} {
    odb::dbNet_create $::block $name
  }
}

proc eco_connect {instance pin net_name} {
  if {[string match eco1_* $net_name]} { eco_net $net_name }
  set net  [find_object Net $net_name]
  set inst [find_object Inst $instance]

  # Spares are kept from repair by dont_touch until the ECO uses them
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco1: $instance has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} { $old setDoNotTouch 0 }
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  puts "eco1: $instance/$pin from [expr {$old eq {NULL} ? {none} : [$old getName]}] to [$net getName]"
}

source $eco/edits.tcl

# Spare inputs are tied low until used, so a tie net that lost every pin
# keeps its driver alone and is left as it is
set rerouted 0
dict for {name _} $::touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco1: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $eco/reports/congestion.rpt

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $eco/reports/route_drc.rpt -verbose 1
check_antennas -report_file $eco/reports/antenna_route.txt

# ---------------------------------------------------------------------------
# Metal fill
# ---------------------------------------------------------------------------

# The same rules and pieces as the flow's finishing stage
set rules [open $eco/fill.json w]
puts $rules "{\"layers\": {"
set first 1
foreach {layer number} {Metal1 8 TopMetal1 126 TopMetal2 134} {
  if {[string match Top* $layer]} {
    lassign [dict get $fill_top_shapes $layer] widths heights
    lassign [list $fill_top_space $fill_top_clearance] space clearance
  } else {
    set widths  [lmap {width height} $fill_shapes {set width}]
    set heights [lmap {width height} $fill_shapes {set height}]
    lassign [list $fill_space $fill_clearance] space clearance
  }
  if {!$first} { puts $rules "," }
  set first 0
  puts -nonewline $rules [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
  "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $layer $number $layer [join $widths ", "] [join $heights ", "] $space $clearance]
}
puts $rules "\n}, \"outline\": {\"layer\": 39, \"datatype\": 4}}"
close $rules

set die [$block getDieArea]
density_fill -rules $eco/fill.json -area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

write_def $eco/fill_input.def
exec klayout -b -r flow/metal_fill.py -rd def_file=$eco/fill_input.def -rd out=$eco/metal_fill.txt \
  -rd top=$top -rd layer_map=$env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
  -rd lefs=$kit/sg13g2_stdcell/lef/sg13g2_tech.lef,$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$kit/sg13g2_sram/lef/${sram_cell}.lef \
  -rd layouts_files=$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$kit/sg13g2_sram/gds/${sram_cell}.gds \
  -rd clearance=$fill_clearance -rd piece=[tcl::mathfunc::max {*}$fill_shapes] \
  -rd least=[tcl::mathfunc::min {*}$fill_shapes] > $eco/metal_fill.log 2>@1
puts [exec grep {^metal_fill:} $eco/metal_fill.log]

set pieces [open $eco/metal_fill.txt]
while {[gets $pieces line] >= 0} {
  lassign $line layer x0 y0 x1 y1
  odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
close $pieces
file delete $eco/fill_input.def

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

write_db  $eco/final/tubeworm.odb
write_def $eco/final/tubeworm.def
write_verilog $eco/final/tubeworm.v
write_sdc $eco/final/tubeworm.sdc

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco/final/tubeworm.spef
read_spef $eco/final/tubeworm.spef
report_stage_timing eco1
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $eco/reports/final_electrical.txt
