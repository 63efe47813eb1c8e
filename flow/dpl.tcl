# Detailed placement
source flow/load.tcl
load_checkpoint stitch
source $platform/setRC.tcl
read_sdc constraints/func.sdc
source flow/timing_checks.tcl
check_constraints
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]

# Setup repair on the worst 30% of the violating endpoints, which reaches nearly the same WNS as
# all of them in half the time. Its SLVT swaps count against the 35% limit.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 30

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_summary placed
report_path_units placed
report_vt_mix placed
report_design_area
write_db $build_dir/dpl.odb
write_def $build_dir/dpl.def
