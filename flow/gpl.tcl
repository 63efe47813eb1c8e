# Global placement
source flow/load.tcl
load_checkpoint scan
source $platform/setRC.tcl
read_sdc constraints/func.sdc
source flow/timing_checks.tcl
check_constraints
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]

# Wirelength-driven only. Timing-driven placement runs the resizer at each reweight and took
# 11 minutes instead of 1 at 75,000 cells; setup repair before legalization wins most of it back.
global_placement -density 0.62 -pad_left 1 -pad_right 1

# Buffers at the ports; the test inputs sit under case analysis, which buffer_ports skips
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode scan_en} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] \
    -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input
}
estimate_parasitics -placement
repair_design

estimate_parasitics -placement
report_timing_summary placed_gpl
write_db $build_dir/gpl.odb
