# ===========================================================================
# wiring.tcl
# Rounds of moves and routes that mend wiring faults
# ===========================================================================

# The router draws the same ring again while the pins stay where they are,
# so each faulty net's driver moves four sites east, and the net's cell
# nearest to the fault one step more west each round, since a ring between
# two neighbouring pins stays while both stay. Legalization finds them a
# place, and the faulty nets and every net of the cells that moved are
# routed anew, even where legalization put a driver back beside a full row.
# Decap fills the gaps that the pre-scan cells' padding left, so the padding
# is lifted for legalization here. A ring that three such rounds leave is
# between pins that the east moves keep in line, so a fourth and a fifth
# round move the driver one row north and then one row south instead. A ring
# that stays after that lies along the driver's column, so a sixth round
# moves the driver back to its own row, five steps west. A ring that stays
# even then joins two fingers of one pin of the cell nearest the fault, and
# a seventh round gives that cell the next smaller drive of its family, or
# the next larger, whose pin has another shape.
proc mend_wiring {stage} {
  global block dbu dense_cells signal_layers site_width row_height build
  set step [expr {4 * round($site_width * $dbu)}]
  set rise [expr {round($row_height * $dbu)}]
  lassign [split $signal_layers -] bottom_layer top_layer
  set_placement_padding -instances [get_cells $dense_cells] -left 0 -right 0

  set nets  [wiring_fault_nets]
  set round 0
  while {[llength $nets] && $round < 7} {
    incr round
    array unset before
    foreach inst [$block getInsts] { set before($inst) [$inst getLocation] }

    foreach fault [wiring_fault_places] {
      lassign $fault name fault_x fault_y
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "$stage: no net $name" }
      set nearest ""
      set distance 1e9
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        if {[$iterm isOutputSignal]} {
          switch $round {
            4       { $inst setLocation $x [expr {$y + $rise}] }
            5       { $inst setLocation $x [expr {$y - 2 * $rise}] }
            6       { $inst setLocation [expr {$x - 5 * $step}] [expr {$y + $rise}] }
            7       { }
            default { $inst setLocation [expr {$x + $step}] $y }
          }
          continue
        }
        set apart [expr {abs($x / double($dbu) - $fault_x) + abs($y / double($dbu) - $fault_y)}]
        if {$apart < $distance} {
          set nearest  $inst
          set distance $apart
        }
      }
      if {$nearest ne "" && $round == 7} {
        set master [[$nearest getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> family drive]} { error "$stage: no drive in $master" }
        set other "NULL"
        foreach size [list [expr {$drive / 2}] [expr {$drive * 2}]] {
          if {$size < 1 || $size == $drive} continue
          set other [[ord::get_db] findMaster $family$size]
          if {$other ne "NULL"} break
        }
        if {$other eq "NULL"} { error "$stage: no other drive of $master" }
        $nearest swapMaster $other
        puts "$stage: [$nearest getName] changed from $master to [$other getName]"
      } elseif {$nearest ne ""} {
        lassign [$nearest getLocation] x y
        $nearest setLocation [expr {$x - $round * $step}] $y
      }
    }
    detailed_placement

    set touched {}
    foreach name $nets { lappend touched [$block findNet $name] }
    foreach inst [$block getInsts] {
      if {$before($inst) eq [$inst getLocation]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched $net }
      }
    }
    set touched [lsort -unique $touched]

    global_route -start_incremental
    foreach net $touched {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $build/reports/${stage}_drc.rpt -verbose 1

    puts "$stage: round $round moved cells of [llength $nets] nets and routed [llength $touched] nets anew"
    set nets [wiring_fault_nets]
  }

  if {[llength $nets]} { error "$stage: [llength $nets] nets keep wiring faults after $round rounds: $nets" }
  puts "$stage: no wiring faults after $round rounds"
}
