# Netlists of the final database, for timing and for LVS
source flow/load.tcl
source flow/eco_libs.tcl
set_thread_count $::env(VIEW_THREADS)
load_checkpoint 6_final
set views_dir $build_dir/views

# Physical-only cells
# Fillers, decaps and tap cells have no Liberty view, so the timing netlist leaves them out. The
# netlist with supply pins keeps them, since they connect to the grid.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { lappend physical $master }
}
if {![llength $physical]} { fail "no filler, decap or tap cells in 6_final.odb" }

write_verilog -remove_cells $physical $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
puts "netlist: [llength $physical] physical-only masters left out of $design.v"
