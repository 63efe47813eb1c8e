# Routed design rule check of the whole die, and repair of what it finds
#
# The stage between detailed routing and the ECO. The router's own count at the end of detailed
# routing can miss a fault that its checker finds on the written database: one build of the base
# revision ended with "Number of violations = 0" and a corner-spacing fault on M3 between two nets,
# which sign-off's routing check and the layout deck both reported. This stage runs the router's
# checker (drt::check_drc) on drt.odb, routes each net that a marker between two objects names
# again, and checks once more. It writes route_check.odb, which is drt.odb unchanged when no such
# marker is found, and fails when one is left after the repair, or when a marker names no net.
#
# On the whole die at once the checker grew past 39 GB in four minutes, so it runs on three
# vertical strips that overlap by 2 um, each in a session of its own. Within a strip the checker
# also reports markers that depend on where its work windows fall: on the same strip of one
# database, a gcell grid of 3.0 um gave 42 markers and one of 2.4 um gave 12, and the only marker
# that both gave was the fault above. So each strip is checked under both grids, and a marker
# counts when both report it with the same rule, layer, box and nets.
#
# Markers with one source: on both revisions' routed databases, which sign-off's routing check
# passed on the short revision, the checker under both grids also reports markers on a single net
# (metal spacing and end-of-line rules on M2 and M3, boxes of 8 by 18 nm on a net's own jog
# between two vias, most of them at x = 163.98 um). The router accepted these shapes and sign-off
# does not report them. They are listed in reports/route_check.rpt and the log, and neither
# repaired nor failed: a same-net fault that only this checker sees is not caught here.
#
# The repair starts the router again on the routed database, with the marker nets' wires
# destroyed and an obstruction on each marker's box, which goes again before the database is
# written. The router's own checker accepts these faults while it routes: rerouting the two nets of
# a corner-spacing marker on the short revision without the obstruction gave the same marker in the
# same box. The router reads the access points that detailed routing stored (-no_pin_access), which
# saves the 7 minutes of a new pin access. With either, the router can stop on a pin without an
# access point (DRT-1231) on a net that no marker names: on the base revision it did so twice, in
# its first and its third iteration. The pin's net then loses its wires too and the repair starts
# again, at most six times. The router routes incrementally, but its first iterations still visit
# the whole die, so each attempt costs most of an hour at twelve threads (47 minutes for the base
# revision's third attempt, which passed).
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads
set step [expr {[info exists ::env(ROUTE_CHECK_STEP)] ? $::env(ROUTE_CHECK_STEP) : "main"}]
set strips 3
set overlap_um 2.0
set grids_um {3.0 2.4}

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

# Child session: the checker on one strip of one database under one gcell grid
if {$step eq "check"} {
  load_routed $::env(ROUTE_CHECK_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr {round($::env(ROUTE_CHECK_GRID) * $dbu)}]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { set grid [odb::dbGCellGrid_create $block] }
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $pitch}] $pitch
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $pitch}] $pitch
  set box [list [expr {round($::env(ROUTE_CHECK_XLO) * $dbu)}] [$die yMin] [expr {round($::env(ROUTE_CHECK_XHI) * $dbu)}] [$die yMax]]
  set report $::env(ROUTE_CHECK_REPORT)
  file delete $report
  set start [clock seconds]
  drt::check_drc -box $box -output_file $report -marker_name route_check
  set category [$block findMarkerCategory route_check]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$count > 0 && ![file exists $report]} { fail "$count markers and no report $report" }
  puts "ROUTE_CHECK_MARKERS $count in [expr {[clock seconds] - $start}] s"
  exit 0
}

# Child session: the marker nets lose their wires and are routed again
if {$step eq "repair"} {
  load_routed drt
  set block [ord::get_db_block]
  set names $::env(ROUTE_CHECK_NETS)
  # Pins that an earlier attempt found without an access point (DRT-1231): their nets are routed
  # again as well
  foreach pin $::env(ROUTE_CHECK_PINS) {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} { fail "pin $pin not understood" }
    # The router's message escapes the brackets of the name; the database may hold either form
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} { set inst [$block findInst $inst_name] }
    if {$inst eq "NULL"} { fail "instance $inst_name of pin $pin is not in the database" }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "pin $pin has no net" }
    set name [[$iterm getNet] getName]
    if {[lsearch -exact $names $name] < 0} { lappend names $name }
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "marker net $name is not in the database" }
    if {[$net getSigType] in {POWER GROUND}} { fail "marker on supply net $name: the grid is not rerouted here" }
    if {[llength [$net getGuides]] == 0} { fail "net $name has no global-route guides to reroute in" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "route_check: rerouting $name"
  }
  # Each marker's box is held by an obstruction on its layer while the router runs, so that the
  # nets around it take another shape there; the obstructions go before the database is written.
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set held {}
  foreach entry $::env(ROUTE_CHECK_BLOCKS) {
    lassign $entry layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { fail "marker layer $layer_name is not in the technology" }
    set box [lmap v [list $x1 $y1 $x2 $y2] { expr {round($v * $dbu)} }]
    lassign $box x1 y1 x2 y2
    # A marker on an edge has no area: it is widened by 2 nm on each side
    if {$x2 - $x1 < 4} { set x1 [expr {$x1 - 2}]; set x2 [expr {$x2 + 2}] }
    if {$y2 - $y1 < 4} { set y1 [expr {$y1 - 2}]; set y2 [expr {$y2 + 2}] }
    lappend held [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    puts "route_check: $layer_name obstruction at $x1 $y1 $x2 $y2 (dbu) while rerouting"
  }
  set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
  set start [clock seconds]
  detailed_route -output_drc $report_dir/drc_route_check.rpt -droute_end_iter 64 -verbose 1 -no_pin_access
  foreach obstruction $held { odb::dbObstruction_destroy $obstruction }
  puts "route_check: [llength $names] nets rerouted in [expr {[clock seconds] - $start}] s"
  write_db $build_dir/route_check_repaired.odb
  exit 0
}

# Main session
# Markers of one checker report, each as {rule nets box layer}; an unread report fails
proc read_markers {report} {
  set markers {}
  if {![file exists $report]} { return $markers }
  set fh [open $report r]
  set text [read $fh]
  close $fh
  set expected [regexp -all -line {^violation type: } $text]
  foreach {-> rule sources box layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)$} $text] {
    lappend markers [list $rule [lsort $sources] $box $layer]
  }
  if {[llength $markers] != $expected} { fail "$report: $expected markers, [llength $markers] read" }
  return $markers
}

# The checker on every strip under both grids, three sessions at a time; returns the markers that
# both grids report. Each session's log must end with its marker count.
proc check {db name} {
  global build_dir report_dir threads strips overlap_um grids_um
  set start [clock seconds]
  set sessions {}
  for {set i 0} {$i < $strips} {incr i} {
    foreach grid $grids_um { lappend sessions [list $i $grid] }
  }
  set per_session [expr {max(1, $threads / 3)}]
  lassign $::die_x_um die_xlo die_xhi
  set die_width [expr {$die_xhi - $die_xlo}]
  set commands {}
  foreach session $sessions {
    lassign $session i grid
    set xlo [expr {max($die_xlo, $die_xlo + $die_width * $i / $strips - $overlap_um)}]
    set xhi [expr {min($die_xhi, $die_xlo + $die_width * ($i + 1) / $strips + $overlap_um)}]
    set tag ${name}_s${i}_g$grid
    set env "ROUTE_CHECK_STEP=check ROUTE_CHECK_DB=$db ROUTE_CHECK_GRID=$grid ROUTE_CHECK_XLO=$xlo ROUTE_CHECK_XHI=$xhi ROUTE_CHECK_REPORT=$report_dir/route_check_$tag.rpt"
    lappend commands "env $env setarch [exec uname -m] -R openroad -exit -no_init -threads $per_session flow/route_check.tcl > $build_dir/logs/route_check_$tag.log 2>&1"
  }
  # three at a time
  for {set k 0} {$k < [llength $commands]} {incr k 3} {
    set batch [lrange $commands $k [expr {$k + 2}]]
    exec sh -c "[join [lmap c $batch { string cat "( $c ) &" }] { }] wait"
  }
  set confirmed {}
  for {set i 0} {$i < $strips} {incr i} {
    set per_grid {}
    foreach grid $grids_um {
      set tag ${name}_s${i}_g$grid
      set fh [open $build_dir/logs/route_check_$tag.log r]
      set text [read $fh]
      close $fh
      if {![regexp {ROUTE_CHECK_MARKERS (\d+)} $text -> count]} { fail "no marker count in route_check_$tag.log" }
      set markers [read_markers $report_dir/route_check_$tag.rpt]
      if {[llength $markers] != $count} { fail "route_check_$tag: $count markers, [llength $markers] in its report" }
      lappend per_grid $markers
    }
    foreach marker [lindex $per_grid 0] {
      if {[lsearch -exact [lindex $per_grid 1] $marker] >= 0 && [lsearch -exact $confirmed $marker] < 0} {
        lappend confirmed $marker
      }
    }
  }
  puts "route_check: [llength $confirmed] markers on $db.odb that both grids report, [expr {[clock seconds] - $start}] s to check"
  foreach marker $confirmed { puts "route_check:   $marker" }
  return $confirmed
}

# Child sessions run with address randomisation off, as the flow's stages do, so that a repair
# repeats at a fixed thread count
# The die's extent in x, from the routed database
load_routed drt
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::die_x_um [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}]]

file delete $build_dir/route_check.odb $build_dir/route_check_repaired.odb $report_dir/route_check.rpt

# Markers between two or more objects are repaired; those on one net alone are listed
proc between {marker} { expr {[llength [lsort -unique [lindex $marker 1]]] >= 2} }
proc between_only {markers} {
  set kept {}
  foreach marker $markers { if {[between $marker]} { lappend kept $marker } }
  return $kept
}
proc list_markers {title markers} {
  global report_dir
  set fh [open $report_dir/route_check.rpt a]
  puts $fh "$title: [llength $markers]"
  foreach marker $markers {
    lassign $marker rule sources box layer
    set kind [expr {[between $marker] ? "between objects" : "one source, listed only"}]
    puts $fh "  $layer  $rule  [join $sources { }]  $box  ($kind)"
  }
  close $fh
}

set before [check drt drt]
list_markers "drt.odb, markers that both grids report" $before
set faults [between_only $before]
puts "route_check: [llength $faults] of [llength $before] markers on drt.odb lie between two objects"
if {[llength $faults] == 0} {
  file copy $build_dir/drt.odb $build_dir/route_check.odb
  # file copy keeps drt.odb's date, which is older than this stage's stamp, so make would run the
  # stage again on its next call
  file mtime $build_dir/route_check.odb [clock seconds]
  puts "route_check: routed database kept as it is"
  exit 0
}
set nets {}
set blocks {}
foreach marker $faults {
  lassign $marker rule sources box layer
  if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)$} $box -> x1 y1 x2 y2]} {
    fail "marker box not understood: $marker"
  }
  lappend blocks [list $layer $x1 $y1 $x2 $y2]
  set named 0
  foreach source [lindex $marker 1] {
    if {[regexp {^net:(.+)$} $source -> net]} {
      if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
      set named 1
    }
  }
  if {!$named} { fail "a marker names no net: $marker" }
}
puts "route_check: rerouting [llength $nets] nets: [join $nets { }]"
set pins {}
for {set attempt 1} {1} {incr attempt} {
  set log route_check_repair_$attempt
  set ::env(ROUTE_CHECK_STEP) repair
  set ::env(ROUTE_CHECK_NETS) $nets
  set ::env(ROUTE_CHECK_BLOCKS) $blocks
  set ::env(ROUTE_CHECK_PINS) $pins
  set failed [catch {exec setarch [exec uname -m] -R openroad -exit -no_init -threads $threads flow/route_check.tcl > $build_dir/logs/$log.log 2>@1}]
  if {!$failed && [file exists $build_dir/route_check_repaired.odb]} { break }
  set fh [open $build_dir/logs/$log.log r]
  set text [read $fh]
  close $fh
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    fail "the repair session failed, see $build_dir/logs/$log.log"
  }
  if {[lsearch -exact $pins $pin] >= 0} { fail "pin $pin still without an access point, see $build_dir/logs/$log.log" }
  if {$attempt >= 6} { fail "the repair stopped on DRT-1231 six times, see $build_dir/logs/$log.log" }
  puts "route_check: attempt $attempt stopped on $pin without an access point; its net is routed again too"
  lappend pins $pin
}
set after [check route_check_repaired repaired]
list_markers "after the repair, markers that both grids report" $after
set left [between_only $after]
if {[llength $left] > 0} { fail "[llength $left] markers between two objects after rerouting" }
file rename $build_dir/route_check_repaired.odb $build_dir/route_check.odb
puts "route_check: 0 markers between two objects after rerouting, [llength $after] with one source listed"
