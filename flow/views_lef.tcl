# Abstract of the final database
source flow/load.tcl
source flow/eco_libs.tcl
set_thread_count $::env(VIEW_THREADS)
load_checkpoint 6_final
set views_dir $build_dir/views

set lef $views_dir/$design.lef
write_abstract_lef $lef.partial

# Supply pins
# The top level feeds the grid only at the M9 supply pins, so an abstract without them is not kept.
set handle [open $lef.partial]
set text [read $handle]
close $handle
foreach {supply use} {VDD POWER VSS GROUND} {
  if {![regexp "\n *PIN $supply\n\[^\n\]*\n *USE $use ;.*?LAYER M9 ;.*?\n *END $supply\n" $text]} {
    fail "$lef.partial has no $use pin $supply on M9"
  }
}
file rename -force $lef.partial $lef
puts "lef: [regexp -all {\n *PIN } $text] pins, [regexp -all {\n *RECT } $text] rectangles, VDD and VSS on M9"
