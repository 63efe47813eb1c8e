# Clock tree synthesis and post-tree timing repair
source flow/load.tcl

# The flow's thread count is set in settings.tcl; a shared machine can lower it here
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set start [clock seconds]

# Slow and fast corners; the macros have only their typical view in both
define_corners slow fast
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
# The macros' one view is read again for the fast corner, which STA-1140 reports as a warning.
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $build_dir/dpl.odb

# Constraints and wire models
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc constraints/func.sdc
source flow/timing_checks.tcl
check_constraints
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]

# SRAM clock gates off the tree
# The tree builder treats the gates in front of the SRAM clock pins as sinks of a separate tree and
# pads them with delay buffers, which clocked the macros 260 to 470 ps after their registers. The
# macro pins and their gates' clock inputs are detached here and put back on the register tree below.
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { set gate [$driver getInst] }
    }
    lappend macro_gates [list $iterm $net $gate]
    $iterm disconnect
    [$gate findITerm CLK] disconnect
  }
}
puts "macro clock pins: [llength $macro_gates] detached with their gates"

# ICGx1 drives a macro's 25 fF clock pin at 140 ps slew, far over the clock slew limit
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $macro_gates { [lindex $entry 2] swapMaster $gate_master }

# Tree
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# SRAM clock gates on the register tree
# Each gate takes the net that feeds the nearest leaf buffer of the ungated clk tree, one level
# above the registers, so the gate's own delay lands the macro clock close to the register clock.
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_clk_regs$} [$inst getName]]} { lappend leaves $inst }
}
foreach entry $macro_gates {
  lassign $entry iterm net gate
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best} { set best $distance; set nearest $leaf }
  }
  set clock_input [$gate findITerm CLK]
  if {![$clock_input isConnected]} { $clock_input connect [[$nearest findITerm A] getNet] }
  $iterm connect $net
}
set cts_time [expr {[clock seconds] - $start}]

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/clock_skew_tree.rpt
report_timing_summary tree

# Electrical repair
# scan_en reaches 11,246 scan flops and clock gates from one input buffer. repair_design skips a net
# held by case analysis, so scan_en is released for the repair and held at 0 again afterwards.
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set design_time [expr {[clock seconds] - $start}]

# Timing repair, setup first
set start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 30
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
set repair_time [expr {[clock seconds] - $start}]
write_db $build_dir/cts.odb

# Clock reports
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $report_dir/clock_latency_cts.rpt
report_clock_skew -setup -digits 1 > $report_dir/clock_skew_setup_cts.rpt
report_clock_skew -hold -digits 1 > $report_dir/clock_skew_hold_cts.rpt
report_cts -out_file $report_dir/cts.rpt

# SRAM clock arrivals, from the capture side of paths into each macro
set handle [open $report_dir/macro_clock_arrival_cts.txt w]
puts $handle [format "%-6s %-40s %9s %9s" corner pin min_ps max_ps]
foreach corner {slow fast} {
  set arrivals [dict create]
  foreach entry $macro_gates {
    set inst [[lindex $entry 0] getInst]
    set paths [find_timing_paths -to [get_pins [$inst getName]/*] -path_delay max -scenes $corner \
      -group_path_count 1000 -endpoint_path_count 1]
    foreach path_end $paths {
      set clock_pin [get_full_name [[$path_end target_clk_path] pin]]
      set delay [sta::time_sta_ui [$path_end target_clk_delay]]
      dict lappend arrivals $clock_pin $delay
    }
  }
  dict for {pin delays} $arrivals {
    puts $handle [format "%-6s %-40s %9.1f %9.1f" $corner $pin \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }
}
close $handle

# Timing per corner
report_timing_summary cts
set file $report_dir/timing_cts.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format end >> $file
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $file
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 >> $file
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps, TNS %.1f ps at fast" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
report_path_units cts
report_vt_mix cts
report_design_area
puts "cts: tree $cts_time s, electrical repair $design_time s, timing repair $repair_time s"
