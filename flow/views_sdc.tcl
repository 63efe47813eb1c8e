# Interface constraints of one mode, as the tool reads them on the final database
source flow/load.tcl
source flow/eco_libs.tcl
set_thread_count $::env(VIEW_THREADS)
load_checkpoint 6_final
set views_dir $build_dir/views
set mode $::env(MODE)

# The port budgets refer to the register nearest the mean clock arrival, so they are resolved
# against the extracted block, and the written file no longer needs the helper procedures. Those
# budgets keep their reference pin inside the block, so the file applies to the block netlist and
# not to the timing models.
read_spef $views_dir/$design.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set sdc $views_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc.partial
file rename -force $sdc.partial $sdc
puts "sdc $mode: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
