# Libraries and the previous checkpoint
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $threads

proc load_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_libs
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
}

proc load_checkpoint {stage} {
  global build_dir
  load_libraries
  read_db $build_dir/$stage.odb
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
