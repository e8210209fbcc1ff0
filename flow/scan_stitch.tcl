# ===========================================================================
# scan_stitch.tcl
# Scan chains by location within each clock domain
# ===========================================================================

source flow/setup.tcl
load_design $build/global_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Clock domain and edge of every flop
# ---------------------------------------------------------------------------

# Walks from a clock pin back through buffers, inverters and clock gates to
# the clock port, counting inversions
proc clock_origin {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [list [[lindex $ports 0] getName] $inversions] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "scan_stitch: clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} { incr inversions }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan_stitch: clock of [$net getName] passes $master"
    }
    set net [$input getNet]
  }
  error "scan_stitch: clock of [$net getName] is too deep"
}

set flops {}
array set domain {}
array set falling {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_origin [[$inst findITerm CLK] getNet]] clock inversions
  set domain([$inst getName]) $clock
  set falling([$inst getName]) [expr {$inversions % 2}]
  lappend flops $inst
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

# A synchronizer's first stage is followed on its chain by its second, so
# that it feeds that flop alone and never ends a chain
array set by_name {}
foreach inst $flops { set by_name([$inst getName]) $inst }

proc unit_of {inst} {
  set name [$inst getName]
  if {[regexp {stage1} $name]} {
    set partner [string map {stage1 stage2} $name]
    if {[info exists ::by_name($partner)]} { return [list $inst $::by_name($partner)] }
  }
  if {[regexp {stage2} $name] && [info exists ::by_name([string map {stage2 stage1} $name])]} {
    return {}
  }
  return [list $inst]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are cut into chains of equal length by height, and each chain runs
# in rows of this height, turning at each end
set row_pitch [expr {round(25.0 * $dbu)}]

proc order_units {units} {
  set rows {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    lappend rows [list [expr {$y / $::row_pitch}] $x $unit]
  }
  set ordered {}
  set last_row ""
  set bucket {}
  set turn 0
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    set row [lindex $item 0]
    if {$row ne $last_row && [llength $bucket]} {
      if {$turn} { set bucket [lreverse $bucket] }
      set ordered [concat $ordered $bucket]
      set bucket {}
      set turn [expr {!$turn}]
    }
    lappend bucket [lindex $item 2]
    set last_row $row
  }
  if {$turn} { set bucket [lreverse $bucket] }
  return [concat $ordered $bucket]
}

# A register beside a receive or merged pin, with at most the port's
# buffer between them
proc is_port_register {inst} {
  foreach {pin far} {D A Q X} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell eq $inst || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
      set outer [[$cell findITerm $far] getNet]
      if {$outer ne "NULL" && [llength [$outer getBTerms]]} { return 1 }
    }
  }
  return 0
}

# No chain ends on a port register, whose scan output load would sit on the
# port's timing, so the nearest unit before it takes the last place
proc end_off_ports {units} {
  for {set index [expr {[llength $units] - 2}]} {$index >= 0} {incr index -1} {
    if {![is_port_register [lindex $units end end]]} break
    if {[is_port_register [lindex $units $index end]]} continue
    set unit  [lindex $units $index]
    set units [lreplace $units $index $index]
    lappend units $unit
  }
  if {[is_port_register [lindex $units end end]]} { error "scan_stitch: a chain of port registers only" }
  return $units
}

set chains {}
foreach {clock count} $scan_chains {
  set rising {}
  set late   {}
  foreach inst $flops {
    if {$domain([$inst getName]) ne $clock} continue
    set unit [unit_of $inst]
    if {![llength $unit]} continue
    if {$falling([$inst getName])} { lappend late $unit } else { lappend rising $unit }
  }
  if {![llength $rising] && ![llength $late]} { error "scan_stitch: no flops on $clock" }

  set sorted [lsort -integer -index 1 [lmap unit $rising { list $unit {*}[centre [lindex $unit 0]] }]]
  set sorted [lmap item [lsort -integer -index 2 $sorted] { lindex $item 0 }]
  set total  0
  foreach unit $sorted { incr total [llength $unit] }
  set start 0
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set goal  [expr {round(double($total) * ($chain + 1) / $count)}]
    set units {}
    while {$start < [llength $sorted] && $taken < $goal} {
      set unit [lindex $sorted $start]
      lappend units $unit
      incr taken [llength $unit]
      incr start
    }
    set units [end_off_ports [order_units $units]]
    # Falling-edge flops shift last, after every rising-edge flop of the domain
    if {$chain == $count - 1} { set units [concat $units [order_units $late]] }
    set members {}
    foreach unit $units { lappend members {*}$unit }
    lappend chains [list $clock $members]
  }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $output connect $net
  }
  return [$output getNet]
}

set buffer_master [$db findMaster sg13g2_buf_2]
set index 0
foreach chain $chains {
  lassign $chain clock members

  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} { error "scan_stitch: no scan ports for chain $index" }
  if {[$input getNet] eq "NULL"} { $input connect [odb::dbNet_create $block "scan_in\[$index\]"] }

  # Each scan input enters through a buffer of its own at the port, and a
  # port buffer that drives nothing goes
  set port_net [$input getNet]
  foreach iterm [$port_net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set driven [[[$iterm getInst] findITerm X] getNet]
    if {$driven ne "NULL" && [llength [$driven getITerms]] == 1 && ![llength [$driven getBTerms]]} {
      odb::dbInst_destroy [$iterm getInst]
      odb::dbNet_destroy $driven
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set previous [odb::dbNet_create $block "scan_in_chain_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $previous
  set box [[lindex [$input getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED

  foreach inst $members {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} { $data disconnect }
    $data connect $previous
    set previous [output_net $inst]
  }

  # The constant that the RTL drives onto scan_out goes, with its tie or buffer
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect

    # A constant that other pins share stays, under a name of its own, so
    # that no net but the port's bears the port's name
    $tied rename "scan_out_constant_$index"
    set loads 0
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {!$loads && ![llength [$tied getBTerms]]} {
      foreach driver $drivers {
        set others 0
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [$iterm getNet]
            $iterm disconnect
            if {![llength [$source getITerms]] && ![llength [$source getBTerms]]} { odb::dbNet_destroy $source }
          }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $tied
    }
  }

  # The last flop's output also feeds its own logic, so a buffer beside it
  # takes the wire to the port, whose capacitance with the metal fill would
  # otherwise slow that logic's paths
  set last [lindex $members end]
  set end_buffer [odb::dbInst_create $block $buffer_master "scan_end_buffer_$index"]
  set end_net [odb::dbNet_create $block "scan_end_chain_$index"]
  [$end_buffer findITerm A] connect $previous
  [$end_buffer findITerm X] connect $end_net
  set box [$last getBBox]
  $end_buffer setLocation [$box xMin] [$box yMin]
  $end_buffer setPlacementStatus PLACED
  set previous $end_net

  # Each scan output leaves through a buffer of its own at the port
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $output connect $port_net
  set pin [lindex [$output getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED

  puts [format "scan_stitch: chain %2d on %-4s %5d flops, first %s, last %s" \
    $index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
if {$index != [llength [get_ports scan_in*]]} {
  error "scan_stitch: $index chains for [llength [get_ports scan_in*]] scan inputs"
}

global_connect

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The port cells fixed beside their pins keep their size until detailed
# placement, since a larger cell could not be legalized in place
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setDoNotTouch 1 }
}

# Buffers scan_en, the new chain nets and all else over the cells' limits
estimate_parasitics -placement
repair_design

save_stage scan_stitch
