# Timing ECO on the routed database, by threshold-voltage swaps only
source flow/load.tcl
source flow/timing_checks.tcl
source flow/eco_libs.tcl

# The flow's thread count is set in settings.tcl; a shared machine can lower it here
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# Slow, typical and fast corners, each of which sign-off judges for slew and capacitance
set scenes {slow typical fast}
define_corners {*}$scenes
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
# The macros' one view is read again for the other corners, which STA-1140 reports as a warning.
foreach lib [concat $typical_libs $macro_libs] { read_liberty -corner typical $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $build_dir/route_check.odb
read_lef -library $rvt_lef
source $platform/setRC.tcl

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
  foreach scene $::scenes { read_spef -corner $scene $build_dir/$stage.spef }
}

# Worst slacks after a full delay update
# After a few dozen swaps with slack queries in between, the incremental update once reported a
# setup WNS of -857 ps where a fresh session read +17.5 ps, so the checks between rounds start afresh.
proc setup_wns {} {
  sta::delays_invalid
  return [sta::worst_slack -scene slow -max]
}

proc hold_wns {} {
  sta::delays_invalid
  return [tcl::mathfunc::min {*}[lmap scene $::scenes { sta::worst_slack -scene $scene -min }]]
}

proc timing_line {stage} {
  sta::delays_invalid
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast, %.1f ps at slow, %d slew violations" \
    $stage [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
    [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -min] [llength [slew_violators]]]
}

# Pins over a limit at any corner, from the checker's report of each corner
proc violators {check} {
  set pins {}
  foreach scene $::scenes {
    set file $::report_dir/${check}_eco_$scene.rpt
    report_check_types -$check -violators -scenes $scene -no_line_splits > $file
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
      }
    }
    close $handle
  }
  return $pins
}
proc slew_violators {} { violators max_slew }
proc cap_violators {} { violators max_capacitance }

# Worst slew of one corner, from the checker's report
proc worst_slew {scene} {
  set file $::report_dir/slew_worst_eco_$scene.rpt
  report_check_types -max_slew -scenes $scene -digits 1 -no_line_splits > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} { return [list $pin $slew] }
  }
  fail "no max slew line in $file"
}

# Extracted parasitics first, then the constraints
# The reference register of each port budget is chosen from the clock arrivals, so the constraints
# are read on the extracted wires, as sign-off reads them.
file delete $build_dir/route_check.spef
extract route_check
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Slew limit of the ECO, under the cells' 320 ps, so that sign-off's own extraction has room
set slew_limit 300
set_max_transition $slew_limit [current_design]

# Port reference registers as sign-off picks them
# at_mean_arrival picks the register nearest the mean arrival at all loaded corners together, and
# sign-off, which loads one corner a run, the nearest at that corner. A port path's hold slack here
# is larger than sign-off's by the difference of the two registers' arrivals, so a port path's
# margin below is the registers' margin plus that difference, where it is positive.
proc reference_offset {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set keys [lsort [array names ::clock_arrival::chosen $name,*]]
  if {![llength $keys]} { fail "no reference register chosen for $name" }
  set flow_pin $::clock_arrival::chosen([lindex $keys end])
  set flow_times [dict get [::clock_arrival::at_vertex [lindex [$flow_pin vertices] 0] rise 1] $name]
  set rising {}
  dict for {pin corners} $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times $name]} { lappend rising [dict get $times $name] }
  }
  set worst 0.0
  dict for {corner mean} $means {
    set best ""
    foreach times $rising {
      if {![dict exists $times $corner]} continue
      set time [dict get $times $corner]
      if {$best eq "" || abs($time - $mean) < abs($best - $mean)} { set best $time }
    }
    set offset [sta::time_sta_ui [expr {[dict get $flow_times $corner] - $best}]]
    puts [format "eco: %s reference register %s, %+.2f ps from sign-off's at %s" $name \
      [sta::get_full_name $flow_pin] $offset $corner]
    set worst [expr {max($worst, $offset)}]
  }
  return $worst
}
set port_offset [dict create]
foreach clock {clk pclk} { dict set port_offset $clock [reference_offset $clock] }
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk pclk}} continue; set port }]
set input_names [lmap port $data_inputs { get_full_name $port }]

proc port_hold {scene} {
  set path_end [lindex [find_timing_paths -path_delay min -from $::data_inputs -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [[$path_end path] pin]]]
}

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

# Swaps between the SLVT, LVT and RVT versions of a cell
# The versions differ only in their implant, so a swap keeps the placement and every routed wire,
# and the database needs no new route. The footprints are compared before each swap.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

set swaps {}
proc swap {inst flavor reason} {
  set master [$inst getMaster]
  set from [$master getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL|R)$} $from -> base current] || $current eq $flavor} { return 0 }
  set to ${base}_ASAP7_75t_$flavor
  if {$flavor eq "R" && [regexp {^(XOR|XNOR|HA)} $base]} { return 0 }
  set other [[ord::get_db] findMaster $to]
  if {$other eq "NULL" || [footprint $master] ne [footprint $other]} { return 0 }
  replace_cell [$inst getName] $to
  lappend ::swaps [list [$inst getName] $from $to $reason]
  return 1
}

proc undo {count} {
  foreach entry [lrange $::swaps end-[expr {$count - 1}] end] {
    lassign $entry name from to reason
    replace_cell $name $from
  }
  set ::swaps [lrange $::swaps 0 end-$count]
}

# Endpoint and data cells of each path, from its endpoint back to the launching register
# The path objects are gone once the timing is updated, so only names are kept.
proc path_cells {ends} {
  set result {}
  foreach end $ends {
    set path [$end path]
    set cells {}
    foreach pin [lrange [$path pins] 1 end] {
      if {[get_property $pin is_register_clock]} break
      if {[get_property $pin direction] eq "output"} { lappend cells [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]] }
    }
    lappend result [list [get_full_name [$path pin]] $cells [get_full_name [get_property $end startpoint]] [sta::get_name [$end target_clk]]]
  }
  return $result
}

# The database keeps a bus bit's brackets escaped in instance names
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { fail "no instance $name in the database" }
  return $inst
}

proc pin_slack {name min_max} {
  return [get_property [get_pins $name] slack_$min_max]
}

set before_setup [setup_wns]
set before_hold [hold_wns]
set before_slew [llength [slew_violators]]

# Slew: a stronger driver
# The violations left after routing are single gates driving long wires, so the gate takes SLVT.
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set count $swapped
  foreach pin_name [slew_violators] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]] }
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { incr swapped [swap [$driver getInst] SL "slew at $pin_name"] }
    }
  }
  if {$swapped == $count} break
}
puts "eco: $swapped drivers to SLVT for slew"

# Hold: a later macro clock or a slower data path
# A macro endpoint gets SLVT clock gates, which clock that macro alone a few ps earlier. Then, from
# the launching register on, each cell of the path goes one step slower (SLVT to LVT, LVT to RVT)
# where setup has room, until the endpoint reaches the margin. The margin keeps a few ps of hold
# inside the block for a top that times it flat.
set hold_margin 8
set port_margin [expr {$hold_margin + max([dict get $port_offset clk], [dict get $port_offset pclk])}]
puts [format "eco: hold margin %.1f ps on register paths, %.1f ps on port paths" $hold_margin $port_margin]
set setup_room [dict create L 30 R 50]
set slower [dict create SL L L R]
for {set round 1} {$round <= 4} {incr round} {
  set start_setup [setup_wns]
  set count [llength $swaps]
  set paths {}
  foreach entry [path_cells [find_timing_paths -path_delay min -scenes $scenes -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $port_margin -sort_by_slack]] {
    lassign $entry endpoint_pin cells startpoint clock
    set target [expr {$startpoint in $input_names ? $hold_margin + [dict get $port_offset $clock] : $hold_margin}]
    if {[pin_slack $endpoint_pin min] < $target} { lappend paths [list $endpoint_pin $cells $target] }
  }
  if {[llength $paths] == 0} break
  foreach entry $paths {
    lassign $entry endpoint_pin cells target
    set endpoint [db_inst [get_full_name [get_cells -of_objects [get_pins $endpoint_pin]]]]
    if {[[$endpoint getMaster] isBlock]} {
      foreach iterm [$endpoint getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set drivers {}
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { lappend drivers [$other getInst] } elseif {[$other isInputSignal]} { incr loads }
        }
        set gate [lindex $drivers 0]
        if {[llength $drivers] == 1 && $loads == 1 && [string match ICG* [[$gate getMaster] getName]]} {
          swap $gate SL "hold at $endpoint_pin"
        }
      }
    }
    foreach cell [lreverse $cells] {
      if {[pin_slack $endpoint_pin min] >= $target} break
      lassign $cell inst_name pin_name
      set inst [db_inst $inst_name]
      if {![regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavor]} continue
      set to [dict get $slower $flavor]
      if {[pin_slack $pin_name max] >= [dict get $setup_room $to]} { swap $inst $to "hold at $endpoint_pin" }
    }
  }
  set added [expr {[llength $swaps] - $count}]
  if {$added == 0} break
  if {[setup_wns] < min($start_setup, 0)} {
    puts "eco: hold round $round cost setup, its $added swaps undone"
    undo $added
    break
  }
}

# An RVT cell drives less, so any that now breaks the slew or capacitance limit goes back to LVT
set restored 0
foreach pin_name [concat [slew_violators] [cap_violators]] {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [db_inst [get_full_name [get_cells -of_objects $driver]]]
    if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} { incr restored [swap $inst L "slew at $pin_name"] }
  }
}
puts "eco: hold rounds done, hold WNS [format %.1f [hold_wns]] ps, $restored RVT drivers restored for slew"

# Setup: SLVT on the slowest paths, where hold has room
set setup_margin 5
set hold_room 10
for {set round 1} {$round <= 6} {incr round} {
  set start_hold [hold_wns]
  set count [llength $swaps]
  set paths [path_cells [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]]
  if {[llength $paths] == 0} break
  foreach entry $paths {
    lassign $entry endpoint_pin cells startpoint clock
    foreach cell $cells {
      lassign $cell inst_name pin_name
      if {[pin_slack $pin_name min] >= $hold_room} { swap [db_inst $inst_name] SL "setup at $endpoint_pin" }
    }
  }
  set added [expr {[llength $swaps] - $count}]
  if {$added == 0} break
  if {[hold_wns] < min($start_hold, $hold_margin)} {
    puts "eco: setup round $round cost hold, its $added swaps undone"
    undo $added
    break
  }
}

# Swaps and figures before and after
set handle [open $report_dir/eco_swaps.rpt w]
foreach entry $swaps { puts $handle [join $entry "  "] }
close $handle
puts "eco: [llength $swaps] swaps, listed in $report_dir/eco_swaps.rpt"
puts [format "eco: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps, slew violations %d -> %d (limit %d ps)" \
  $before_setup [setup_wns] $before_hold [hold_wns] $before_slew [llength [slew_violators]] $slew_limit]
timing_line eco
report_timing_summary eco
report_vt_mix eco
foreach scene $scenes {
  lassign [worst_slew $scene] pin slew
  lassign [port_hold $scene] slack start end
  puts [format "eco: %s corner, worst slew %.1f ps at %s, port-path hold WNS %.1f ps from %s to %s" $scene $slew $pin $slack $start $end]
}

# The stage fails on any pin over the slew or capacitance limit at any corner and on a hold miss.
# A register or port path left under its hold margin is listed.
set left_slew [slew_violators]
set left_cap [cap_violators]
set left_hold [find_timing_paths -path_delay min -scenes $scenes -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $port_margin -sort_by_slack]
set short {}
foreach entry [path_cells $left_hold] {
  lassign $entry endpoint_pin cells startpoint clock
  set target [expr {$startpoint in $input_names ? $hold_margin + [dict get $port_offset $clock] : $hold_margin}]
  set slack [pin_slack $endpoint_pin min]
  if {$slack < $target} { lappend short [format "%s from %s at %.1f ps (margin %.1f)" $endpoint_pin $startpoint $slack $target] }
}
foreach pin $left_slew { puts "eco: slew over $slew_limit ps at $pin" }
foreach pin $left_cap { puts "eco: capacitance over its limit at $pin" }
foreach line $short { puts "eco: hold under its margin at $line" }
puts "eco: [llength $short] endpoints under their hold margin"
if {[llength $left_slew] || [llength $left_cap] || [hold_wns] < 0} {
  fail "[llength $left_slew] slew and [llength $left_cap] capacitance misses, hold WNS [format %.1f [hold_wns]] ps after the ECO"
}
write_db $build_dir/eco.odb

# Scan shift and scan capture modes on the edited database, each in a session of its own
foreach mode {shift capture} {
  set ::env(CHECK_MODE) $mode
  exec openroad -exit -no_init -threads [expr {[thread_count]}] flow/eco_check.tcl > $build_dir/logs/eco_$mode.log 2>@1
  set line [exec grep -a "^$mode: " $build_dir/logs/eco_$mode.log]
  puts $line
  if {![regexp {setup WNS (-?[0-9.]+) .* hold WNS (-?[0-9.]+) ps at fast, (-?[0-9.]+) ps at slow} $line -> setup fast slow] \
      || $setup < 0 || $fast < 0 || $slow < 0} {
    file delete $build_dir/eco.odb
    fail "scan $mode mode misses timing after the ECO"
  }
}
