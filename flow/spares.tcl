# ===========================================================================
# spares.tcl
# Spare-cell groups in rows across the core
# ===========================================================================

source flow/setup.tcl
load_design $build/scan_stitch.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc um {value} { return [expr {double($value) / $::dbu}] }

# ---------------------------------------------------------------------------
# Rows of groups
# ---------------------------------------------------------------------------

# One row lies in each lane's logic, just below its macro strip, and one in
# the south band, so that every row sits in rows of cells
array set strip_bottom {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} continue
  set bottom [um [[$inst getBBox] yMin]]
  if {![info exists strip_bottom($lane)] || $bottom < $strip_bottom($lane)} {
    set strip_bottom($lane) $bottom
  }
}
set rows {}
foreach lane [array names strip_bottom] {
  lappend rows [expr {$strip_bottom($lane) - $macro_halo - $spare_row_inset}]
}
lappend rows [expr {[um [$core yMin]] + $spare_south_row}]
set rows [lsort -real $rows]

# The largest vertical distance to a row sets the spacing along the rows
set x0 [um [$core xMin]]
set x1 [um [$core xMax]]
set y0 [um [$core yMin]]
set y1 [um [$core yMax]]
set reach [expr {max([lindex $rows 0] - $y0, $y1 - [lindex $rows end])}]
for {set i 1} {$i < [llength $rows]} {incr i} {
  set reach [expr {max($reach, ([lindex $rows $i] - [lindex $rows [expr {$i - 1}]]) / 2.0)}]
}
if {$reach >= $spare_reach} { error "spares: rows leave $reach um to the nearest row" }
set pitch  [expr {2.0 * sqrt($spare_reach * $spare_reach - $reach * $reach) * 0.95}]
set groups [expr {int(ceil(($x1 - $x0) / $pitch))}]
set pitch  [expr {($x1 - $x0) / $groups}]
puts [format "spares: %d rows, %d groups a row, %.1f um apart, rows %.1f um from any point" \
  [llength $rows] $groups $pitch $reach]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Every input is tied low, with at most eight pins on a tie cell. The
# flops keep their clock and are left free for the tree builder.
set tie_master  [$db findMaster sg13g2_tielo]
set clock_net   [[$block findBTerm clk] getNet]
set row_height_dbu [expr {round($row_height * $dbu)}]
set centres {}
set count 0

proc new_tie {group x y} {
  set name "spare_${group}_tie_[incr ::tie_index]"
  set tie  [odb::dbInst_create $::block $::tie_master $name]
  set net  [odb::dbNet_create $::block "${name}_low"]
  [$tie findITerm L_LO] connect $net
  $tie setOrient $::orient
  $tie setLocation $::x $y
  $tie setPlacementStatus PLACED
  set ::x [expr {$::x + [$::tie_master getWidth]}]
  set_dont_touch $name
  incr ::count
  return $net
}

# Each group is centred on its point and lies on the site grid in one row.
# Its cells are fixed there, so that legalization cannot move the group's
# centre, from which the reach is measured.
set site_dbu [expr {round($site_width * $dbu)}]
set group_w  0
set tied     0
foreach {master copies} $spare_cells {
  set cell    [$db findMaster $master]
  set group_w [expr {$group_w + $copies * [$cell getWidth]}]
  foreach mterm [$cell getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
      incr tied $copies
    }
  }
}
set group_w [expr {$group_w + (($tied + 7) / 8) * [$tie_master getWidth]}]

set group 0
foreach y $rows {
  for {set column 0} {$column < $groups} {incr column} {
    set centre_x [expr {$x0 + ($column + 0.5) * $pitch}]
    set x [expr {round($centre_x * $dbu) - $group_w / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
    set row_y [expr {[$core yMin] + int(($y * $dbu - [$core yMin]) / $row_height_dbu) * $row_height_dbu}]
    set ::orient R0
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $row_y} { set ::orient [$row getOrient] }
    }
    set first_x $x
    set members {}
    set ::tie_index 0
    set tie_net [new_tie $group $x $row_y]
    lappend members "spare_${group}_tie_1"
    set tie_pins 0
    foreach {master copies} $spare_cells {
      set cell [$db findMaster $master]
      for {set copy 0} {$copy < $copies} {incr copy} {
        set name "spare_${group}_${master}_${copy}"
        set inst [odb::dbInst_create $block $cell $name]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
            continue
          }
          if {$tie_pins == 8} {
            set tie_net [new_tie $group $x $row_y]
            lappend members "spare_${group}_tie_$::tie_index"
            set tie_pins 0
          }
          $iterm connect $tie_net
          incr tie_pins
        }
        $inst setOrient $orient
        $inst setLocation $x $row_y
        set x [expr {$x + [$cell getWidth]}]
        if {![string match *df* $master]} { set_dont_touch $name }
        lappend members $name
        incr count
      }
    }
    foreach name $members { [$block findInst $name] setPlacementStatus FIRM }
    lappend centres [list [um [expr {($first_x + $x) / 2}]] [um [expr {$row_y + $row_height_dbu / 2}]]]
    incr group
  }
}
global_connect

# Furthest point of the core from a group's placed centre, on a 10 um grid
set worst 0.0
for {set x $x0} {$x <= $x1} {set x [expr {$x + 10.0}]} {
  for {set y $y0} {$y <= $y1} {set y [expr {$y + 10.0}]} {
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
}
set instances [llength [$block getInsts]]
puts [format "spares: %d groups, %d cells (%.2f%% of %d instances), every point within %.1f um of a group" \
  $group $count [expr {100.0 * $count / $instances}] $instances $worst]
if {$worst > $spare_reach} { error "spares: a point lies $worst um from the nearest group" }

save_stage spares
