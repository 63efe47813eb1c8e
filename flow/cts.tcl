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
# The reference register of each port budget is chosen from the clock arrivals, so the wires are
# estimated first, as sign-off reads its parasitics before the constraints.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/clock_skew_tree.rpt
report_timing_summary tree

# Electrical repair
# scan_en reaches 11,246 scan flops and clock gates from one input buffer. repair_design skips a net
# held by case analysis, so scan_en is released for the repair and held at 0 again afterwards.
# Wires are cut at max_wire um: the estimates before routing read a 92 um net from a NAND2x1 at
# under 240 ps of slew, and the extracted route at 355 ps (R23), so no gate drives a long wire alone.
set start [clock seconds]
set max_wire 60
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire

# Scan-enable leaves
# repair_design builds the scan_en tree for the slew limit at its wire estimate. In one build a
# BUFx24 drove 66 SE pins over a 13 fF net: the wire's resistance, not the driver, gave 280 ps of
# slew at the far pins at SS and 298 ps at FF, since an SE pin loads 1.20 fF at FF against 1.05 fF
# at SS. So every leaf net of the tree is cut here into compact groups of at most se_group pins,
# each behind its own buffer at the group's centre, and repair_design then rebuilds the nets above.
set se_group 16
set se_buffer BUFx4f_ASAP7_75t_L

# Leaf nets of the tree below a port, each with the pins that it drives outside the tree
proc tree_leaves {port} {
  set todo [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]]
  set leaves {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUFx|INVx)} [get_property $cell ref_name]]} {
        lappend todo [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
    if {[llength $sinks]} { lappend leaves [list $net $sinks] }
  }
  return $leaves
}

proc pin_xy {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Halves a group of pins across its longer side until each part has at most size pins
proc pin_groups {pins size} {
  if {[llength $pins] <= $size} { return [list $pins] }
  set placed [lmap pin $pins { list $pin {*}[pin_xy $pin] }]
  set xs [lmap entry $placed { lindex $entry 1 }]
  set ys [lmap entry $placed { lindex $entry 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap entry [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $placed] { lindex $entry 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pin_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [pin_groups [lrange $sorted $half end] $size]]
}

set microns [[ord::get_db_block] getDbUnitsPerMicron]
set se_buffers 0
set se_largest 0
foreach leaf [tree_leaves scan_en] {
  lassign $leaf net sinks
  set se_largest [expr {max($se_largest, [llength $sinks])}]
  if {[llength $sinks] <= $se_group} continue
  foreach group [pin_groups $sinks $se_group] {
    set xs [lmap pin $group { lindex [pin_xy $pin] 0 }]
    set ys [lmap pin $group { lindex [pin_xy $pin] 1 }]
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($microns)}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($microns)}]
    insert_buffer -buffer_cell $se_buffer -load_pins $group -location [list $x $y] \
      -buffer_name se_leaf_$se_buffers -net_name se_leaf_net_$se_buffers
    incr se_buffers
  }
}
repair_design -max_wire_length $max_wire
set se_after 0
foreach leaf [tree_leaves scan_en] { set se_after [expr {max($se_after, [llength [lindex $leaf 1]])}] }
puts "scan_en: $se_buffers leaf buffers, largest leaf $se_largest pins before, $se_after after"
if {$se_after > $se_group} { fail "a scan_en leaf net still drives $se_after pins" }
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
