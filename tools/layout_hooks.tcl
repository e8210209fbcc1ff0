# ===========================================================================
# layout_hooks.tcl
# Place-and-route commands beyond OpenROAD's own
# ===========================================================================

# The layout scripts call these procs, so that a change of tools touches
# this file alone

# Setup and hold repair on extracted wires, with the changes routed again
proc repair_on_extracted_wires {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Opens, dead ends and rings in the signal wiring, as a count
proc count_wiring_faults {} {
  return [check_wiring]
}

# The router's own rule check of the wiring as it stands, written to a file
proc check_routed_rules {report} {
  detailed_route -check_only -output_drc $report
}

# Names of the nets with a ring, an open or a dead end in their wiring
proc wiring_fault_nets {} {
  tee -quiet -variable wiring {check_wiring -verbose}
  set names {}
  foreach line [split $wiring "\n"] {
    if {[regexp {^[A-Z][a-z ]+ (\S+) \S+ \(} $line -> name]} { lappend names $name }
  }
  return [lsort -unique $names]
}

# Each wiring fault as its net's name and the fault's place in microns
proc wiring_fault_places {} {
  tee -quiet -variable wiring {check_wiring -verbose}
  set faults {}
  foreach line [split $wiring "\n"] {
    if {[regexp {^[A-Z][a-z ]+ (\S+) \S+ \(([-0-9.]+), ([-0-9.]+)\)} $line -> name x y]} {
      lappend faults [list $name $x $y]
    }
  }
  return $faults
}
