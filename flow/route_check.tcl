# Routed design rule check of the whole die, and repair of what it finds
#
# The router's own count at the end of detailed routing can miss a fault that its checker finds on
# the written database: one build ended with "Number of violations = 0" and a corner-spacing fault
# on M3 between two nets, which sign-off's routing check and the layout deck both reported. This
# stage runs the router's checker over the whole die on the routed database. Each net named by a
# marker loses its wires and is routed again within its global-route guides, and the checker runs
# once more on the result. The stage fails when a marker is left, or when a marker names no net.
#
# The checker takes about 24 GB on the whole die, and the router about 30 GB, so each runs in a
# session of its own (ROUTE_CHECK_STEP check or repair), started from this one, which holds no
# database.
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads
set step [expr {[info exists ::env(ROUTE_CHECK_STEP)] ? $::env(ROUTE_CHECK_STEP) : "main"}]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc load_routed {stage} {
  global tech_lef cell_lefs macro_lefs build_dir
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_db $build_dir/$stage.odb
}

# Child session: the checker on one database, markers into route_check_NAME.rpt
if {$step eq "check"} {
  set name $::env(ROUTE_CHECK_NAME)
  load_routed $::env(ROUTE_CHECK_DB)
  set block [ord::get_db_block]
  set report $report_dir/route_check_$name.rpt
  file delete $report
  set start [clock seconds]
  drt::check_drc -output_file $report -marker_name route_check
  set category [$block findMarkerCategory route_check]
  if {$category eq "NULL"} { fail "the checker wrote no marker category" }
  set count [$category getMarkerCount]
  if {$count > 0 && ![file exists $report]} { fail "$count markers and no report $report" }
  puts "ROUTE_CHECK_MARKERS $count"
  puts "route_check: $count markers on $::env(ROUTE_CHECK_DB).odb, [expr {[clock seconds] - $start}] s to check"
  exit 0
}

# Child session: the marker nets lose their wires and are routed again
if {$step eq "repair"} {
  load_routed drt
  set block [ord::get_db_block]
  foreach name $::env(ROUTE_CHECK_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "marker net $name is not in the database" }
    if {[$net getSigType] in {POWER GROUND}} { fail "marker on supply net $name: the grid is not rerouted here" }
    if {[llength [$net getGuides]] == 0} { fail "net $name has no global-route guides to reroute in" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "route_check: rerouting $name"
  }
  set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
  set start [clock seconds]
  detailed_route -output_drc $report_dir/drc_route_check.rpt -droute_end_iter 64 -verbose 1
  puts "route_check: [llength $::env(ROUTE_CHECK_NETS)] nets rerouted in [expr {[clock seconds] - $start}] s"
  write_db $build_dir/route_check_repaired.odb
  exit 0
}

# Main session
proc run_step {step log extra} {
  global build_dir threads
  set ::env(ROUTE_CHECK_STEP) $step
  foreach {key value} $extra { set ::env($key) $value }
  if {[catch {exec openroad -exit -no_init -threads $threads flow/route_check.tcl > $build_dir/logs/$log.log 2>@1} message]} {
    fail "the $step session failed ($message), see $build_dir/logs/$log.log"
  }
  unset ::env(ROUTE_CHECK_STEP)
}

proc check {db name} {
  global build_dir report_dir
  run_step check route_check_$name [list ROUTE_CHECK_DB $db ROUTE_CHECK_NAME $name]
  set fh [open $build_dir/logs/route_check_$name.log r]
  set text [read $fh]
  close $fh
  if {![regexp {ROUTE_CHECK_MARKERS (\d+)} $text -> count]} { fail "no marker count in route_check_$name.log" }
  regexp {route_check: [^\n]*} $text line
  puts $line
  return $count
}

# Nets named in a checker report (lines "srcs: net:NAME ..."); a marker without a net fails
proc marker_nets {report} {
  set nets {}
  set markers 0
  set fh [open $report r]
  while {[gets $fh line] >= 0} {
    if {[regexp {^violation type: } $line]} { incr markers; continue }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { continue }
    set found 0
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> net]} {
        if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
        set found 1
      }
    }
    if {!$found} { fail "a marker in $report names no net: $line" }
  }
  close $fh
  if {$markers == 0} { fail "no marker could be read from $report" }
  return $nets
}

file delete $build_dir/route_check.odb $build_dir/route_check_repaired.odb
set before [check drt drt]
if {$before == 0} {
  file copy $build_dir/drt.odb $build_dir/route_check.odb
  puts "route_check: routed database kept as it is"
  exit 0
}
set nets [marker_nets $report_dir/route_check_drt.rpt]
puts "route_check: rerouting [llength $nets] nets: [join $nets { }]"
run_step repair route_check_repair [list ROUTE_CHECK_NETS $nets]
if {![file exists $build_dir/route_check_repaired.odb]} { fail "the repair wrote no database" }
set after [check route_check_repaired repaired]
if {$after > 0} { fail "$after markers after rerouting, listed in $report_dir/route_check_repaired.rpt" }
file rename $build_dir/route_check_repaired.odb $build_dir/route_check.odb
puts "route_check: 0 markers after rerouting"
