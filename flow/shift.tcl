# Hold repair in scan shift mode
source flow/load.tcl

# The flow's thread count is set in settings.tcl; a shared machine can lower it here
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# Slow and fast corners
# Sign-off times hold at every corner, and the shift paths between differently gated branches miss
# at the slow one first, where the branches' delays differ most.
define_corners slow fast
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $build_dir/cts.odb

# Shift constraints against the built tree
# The other stages time the functional mode only. Here the scan paths (Q to SI) and the reset pins,
# which have an input delay in shift, get their hold repair before routing.
# The wires are estimated before the constraints are read, since the port budgets' reference
# register is chosen from the clock arrivals, as in sign-off.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/shift.sdc
estimate_parasitics -placement
puts [format "shift: before repair, hold WNS %.1f ps, TNS %.1f ps at slow, %.1f ps, TNS %.1f ps at fast" \
  [sta::worst_slack -scene slow -min] [sta::total_negative_slack -scene slow -min] \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
report_checks -path_delay min -scenes slow -group_path_count 3 -sort_by_slack -digits 1 > $report_dir/timing_shift_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -digits 1 >> $report_dir/timing_shift_before.rpt

# Repair
# The margin is the functional repair's. A 20 ps margin took 3,698 buffers on the base revision,
# although sign-off had found no shift hold miss on its scan paths before this stage existed.
set start [clock seconds]
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
set repair_time [expr {[clock seconds] - $start}]
write_db $build_dir/shift.odb

# Reports
estimate_parasitics -placement
report_checks -path_delay min -scenes slow -group_path_count 3 -sort_by_slack -digits 1 > $report_dir/timing_shift.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -digits 1 >> $report_dir/timing_shift.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -digits 1 >> $report_dir/timing_shift.rpt
puts [format "shift: hold WNS %.1f ps, TNS %.1f ps at slow, %.1f ps, TNS %.1f ps at fast, setup WNS %.1f ps at slow" \
  [sta::worst_slack -scene slow -min] [sta::total_negative_slack -scene slow -min] \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min] \
  [sta::worst_slack -scene slow -max]]
report_design_area
puts "shift: $repair_time s to repair"
