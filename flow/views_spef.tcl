# Extracted parasitics of the final database
source flow/settings.tcl
source flow/eco_libs.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set_thread_count $::env(VIEW_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $build_dir/6_final.odb

# ASAP7 ships one extraction rules file, so the block has one SPEF for every timing corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/$design.spef.partial
file rename -force $views_dir/$design.spef.partial $views_dir/$design.spef
