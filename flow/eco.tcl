# Timing ECO on the routed database
source flow/load.tcl

# The flow's thread count is set in settings.tcl; a shared machine can lower it here
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# Slow and fast corners
define_corners slow fast
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
# The macros' one view is read again for the fast corner, which STA-1140 reports as a warning.
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $build_dir/drt.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source flow/timing_checks.tcl
set_dont_use [get_lib_cells [lmap pattern $dont_use {string cat */ $pattern}]]

# Extracted parasitics, read for each corner
# Extraction drops the router's patches from the database in memory, so it runs in a session of its
# own on the checkpoint, and the edits below start from the unextracted database.
proc extract {stage} {
  global build_dir
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -exit -no_init -threads [expr {[thread_count]}] flow/extract.tcl > $build_dir/logs/extract_$stage.log 2>@1
  if {![file exists $build_dir/$stage.spef]} { fail "no SPEF from $stage.odb" }
  # OpenRCX names a port's inner nodes PORT:N, which the SPEF reader does not find on a bus port
  # (STA-1652); those nets keep the rest of their parasitics, and sign-off extracts afresh.
  suppress_message STA 1652
  read_spef -corner slow $build_dir/$stage.spef
  read_spef -corner fast $build_dir/$stage.spef
}

proc timing_line {stage} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps, TNS %.1f ps at fast" $stage \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]
}

file delete $build_dir/drt.spef
extract drt
timing_line routed
report_timing_summary routed
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  >> $report_dir/timing_routed.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 >> $report_dir/timing_routed.rpt
report_path_units routed

# Registers named like ports
# Synthesis renames them; one left would break the SPEF reader's node names for its port net.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set inst [$block findInst [string map {[ \\[ ] \\]} [$bterm getName]]]
  if {$inst ne "NULL"} { fail "instance [$inst getName] shares the name of a port" }
}

# Repair only where the extracted timing misses
set setup_miss [expr {[sta::worst_slack -scene slow -max] < 0}]
set hold_miss [expr {[sta::worst_slack -scene fast -min] < 0}]
if {!$setup_miss && !$hold_miss} {
  puts "eco: no setup or hold miss, no cell changes"
  write_db $build_dir/eco.odb
  exit
}

# Cells and places before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# The reroute walks the whole die like the first route and took 14.6 GB by a tenth of its first
# pass, so it waits while the other revision's router runs
set lock [open "|flock build/.drt.lock sh -c {echo locked; exec cat}" r+]
gets $lock
remove_fillers
global_route -start_incremental

if {$hold_miss} { repair_timing -hold -hold_margin 5 }
if {$setup_miss} { repair_timing -setup -setup_margin 0 }
detailed_placement
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires, so that the router takes them again
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# A removed buffer leaves its nets with other pins
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Fill and route again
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
set layer_range [join $signal_layers -]
set_routing_layers -signal $layer_range -clock M4-[lindex $signal_layers 1]
detailed_route -output_drc $report_dir/drc_eco.rpt -droute_end_iter 64 -verbose 1
puts "eco: [drt::detailed_route_num_drvs] router violations"
close $lock
write_db $build_dir/eco.odb

# Timing after the edits
file delete $build_dir/eco.spef
extract eco
timing_line eco
report_timing_summary eco
