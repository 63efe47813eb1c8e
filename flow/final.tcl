# Final database, netlist and DEF
source flow/load.tcl
source flow/timing_checks.tcl
source flow/eco_libs.tcl
load_checkpoint eco

check_placement -verbose
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
report_design_area
report_vt_mix final
