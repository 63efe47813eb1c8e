# Detailed routing and filler cells
source flow/load.tcl

# The flow's thread count is set in settings.tcl; a shared machine can lower it here
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
load_checkpoint grt
if {![grt::have_routes]} { fail "grt.odb holds no global routes" }

# Fillers and decaps
# Placed ahead of routing, so that the router sees their M1 shapes and leaves no spacing fault to them.
# Each Vt flavor needs fillers of its own implant
set filler_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route
set start [clock seconds]
set layer_range [join $signal_layers -]
set_routing_layers -signal $layer_range -clock M4-[lindex $signal_layers 1]
detailed_route -output_drc $report_dir/drc_drt.rpt \
  -droute_end_iter 64 -verbose 1
set route_time [expr {[clock seconds] - $start}]

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing; it runs so that a kit with
# rules would show them here.
check_antennas -report_file $report_dir/antenna_drt.rpt

set markers [drt::detailed_route_num_drvs]
puts "drt: $markers router violations, $route_time s to route"
write_db $build_dir/drt.odb
