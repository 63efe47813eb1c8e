# Parasitic extraction of one checkpoint into a SPEF beside it
source flow/load.tcl
set stage $::env(EXTRACT_STAGE)
load_checkpoint $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
