# Timing checks and reports

# Unconstrained endpoints, unclocked registers and loops stop the flow
proc check_constraints {} {
  global report_dir
  set report $report_dir/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    fail "check_setup found problems, see $report"
  }
}

# WNS, TNS and the worst paths at the slow corner
proc report_timing_summary {stage} {
  global report_dir
  set file $report_dir/timing_$stage.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $file
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $file
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# RTL units that each of the worst setup paths runs through, from the flattened instance names
proc report_path_units {stage} {
  global report_dir
  set handle [open $report_dir/worst_paths_$stage.txt w]
  puts $handle [format "%-9s %-50s %-50s %s" slack_ps startpoint endpoint units]
  foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
    set units {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[regexp {^_[0-9]+_/|^place[0-9]+/|^rebuffer[0-9]+/|^split[0-9]+/} $name]} continue
      if {![regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} { set unit top }
      if {[lindex $units end] ne $unit} { lappend units $unit }
    }
    puts $handle [format "%-9.1f %-50s %-50s %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [join $units " > "]]
  }
  close $handle
}

# Share of SLVT cells, which the specification limits to 35%
proc report_vt_mix {stage} {
  global report_dir
  set counts [dict create L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavor]} { dict incr counts $flavor }
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL]}]
  set share [expr {100.0 * [dict get $counts SL] / max(1, $total)}]
  set line [format "%s: %d cells, %d LVT, %d SLVT (%.1f%%)" $stage $total [dict get $counts L] [dict get $counts SL] $share]
  set handle [open $report_dir/vt_mix_$stage.txt w]
  puts $handle $line
  close $handle
  puts $line
  if {$share > 35.0} { fail "SLVT share $share% is over 35%" }
}
