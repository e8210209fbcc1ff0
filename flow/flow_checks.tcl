# ===========================================================================
# flow_checks.tcl
# Constraint, macro, supply, wiring and slack checks of one mode
# ===========================================================================

source flow/setup.tcl

set mode    $env(CHECK_MODE)
set results [open $build/reports/checks_$mode.txt w]

proc result {key value} {
  puts $::results "$key $value"
  puts "flow_checks: $key $value"
}

read_db $build/final/tubeworm4.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------

# A pattern that matches nothing only warns while the file is read, so the
# warnings are counted from the log
set ::clock_tree_built 1
with_output_to_variable sdc_text { read_sdc constraints/$mode.sdc }
set unmatched [regexp -all -line {not found|matches nothing|no such} $sdc_text]
puts $sdc_text
result unmatched_constraints $unmatched
set_propagated_clock [all_clocks]
read_spef $build/final/tubeworm4.spef

# An input port that drives nothing is listed as an unconstrained endpoint
# too. Those are unread inputs of the netlist, counted apart.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
puts $setup_text
set warnings 0
set unread   0
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (is|are) ([0-9]+)} $line -> verb count]} {
    incr warnings $count
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
      ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
    incr unread
  }
}
result check_setup_warnings [expr {$warnings - $unread}]
result unread_inputs $unread

# ---------------------------------------------------------------------------
# Slack at each corner
# ---------------------------------------------------------------------------

foreach corner [dict keys $corners] {
  foreach {check delay} {setup max hold min} {
    set worst "none"
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    result slack:$check/$mode/$corner $worst
  }
}

if {$mode ne "func"} {
  close $results
  exit
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Inside the core, on the manufacturing grid, in R0, fixed, and clear of
# each other
set grid  [expr {round(0.005 * $dbu)}]
set core  [$block getCoreArea]
set boxes {}
set bad   0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      [$box xMin] % $grid || [$box yMin] % $grid ||
      [$inst getOrient] ne "R0" || ![$inst isFixed]} {
    puts "flow_checks: illegal macro [$inst getName]"
    incr bad
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      puts "flow_checks: [$inst getName] overlaps another macro"
      incr bad
    }
  }
  lappend boxes $box
}
result illegal_macros $bad

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "flow_checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr open_supplies
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "flow_checks: $net grid: $message"
    incr open_supplies
  }
}
result unconnected_supplies $open_supplies

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "flow_checks: unrouted net [$net getName]"
    incr unrouted
  }
}
result unrouted_nets $unrouted
result wiring_faults [count_wiring_faults]

check_routed_rules $build/reports/checks_drc.rpt
set markers 0
if {[file exists $build/reports/checks_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $build/reports/checks_drc.rpt]]
}
result router_violations $markers

close $results
