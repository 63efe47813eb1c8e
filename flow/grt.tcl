# Global routing
source flow/load.tcl

# The flow's thread count is set in settings.tcl; a shared machine can lower it here
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# Slow and fast corners
define_corners slow fast
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
# The macros' one view is read again for the fast corner, which STA-1140 reports as a warning.
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $build_dir/shift.odb

# Constraints against the built tree
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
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
puts [format "grt: before repair, setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps, TNS %.1f ps at fast" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]

# Repair against the routed estimate
# Each repair moves or adds cells; the placer legalizes them and only their nets are routed again.
set start [clock seconds]
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
# Margins leave room for the extracted wires, which sign-off times with
repair_design -slew_margin 15 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 50
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $report_dir/congestion_grt_timing.rpt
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
