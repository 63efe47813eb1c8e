# Global routing
source flow/load.tcl

# The flow's thread count is set in settings.tcl; a shared machine can lower it here
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# Slow, typical and fast corners
# Sign-off judges slew and capacitance at all three, so the repairs below see all three.
define_corners slow typical fast
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
# The macros' one view is read again for the other corners, which STA-1140 reports as a warning.
foreach lib [concat $typical_libs $macro_libs] { read_liberty -corner typical $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $build_dir/capture.odb
source $platform/setRC.tcl
source flow/timing_checks.tcl

# Route
# M8 and M9 carry only the power grid.
set start [clock seconds]
set layer_range [join $signal_layers -]
# Clock nets stay on M4 and above, near the M5 wire model that the tree was built and timed with.
set_routing_layers -signal $layer_range -clock M4-[lindex $signal_layers 1]
set_global_routing_layer_adjustment $layer_range 0.25
global_route -congestion_iterations 30 -congestion_report_file $report_dir/congestion_grt.rpt -verbose
set route_time [expr {[clock seconds] - $start}]
estimate_parasitics -global_routing

# Constraints against the routed estimate
# The reference register of each port budget is chosen from the clock arrivals, so the constraints
# are read once the wires are estimated, as sign-off reads its parasitics before the constraints.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts [format "grt: before repair, setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps, TNS %.1f ps at fast" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]

# Repair against the routed estimate
# Each repair moves or adds cells; the placer legalizes them and only their nets are routed again.
set start [clock seconds]
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
# Margins leave room for the extracted wires, which sign-off times with. A 15% slew margin at SS
# alone left 21 pins over 300 ps after extraction (R14) and 2 over 320 ps at FF in a rebuild (R21),
# so the slew margin is 25% and the capacitance margin 20%, at every corner. The estimate reads
# long wires from small gates lowest: 91 to 98 um nets from NAND2x1 and NOR2x1 gates into the
# window registers, under 240 ps here, came to 268 to 355 ps extracted (R23). So wires are cut at
# 60 um, as in the clock tree stage, whatever their estimated slew.
set max_wire 60
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length $max_wire
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 50
repair_timing -hold -hold_margin 10

# Hold on input port paths
# A port path's hold counts from the reference register of its input delay, which sign-off picks
# at each corner alone and the flow for all corners together, a few ps apart. Those paths get a
# larger margin here: one buffer in front of each endpoint pin below it, where setup has room.
set port_hold_margin 20
set port_setup_room 100
set port_buffer BUFx2_ASAP7_75t_L
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk pclk}} continue; set port }]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set port_buffers 0
set port_skipped {}
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -from $data_inputs -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $port_hold_margin -sort_by_slack] {
    set name [get_full_name [[$path_end path] pin]]
    if {$name ni $pins} { lappend pins $name }
  }
  set added 0
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < $port_setup_room} {
      if {$name ni $port_skipped} { lappend port_skipped $name }
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $port_buffer -load_pins $pin -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name port_hold_$port_buffers -net_name port_hold_net_$port_buffers
    incr port_buffers
    incr added
  }
  if {$added == 0} break
}
puts "grt: $port_buffers port hold buffers, [llength $port_skipped] port endpoints left for want of setup room"
foreach name $port_skipped { puts "grt: port endpoint $name left, setup slack [format %.1f [get_property [get_pins $name] slack_max]] ps" }
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_timing.rpt

# Electrical repair on the final routes
# The incremental routes after timing repair can detour a net: in one build a 170 um net from an
# OA21x2 read 344 ps of slew at SS afterwards, with no violation before. So the electrical repair
# runs again on the final estimate, with the same margins, until no pin is over 80% of the 320 ps
# slew limit and none over its capacitance limit at any corner, three rounds at most.
proc worst_slew {scene} {
  set file $::report_dir/slew_grt_$scene.rpt
  report_check_types -max_slew -scenes $scene -digits 1 -no_line_splits > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} { return [list $pin $slew] }
  }
  fail "no max slew line in $file"
}
proc electrical_misses {} {
  estimate_parasitics -global_routing
  set misses {}
  foreach scene {slow typical fast} {
    lassign [worst_slew $scene] pin slew
    if {$slew > 0.8 * 320} { lappend misses "$pin [format %.1f $slew] ps at $scene" }
    set file $::report_dir/cap_grt_$scene.rpt
    report_check_types -max_capacitance -violators -scenes $scene -no_line_splits > $file
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} { lappend misses "$pin capacitance at $scene" }
    }
    close $handle
  }
  return $misses
}
for {set round 1} {$round <= 3} {incr round} {
  set misses [electrical_misses]
  puts "grt: electrical round $round, [llength $misses] misses[expr {[llength $misses] ? ": [join [lrange $misses 0 4] {, }]" : ""}]"
  if {![llength $misses]} break
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 20 -max_wire_length $max_wire
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_electrical.rpt
}
check_placement -verbose
set repair_time [expr {[clock seconds] - $start}]
write_guides $build_dir/grt.guide
write_db $build_dir/grt.odb

# Timing on the routed estimate
estimate_parasitics -global_routing
report_timing_summary grt
puts [format "grt: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps, TNS %.1f ps at fast" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  >> $report_dir/timing_grt.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 >> $report_dir/timing_grt.rpt
report_path_units grt
report_vt_mix grt

# Worst slew and port-path hold at each corner
foreach scene {slow typical fast} {
  lassign [worst_slew $scene] pin slew
  set port_end [lindex [find_timing_paths -path_delay min -from $data_inputs -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  puts [format "grt: %s corner, worst slew %.1f ps at %s, port-path hold WNS %.1f ps at %s" $scene $slew $pin \
    [get_property $port_end slack] [get_full_name [[$port_end path] pin]]]
}
puts "grt: $route_time s to route, $repair_time s to repair"

# Congestion hot spots
# Usage over capacity of the signal layers, summed over 10 um tiles; the 20 fullest are listed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set tile [expr {10 * [$block getDbUnitsPerMicron]}]
set bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set usage [dict create]
set capacity [dict create]
for {set level $bottom} {$level <= $top} {incr level} {
  set layer [$tech findRoutingLayer $level]
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set tile_x [expr {[lindex $xs $i] / $tile}]
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set key [list $tile_x [expr {[lindex $ys $j] / $tile}]]
      dict incr usage $key [expr {int([$grid getUsage $layer $i $j])}]
      dict incr capacity $key [expr {int([$grid getCapacity $layer $i $j])}]
    }
  }
}
set tiles {}
dict for {key used} $usage {
  set available [dict get $capacity $key]
  if {$available > 0} { lappend tiles [list {*}$key [expr {100.0 * $used / $available}]] }
}
set handle [open $report_dir/hot_spots_grt.txt w]
puts $handle [format "%8s %8s %8s" x_um y_um usage_pct]
foreach hot_tile [lrange [lsort -real -decreasing -index 2 $tiles] 0 19] {
  lassign $hot_tile tile_x tile_y share
  puts $handle [format "%8d %8d %8.1f" [expr {$tile_x * 10}] [expr {$tile_y * 10}] $share]
}
close $handle
