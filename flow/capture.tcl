# Hold repair in scan capture mode
source flow/load.tcl

# The flow's thread count is set in settings.tcl; a shared machine can lower it here
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# Slow and fast corners
define_corners slow fast
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $build_dir/shift.odb

# Capture constraints against the built tree
# In capture, test_mode is 1 and scan_en 0: the functional paths run at the tester clock, and the
# reset pins reach the registers' synchronous reset logic through the bypass, with an input delay.
# Neither the functional nor the shift mode times those reset paths, so they get their hold repair
# here, before routing; the later stages keep them by the check of the ECO stage.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/capture.sdc
estimate_parasitics -placement
puts [format "capture: before repair, hold WNS %.1f ps, TNS %.1f ps at slow, %.1f ps, TNS %.1f ps at fast, setup WNS %.1f ps at slow" \
  [sta::worst_slack -scene slow -min] [sta::total_negative_slack -scene slow -min] \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min] \
  [sta::worst_slack -scene slow -max]]
report_checks -path_delay min -scenes slow -group_path_count 3 -sort_by_slack -digits 1 > $report_dir/timing_capture_before.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -digits 1 >> $report_dir/timing_capture_before.rpt
report_checks -path_delay min -scenes fast -from [get_ports {rst_n presetn}] -group_path_count 3 -sort_by_slack -digits 1 \
  >> $report_dir/timing_capture_before.rpt

# Repair, with the margin of the functional and shift repairs
set start [clock seconds]
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
set repair_time [expr {[clock seconds] - $start}]
write_db $build_dir/capture.odb

# Reports
estimate_parasitics -placement
report_checks -path_delay min -scenes slow -group_path_count 3 -sort_by_slack -digits 1 > $report_dir/timing_capture.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -digits 1 >> $report_dir/timing_capture.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -digits 1 >> $report_dir/timing_capture.rpt
puts [format "capture: hold WNS %.1f ps, TNS %.1f ps at slow, %.1f ps, TNS %.1f ps at fast, setup WNS %.1f ps at slow" \
  [sta::worst_slack -scene slow -min] [sta::total_negative_slack -scene slow -min] \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min] \
  [sta::worst_slack -scene slow -max]]
report_design_area
puts "capture: $repair_time s to repair"
