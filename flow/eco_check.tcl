# Timing of the ECO's database in one more mode
source flow/load.tcl
source flow/eco_libs.tcl
set mode $::env(CHECK_MODE)

# Slow, typical and fast corners
define_corners slow typical fast
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $typical_libs $macro_libs] { read_liberty -corner typical $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $build_dir/eco.odb

# Parasitics of the routed database, which the swaps left as they were, read before the
# constraints, whose port budgets choose their reference register from the clock arrivals
suppress_message STA 1652
foreach scene {slow typical fast} { read_spef -corner $scene $build_dir/route_check.spef }
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set file $report_dir/timing_eco_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -digits 1 > $file
report_checks -path_delay min -scenes {slow typical fast} -group_path_count 5 -sort_by_slack -digits 1 >> $file
report_check_types -max_slew -max_capacitance -violators >> $file
puts [format "%s: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %.1f ps at slow, %.1f ps at typical" $mode \
  [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -min] \
  [sta::worst_slack -scene typical -min]]
