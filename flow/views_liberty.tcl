# Timing model of the block at one corner, functional mode
source flow/settings.tcl
source flow/eco_libs.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set corner $::env(CORNER)
set_thread_count $::env(VIEW_THREADS)

# Only this corner's libraries. With several corners loaded, the model would take its arcs from the
# worst corner, and the fast view would carry the slow clock-to-output. The SRAMs have one typical
# view, which is read at every corner.
set corner_libs [dict get [dict create ss $slow_libs tt $typical_libs ff $fast_libs] $corner]
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_db $build_dir/6_final.odb

# Parasitics and constraints
read_spef $views_dir/$design.spef
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

set model $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model.partial
file rename -force $model.partial $model
puts "liberty $corner: [file size $model] bytes"
