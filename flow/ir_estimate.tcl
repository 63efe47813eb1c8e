# Static IR estimate on the placed database, typical corner
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $threads
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $typical_libs $macro_libs] { read_liberty $lib }
read_db $build_dir/dpl.odb
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

read_sdc constraints/func.sdc
estimate_parasitics -placement
set_power_activity -input -activity 0.2

# Macros at their Liberty power with every port clocked (2.7 mW a port at 1 GHz) plus the
# specification's budget on top: 2.0 mW for a 1R1W macro, 1.5 mW for a single-port one
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 7.4e-3
  } elseif {[string match fakeram* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 4.2e-3
  }
}

report_power > $report_dir/power_estimate.rpt
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -voltage_file $report_dir/ir_$net.csv
}
