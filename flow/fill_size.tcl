# ===========================================================================
# fill_size.tcl
# Choice of the cells to size up on the parasitics with fill
# ===========================================================================

# The metal fill adds capacitance to every wire beside it, and the stages
# before the fill time the design without it. This session reads the
# parasitics of the filled copy (fill tied to ground, the upper bound of
# floating fill) at both corners and sizes up cells on the paths that then
# miss the flow's setup margin: no cell is added or removed, no logic
# rebuilt and no cell sized down. It writes the list of cells and their new
# sizes for the next stage, which applies it to the routed design, and
# saves no database, since the router takes a design that a timing repair
# has changed as unrouted.

source flow/setup.tcl
set ::clock_tree_built 1
load_design $build/noise_eco.odb

set block [ord::get_db_block]
set probe $build/fill_probe/handoff

foreach corner [dict keys $corners] {
  set spef $probe/${top}_${corner}_fill.spef
  if {![file exists $spef]} { error "fill_eco: no parasitics with fill at $spef" }
  read_spef -corner $corner $spef
}
report_stage_timing fill_probe

# ---------------------------------------------------------------------------
# Sizing on the parasitics with fill
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] { set master([$inst getName]) [[$inst getMaster] getName] }
set count [llength [$block getInsts]]

# The repair pads hold into the SRAM pins with buffers where a sized cell
# has taken that margin. Such a size is taken back, its cells and those
# before it are kept as they are, and the sizing runs again.
proc sized_before {inst} {
  global master
  set found {}
  set front [list $inst]
  set seen [dict create]
  for {set level 0} {$level < 16 && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set name [$source getName]
          if {[dict exists $seen $name] || [[$source getMaster] isSequential]} continue
          dict set seen $name 1
          if {[info exists master($name)] && [[$source getMaster] getName] ne $master($name)} {
            lappend found $source
          }
          lappend next $source
        }
      }
    }
    set front $next
  }
  return $found
}

set kept {}
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -sequence sizeup -skip_size_down -skip_last_gasp -setup_margin $setup_margin
  set added {}
  foreach inst [$block getInsts] {
    if {![info exists master([$inst getName])]} { lappend added $inst }
  }
  if {![llength $added]} break
  set names {}
  foreach inst $added {
    foreach source [sized_before $inst] {
      $source swapMaster [[ord::get_db] findMaster $master([$source getName])]
      lappend kept [$source getName]
    }
    lappend names [$inst getName]
  }
  remove_buffers $names
  set_dont_touch $kept
  puts "fill_eco: round $round padded hold with [llength $added] cells, sizes kept on [join [lsort -unique $kept] { }]"
}

if {[llength [$block getInsts]] != $count} { error "fill_eco: the sizing added or removed cells" }
set sized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master($name)]} { error "fill_eco: cell $name is new" }
  set now [[$inst getMaster] getName]
  if {$now ne $master($name)} { lappend sized [list $name $master($name) $now] }
}
set report [open $build/reports/fill_eco_sized.txt w]
puts $report "# cells sized up on the parasitics with fill, written by flow/fill_size.tcl"
foreach row $sized { puts $report [join $row "  "] }
close $report
puts "fill_eco: [llength $sized] cells sized up"
report_stage_timing fill_size

