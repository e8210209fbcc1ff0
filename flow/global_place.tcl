# ===========================================================================
# global_place.tcl
# Timing-driven global placement
# ===========================================================================

source flow/setup.tcl
load_design $build/scan_swap.odb

# ---------------------------------------------------------------------------
# Cells held in place
# ---------------------------------------------------------------------------

# The cells placed here stay fixed until detailed placement has ended, so
# that the placer gathers the logic around them and legalization moves
# other cells, not these
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site_dbu  [expr {round($site_width * $dbu)}]
set row_dbu   [expr {round($row_height * $dbu)}]
set depth_dbu [expr {round($port_row_depth * $dbu)}]

array set row_orient {}
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

# ---------------------------------------------------------------------------
# Read-capture registers under their macros
# ---------------------------------------------------------------------------

# The read path has about 0.3 ns to spare with no wire at all, so each
# wrapper's capture register goes under its data pin, in the first rows
# below the keep-out
set halo_dbu    [expr {round($macro_halo * $dbu)}]
set fixed_cells {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_cell} continue
  set wrapper   [string range [$macro getName] 0 [string last . [$macro getName]]]
  set below     [expr {[[$macro getBBox] yMin] - $halo_dbu}]
  set first_row [expr {[$core yMin] + (($below - [$core yMin]) / $row_dbu - 1) * $row_dbu}]

  set wanted {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [$block findInst "${wrapper}rdata\\\[$bit\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} { error "global_place: no capture register ${wrapper}rdata\[$bit\]" }
    set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
    lappend wanted [list [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}] $flop]
  }

  # West to east, each register takes the row that leaves it nearest its pin
  array unset row_end
  foreach item [lsort -integer -index 0 $wanted] {
    lassign $item target flop
    set best ""
    for {set index 0} {$index < $capture_rows} {incr index} {
      set y [expr {$first_row - $index * $row_dbu}]
      set x $target
      if {[info exists row_end($y)] && $row_end($y) > $x} { set x $row_end($y) }
      set cost [expr {abs($x - $target) + $index * $row_dbu}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
    }
    lassign $best cost x y
    $flop setOrient $row_orient($y)
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lappend fixed_cells $flop
    set row_end($y) [expr {$x + [[$flop getMaster] getWidth] + $site_dbu}]
  }
}
puts "global_place: [llength $fixed_cells] capture registers held under their macros"

# ---------------------------------------------------------------------------
# Port registers beside their pins
# ---------------------------------------------------------------------------

# Every receive and merged pin's register and port buffer go in the rows
# beside the pin
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found [$iterm getInst] }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc master_matches {inst pattern} {
  return [expr {$inst ne "" && [string match $pattern [[$inst getMaster] getName]]}]
}

# The port buffer first, then the registers that it serves
proc port_cells {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer    [loads_of $net]
    set registers [loads_of [[$buffer findITerm X] getNet]]
  } else {
    set buffer    [driver_of $net]
    set registers [driver_of [[$buffer findITerm A] getNet]]
  }
  if {[llength $buffer] != 1 || ![master_matches $buffer sg13g2_buf_*]} {
    error "global_place: [$bterm getName] has no port buffer of its own"
  }
  foreach register $registers {
    if {![master_matches $register sg13g2_sdf*]} {
      error "global_place: [$bterm getName] reaches [$register getName], which is no register"
    }
  }
  if {![llength $registers]} { error "global_place: [$bterm getName] has no register" }
  return [concat $buffer $registers]
}

proc pin_centre_y {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows are filled from the core edge inward, each pin taking the nearest row
# that still has room within the depth
array set used {}
foreach pattern $port_register_pins {
  foreach bterm [lsort -command {apply {{a b} {expr {[pin_centre_y $a] - [pin_centre_y $b]}}}} \
                   [lmap port [get_ports $pattern] {$block findBTerm [get_full_name $port]}]] {
    set box  [$bterm getBBox]
    set west [expr {[$box xMin] <= [$die xMin]}]
    if {!$west && [$box xMax] < [$die xMax]} {
      error "global_place: [$bterm getName] is not on the west or east edge"
    }
    set cells [port_cells $bterm]
    set width 0
    foreach inst $cells { incr width [expr {[[$inst getMaster] getWidth] + $site_dbu}] }

    set nearest [expr {([pin_centre_y $bterm] - [$core yMin]) / $row_dbu}]
    set row ""
    for {set step 0} {$step < 40 && $row eq ""} {incr step} {
      foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
        set y [expr {[$core yMin] + $index * $row_dbu}]
        if {$y < [$core yMin] || $y + $row_dbu > [$core yMax]} continue
        set key "$west,$y"
        if {![info exists used($key)]} { set used($key) 0 }
        if {$used($key) + $width <= $depth_dbu} { set row $y; break }
      }
    }
    if {$row eq ""} { error "global_place: no row with room beside [$bterm getName]" }

    set key "$west,$row"
    foreach inst $cells {
      set cell_w [[$inst getMaster] getWidth]
      if {$west} {
        set x [expr {[$core xMin] + $used($key)}]
      } else {
        set x [expr {[$core xMax] - $used($key) - $cell_w}]
      }
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
      $inst setOrient $row_orient($row)
      $inst setLocation $x $row
      $inst setPlacementStatus FIRM
      lappend fixed_cells $inst
      incr used($key) [expr {$cell_w + $site_dbu}]
    }
  }
}
puts "global_place: [llength $fixed_cells] cells held in all"

# Hold repair behind the tree puts a delay cell on nearly every receive
# path, and with the rows around the port cells full it placed them up to
# 120 um from their pins. The strips stay empty until that repair.
foreach strip [port_hold_strips] {
  create_blockage -region $strip
  puts "global_place: rows kept free for hold cells at $strip"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each lane's cells and macros stay inside its own band, so that no lane's
# wires cross another lane's strip through the gaps between macros. The
# shared units take the south band.
foreach group [$block getGroups] {
  if {![regexp {^lane_([0-9]+)$} [$group getName] -> lane]} continue
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_lane\\\[$lane\\\].*" [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "global_place: lane $lane region holds $members cells and macros"
}

# Buffers that the placer's own timing repair adds would join no lane and
# be forced into the south band, so the netlist is left alone here and the
# repair after scan stitching buffers in place
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# The lane regions guide global placement only. Later repairs and the
# legalizer are free of them, so that a new buffer stays beside its net.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# The sparse edges have done their work once the logic is spread, and the
# legalizer would reject the port cells that lie under them
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == $edge_density} { odb::dbBlockage_destroy $blockage }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage global_place
