# ===========================================================================
# clock_tree.tcl
# Clock trees, port budgets and repair at both corners
# ===========================================================================

source flow/setup.tcl
load_design $build/detail_place.odb

# ---------------------------------------------------------------------------
# Trees of clk, pclk and tck
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so the leaf clusters hold
# at most 8 sinks. The skew bound of 0 keeps the tree from spending skew on
# the data paths, which the port registers' window at sign-off would not
# allow.
# The tree builder picks its own cells. Naming them on the command line
# gives it a different tree even with the same five buffers, so the
# specification's cells are checked on the built tree instead, and
# -no_inverters keeps out the inverters that the builder otherwise takes for
# some gated trees.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr $cts_ndr \
  -no_inverters

# The builder sizes a root by its load, and may drive the first level
# straight from the pin, so each clock pin gets one root buffer of the
# specification's cell. A new root sits at the centre of the cells it
# drives, and the legalization below places it.
set block [ord::get_db_block]
dict for {clock root} $cts_roots {
  set master [[ord::get_db] findMaster $root]
  set net    [$block findNet $clock]
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} {
    error "clock_tree: $clock drives no cell"
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match clkbuf_* [$first getName]]} {
    set built [[$first getMaster] getName]
    if {$built ne $root} {
      $first swapMaster $master
      puts "clock_tree: root of $clock set from $built to $root"
    }
    continue
  }
  set inst [odb::dbInst_create $block $master clkbuf_root_$clock]
  set tree [odb::dbNet_create $block clknet_root_$clock]
  $tree setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $tree
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $tree
  $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $inst setPlacementStatus PLACED
  puts "clock_tree: root $root of $clock inserted ahead of [llength $loads] cells"
}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master ni $cts_buffers} { error "clock_tree: [$inst getName] is $master, outside the tree's cells" }
}

# ---------------------------------------------------------------------------
# SRAM clock pins ahead of their capture registers
# ---------------------------------------------------------------------------

# The balanced tree may clock a macro a little after the register that
# captures its read data. Each macro's clock pins move from their leaf
# buffer to the output of the wrapper's clock gate, so that the macro is
# clocked first, and a leaf buffer left without loads goes.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set macros [lsearch -all -inline -exact -index 1 \
  [lmap inst [$block getInsts] { list $inst [[$inst getMaster] getName] }] $sram_cell]
foreach item $macros {
  set inst      [lindex $item 0]
  set clock_pin [$inst findITerm A_CLK]
  set net       [$clock_pin getNet]
  set gate_net  $net
  while {1} {
    set driver ""
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "clock_tree: no driver above [$inst getName]" }
    if {[[$driver getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_slgcp_1]} break
    set gate_net [[[$driver getInst] findITerm A] getNet]
  }
  if {$gate_net eq $net} continue

  # The gate's branch puts its capture registers some buffer levels below
  # the gate, so a macro on the gate's output led the registers' mean by
  # more than the macro offset allows. Its pins hang on the branch's first
  # buffer when the gate drives one alone, which keeps the macro ahead of
  # its capture registers.
  set first {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend first [$iterm getInst]
    }
  }
  set macro_net $gate_net
  if {[llength $first] == 1} { set macro_net [[[lindex $first 0] findITerm X] getNet] }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    $iterm disconnect
    $iterm connect $macro_net
    set loads 0
    foreach other [$old getITerms] {
      if {[$other isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach other [$old getITerms] {
        if {[$other isOutputSignal]} {
          set leaf [$other getInst]
          [$leaf findITerm A] disconnect
          odb::dbInst_destroy $leaf
        }
      }
      odb::dbNet_destroy $old
    }
  }
  puts "clock_tree: [$inst getName] clocked from [$macro_net getName]"

  # The gate now drives the macro's pins as well as its branch, and global
  # placement put some gates up to 420 um from their macro. The gate, a
  # cell of the weakest drive, and the first buffers of its branch move
  # under the macro's clock pin, so that the long wire lies ahead of the
  # gate, on the leaf buffer that clocks it.
  set gate [$driver getInst]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set x [expr {$pin_x - [[$gate getMaster] getWidth] / 2}]
  set y [expr {[[$inst getBBox] yMin] - round(($macro_halo + $capture_rows * $row_height) * $dbu)}]
  $gate setLocation $x $y

  # The leaf buffer that clocks the gate now drives that long wire, and the
  # builder may have chosen its weakest buffer for a single load there, so
  # a leaf weaker than sg13g2_buf_8 is sized up to it
  set gate_clock [[$gate findITerm CLK] getNet]
  foreach iterm [$gate_clock getITerms] {
    if {![$iterm isOutputSignal]} continue
    set leaf [$iterm getInst]
    if {[string match clkbuf_* [$leaf getName]]
        && [[$leaf getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      puts "clock_tree: [$leaf getName] sized from [[$leaf getMaster] getName] to sg13g2_buf_8 for [$gate getName]"
      $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    }
  }
  foreach iterm [$gate_net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match clkbuf_* [$load getName]]} { $load setLocation $x $y }
  }
}
detailed_placement

# ---------------------------------------------------------------------------
# Late branches below clock gates
# ---------------------------------------------------------------------------

# The builder sizes the buffers below a gate by its own delay model, and the
# moves above change the wires of the macros' branches. By the placement
# estimate a few gated branches then end after the rest of the tree, behind
# a buffer weaker than sg13g2_buf_8 that drives further buffers. In a clk
# branch whose latest register is past the 99th percentile of the clk
# register and macro clock pins, such inner buffers are sized up to
# sg13g2_buf_8.
set late_share  0.99
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set buf_8       [[ord::get_db] findMaster sg13g2_buf_8]
estimate_parasitics -placement
set arrivals [lsort -real [lmap pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"] {
  get_property $pin arrival_max_rise
}]]
set late_bound [lindex $arrivals [expr {int([llength $arrivals] * $late_share)}]]
set sized 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} continue
  set clocks [get_property [get_pins [$gate getName]/CLK] clocks]
  if {"clk" ni [lmap clock $clocks { get_full_name $clock }]} continue

  # Walk the branch
  set inner  {}
  set latest 0.0
  set nets   [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets   [lassign $nets net]
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkbuf_* [$load getName]]} {
        lappend nets [[$load findITerm X] getNet]
        if {$driver ne $gate} { lappend inner $driver }
        continue
      }
      set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_register_clock]} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
    }
  }
  if {$latest <= $late_bound} continue

  foreach inst [lsort -unique $inner] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} continue
    $inst swapMaster $buf_8
    puts "clock_tree: [$inst getName] below [$gate getName] sized from $master to sg13g2_buf_8"
    incr sized
  }
}
puts "clock_tree: $sized inner buffers of gated branches past [format %.3f $late_bound] ns sized up"
detailed_placement

# ---------------------------------------------------------------------------
# Spacing rule below the trunk
# ---------------------------------------------------------------------------

# The builder rules only the nets of the upper five levels, and a clk net
# one level below them, a sg13g2_buf_16 to five buffers across 640 by
# 780 um, coupled 0.302 of the supply on the router's parasitics. Every
# tree net that drives tree cells alone takes a rule of double spacing too.
set tree_spacing *2
create_ndr -name tree_spacing -spacing $tree_spacing
set spaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set inner 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![string match clkbuf_* [$load getName]] && [$load getMaster] ne $gate_master} { set inner 0 }
  }
  if {!$inner} continue
  assign_ndr -ndr tree_spacing -net [$net getName]
  incr spaced
}
puts "clock_tree: $spaced tree nets below the trunk on the rule tree_spacing"

# ---------------------------------------------------------------------------
# Port budgets against the built tree
# ---------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# the constraints find once the tree is built
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing tree_built

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin

# The strips beside the receive pins open for the hold cells of their paths
foreach strip [port_hold_strips] {
  set area [lmap value $strip {expr {round($value * [$block getDefUnits])}}]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set apart 0
    foreach value $area edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      set apart [expr {max($apart, abs($value - $edge))}]
    }
    if {$apart <= 1} {
      odb::dbBlockage_destroy $blockage
      incr found
    }
  }
  if {$found != 1} { error "clock_tree: $found blockages at the hold strip $strip" }
}
repair_timing -hold -hold_margin $hold_margin

# The repair places a path's hold cells far along the strip from their
# pin, so each one beyond the strip's reach moves to its pin's row at the
# strip, where the legalizer finds room
set dbu   [$block getDefUnits]
set reach [expr {round(($port_row_depth + $port_hold_width) * $dbu)}]
set x1    [expr {round([lindex [port_hold_strips] 0 0] * $dbu)}]
set moved 0
foreach port [get_ports $port_hold_pins] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box   [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net   [$bterm getNet]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} break
    set inst   [lindex $loads 0]
    set master [$inst getMaster]
    if {[$master isSequential]} break
    lassign [$inst getLocation] x y
    set width  [$master getWidth]
    set height [$master getHeight]
    if {[$inst getPlacementStatus] eq "PLACED" &&
        abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y) > $reach} {
      $inst setLocation $x1 [expr {$pin_y - $height / 2}]
      incr moved
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} break
    set net [$output getNet]
  }
}
puts "clock_tree: $moved hold cells of receive paths moved to their pins' rows"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing clock_tree
report_macro_reads clock_tree
report_clock_latency > $build/reports/clock_tree_latency.txt
report_clock_skew >> $build/reports/clock_tree_latency.txt
report_macro_clocks clock_tree

save_stage clock_tree
