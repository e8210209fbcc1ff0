# ===========================================================================
# clock_tree.tcl
# Clock trees, port budgets and repair at both corners
# ===========================================================================

source flow/setup.tcl
load_design $build/detail_place.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Decap away from the port edges
# ---------------------------------------------------------------------------

# Decap takes its share of the row area left free by placement before the
# trees and repair add cells, which would leave it less than half. The
# strips along the west and east edges stay free until hold repair has put
# the port paths' buffers there, and get their decap at global route. Decap
# cells have no capacitance in Liberty, so each is given its area and the
# target is the share of the free row area.
proc free_row_area {} {
  set rows 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  set cells 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {($rows - $cells) / $::dbu / $::dbu}]
}

set free_area [free_row_area]
set report [open $build/reports/decap_free.txt w]
puts $report [format "%.0f" $free_area]
close $report

set decap_cells {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [[ord::get_db] findMaster $name]
  lappend decap_cells $name [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

set core  [$block getCoreArea]
set depth [expr {round($edge_depth * $dbu)}]
set edges [list [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] [$core yMax]] \
                [odb::dbBlockage_create $block [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]]]

# The pre-scan cells keep their padding here, which repair needs until
# global route, and the gaps that it leaves get decap there
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$decap_share * $free_area}] -cells $decap_cells -net VDD
global_connect
foreach blockage $edges { odb::dbBlockage_destroy $blockage }

# ---------------------------------------------------------------------------
# Trees of clk, pclk and tck
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so the leaf clusters hold
# at most 8 sinks. The skew bound keeps the tree from spending skew on the
# data paths, which the port registers' window at sign-off would not allow.
# Naming the cells gives a slightly different tree from the tool's own pick,
# which also weighed inverters before it kept to buffers.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr $cts_ndr \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# ---------------------------------------------------------------------------
# SRAM clock pins ahead of their capture registers
# ---------------------------------------------------------------------------

# The balanced tree may clock a macro a little after the register that
# captures its read data. Each macro's clock pins move from their leaf
# buffer to the output of the wrapper's clock gate, so that the macro is
# clocked first, and a leaf buffer left without loads goes.
set block  [ord::get_db_block]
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
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    $iterm disconnect
    $iterm connect $gate_net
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
  puts "clock_tree: [$inst getName] clocked from [$gate_net getName]"
}
detailed_placement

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

repair_outside_port_strips {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing clock_tree
report_macro_reads clock_tree
report_clock_latency > $build/reports/clock_tree_latency.txt
report_clock_skew >> $build/reports/clock_tree_latency.txt
report_macro_clocks clock_tree

save_stage clock_tree
