# ===========================================================================
# reports.tcl
# Timing summaries by path group, corner and unit
# ===========================================================================

# Writes reports/NAME_timing.txt: for each corner and check, one line a path
# group (worst slack, total negative slack, endpoints), then the worst setup
# endpoint of each unit on clk
proc report_stage_timing {name} {
  file mkdir $::build/reports
  set summary [open $::build/reports/${name}_timing.txt w]
  puts $summary [format "%-6s %-5s %-14s %9s %11s %9s" corner check group wns_ns tns_ns endpoints]
  set units {}
  foreach corner [dict keys $::corners] {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -group_path_count 1000000 \
          -endpoint_path_count 1 -format end -digits 3
      }
      set groups  {}
      set current ""
      foreach line [split $text "\n"] {
        if {[regexp {^\S+/(setup|hold) group (.+)$} $line -> kind group]} {
          set current $group
          dict set groups $current [list "" 0.0 0]
          continue
        }
        if {$current eq ""} continue
        if {![regexp {^\s*(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> endpoint slack]} continue
        lassign [dict get $groups $current] worst total count
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
        dict set groups $current [list $worst $total [incr count]]

        if {$current ne "clk" || $check ne "setup" || $corner ne [lindex [dict keys $::corners] 0]} continue
        if {![regexp {^(u_lane\[[0-9]+\]\.u_[a-z_]+(\.u_[a-z_]+)?|u_[a-z_]+)} $endpoint -> unit]} { set unit top }
        if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
          dict set units $unit [list $slack $endpoint]
        }
      }
      dict for {group figures} $groups {
        lassign $figures worst total count
        puts $summary [format "%-6s %-5s %-14s %9.3f %11.3f %9d" $corner $check $group $worst $total $count]
      }
    }
  }
  puts $summary ""
  puts $summary [format "%-30s %9s  %s" unit wns_ns endpoint]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] slack endpoint
    puts $summary [format "%-30s %9.3f  %s" $unit $slack $endpoint]
  }
  close $summary
  puts [exec cat $::build/reports/${name}_timing.txt]

  report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} \
    > $::build/reports/${name}_paths.txt
  report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} \
    >> $::build/reports/${name}_paths.txt
  report_design_area
}

# Late clock arrival at a pin at the first corner, from the timer's report
proc clock_arrival {pin} {
  set corner [lindex [dict keys $::corners] 0]
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
  return ""
}

# Writes reports/NAME_macro_clocks.txt: each SRAM's clock pin against the
# earliest clock pin of its read-capture register, which must not come first
proc report_macro_clocks {name} {
  file mkdir $::build/reports
  set out [open $::build/reports/${name}_macro_clocks.txt w]
  puts $out [format "%-44s %9s %9s %9s" macro macro_ns capture_ns margin_ns]
  set late 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_cell} continue
    set macro_name [$inst getName]
    set wrapper    [string range $macro_name 0 [string last . $macro_name]]
    set macro_at   [clock_arrival [get_pins $macro_name/A_CLK]]
    set capture    ""
    foreach pin [get_pins -quiet "${wrapper}rdata*/CLK"] {
      set at [clock_arrival $pin]
      if {$at ne "" && ($capture eq "" || $at < $capture)} { set capture $at }
    }
    if {$macro_at eq "" || $capture eq ""} {
      puts $out [format "%-44s no clock arrival found" $macro_name]
      incr late
      continue
    }
    set margin [expr {$capture - $macro_at}]
    if {$margin < 0} { incr late }
    puts $out [format "%-44s %9.3f %9.3f %9.3f" $macro_name $macro_at $capture $margin]
  }
  puts $out "macros clocked after their capture registers: $late"
  close $out
  puts [exec cat $::build/reports/${name}_macro_clocks.txt]
}

# Writes reports/NAME_macro_reads.txt: each SRAM's worst read path at the
# first corner, from its clock pin to a capture register
proc report_macro_reads {name} {
  file mkdir $::build/reports
  set corner [lindex [dict keys $::corners] 0]
  set out [open $::build/reports/${name}_macro_reads.txt w]
  puts $out [format "%-44s %9s  %s" macro slack_ns endpoint]
  set worst ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_cell} continue
    set macro_name [$inst getName]
    set paths [find_timing_paths -from [get_pins $macro_name/A_CLK] -path_delay max -corner $corner]
    if {![llength $paths]} {
      puts $out [format "%-44s no read path found" $macro_name]
      set worst -inf
      continue
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    puts $out [format "%-44s %9.3f  %s" $macro_name $slack [get_full_name [get_property $path endpoint]]]
  }
  puts $out [format "worst read path slack: %.3f" $worst]
  close $out
  puts [exec cat $::build/reports/${name}_macro_reads.txt]
}
