# Clock insertion delay and skew at every sink, SRAM clock pins included
source flow/settings.tcl
source flow/eco_libs.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc fail_list {message pins} {
  set shown [lrange $pins 0 19]
  if {[llength $pins] > 20} { lappend shown "and [expr {[llength $pins] - 20}] more" }
  fail "$message: [join $shown {, }]"
}

# Inputs
foreach name {CLOCK_DB CLOCK_DIR CLOCK_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(CLOCK_DB)
set out_dir $::env(CLOCK_DIR)
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics ni {global_route extraction}} {
  fail "CLOCK_PARASITICS is $parasitics, not global_route or extraction"
}
set rules $platform/rcx_patterns.rules
set inputs [concat [list $database $tech_lef] $cell_lefs $macro_lefs $slow_libs $fast_libs $macro_libs]
if {$parasitics eq "extraction"} { lappend inputs $rules }
foreach file $inputs {
  if {![file exists $file]} { fail "$file does not exist" }
}
file mkdir $out_dir

# Slow and fast corners; the macros have only their typical view in both
define_corners slow fast
suppress_message STA 1212
suppress_message STA 1140
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_db $database
set block [ord::get_db_block]

# Constraints against the built tree
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set clock_names {clk pclk}
foreach name $clock_names {
  if {![llength [get_clocks -quiet $name]]} { fail "clock $name is not defined" }
  if {[lindex [[get_clocks $name] waveform] 0] != 0} { fail "clock $name does not rise at time 0" }
}
set_propagated_clock [all_clocks]

# Clock buffers per clock
# The tree builder leaves dummy loads (clkload*) with no output net, so only cells that drive a net
# are counted.
set tree_nets [dict create]
foreach name $clock_names {
  set nets {}
  foreach source [get_property [get_clocks $name] sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  set buffer_count 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $tree_nets $net]} continue
      dict set tree_nets $net $name
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName] -> kind]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          lappend next [$output getNet]
          if {$kind ne "ICG"} { incr buffer_count }
        }
      }
    }
    set nets $next
  }
  if {$buffer_count == 0} { fail "clock $name has no clock buffers, so no tree was built" }
  puts "clock $name: $buffer_count buffers and inverters in the tree"
}

# Parasitics
set unrouted {}
if {$parasitics eq "global_route"} {
  foreach net [dict keys $tree_nets] {
    if {![llength [$net getGuides]]} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} { fail_list "clock nets without global routes" $unrouted }
  estimate_parasitics -global_routing
} else {
  foreach net [dict keys $tree_nets] {
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} { fail_list "clock nets without detailed routes" $unrouted }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/clock_tree.spef
  read_spef $out_dir/clock_tree.spef
}

# Sinks
set sinks {}
set macro_names {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    lappend macro_names [get_full_name $cell]
    set clock_pins [lmap pin [get_pins -of_objects $cell] {
      expr {[get_property $pin lib_pin_name] in {clk rclk wclk} ? [list $pin sram] : [continue]}
    }]
    if {![llength $clock_pins]} { fail "[get_full_name $cell] has no clk, rclk or wclk pin" }
    lappend sinks {*}$clock_pins
  }
}
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr blocks }
}
if {$blocks == 0} { fail "no SRAM macros in $database" }
if {$blocks != [llength $macro_names]} {
  fail "$blocks macros in $database, but only [llength $macro_names] of the masters $macro_masters"
}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} { lappend sinks [list $pin register] }
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend sinks [list [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] gate]
}

# Rising-edge arrivals per clock and corner
# The vertex paths carry the corner and clock only in their tag text, so the tag is parsed, and
# every result is held against the pin's arrival_max_rise property, the worst over both corners.
sta::find_timing
set arrivals [dict create]
set missing {}
set disagree {}
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach min_max {max min} {
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^[0-9]+ (\S+) \^(max|min) (\S+) \^ \(clock prop\)} [$path tag] -> corner - clock]} continue
      set time [sta::time_sta_ui [$path arrival]]
      set key [list $clock $corner $min_max]
      if {![dict exists $found $key]} {
        dict set found $key $time
      } elseif {$min_max eq "max"} {
        dict set found $key [expr {max([dict get $found $key], $time)}]
      } else {
        dict set found $key [expr {min([dict get $found $key], $time)}]
      }
    }
    $iterator finish
  }
  if {![dict size $found]} {
    lappend missing $name
    continue
  }
  set worst -1e30
  dict for {key time} $found {
    lassign $key clock corner min_max
    if {$min_max eq "max"} { set worst [expr {max($worst, $time)}] }
    if {![dict exists $found [list $clock $corner min]] || ![dict exists $found [list $clock $corner max]]} {
      lappend missing "$name ($clock $corner)"
      continue
    }
    dict set arrivals $clock $corner $kind $name \
      [list [dict get $found [list $clock $corner max]] [dict get $found [list $clock $corner min]]]
  }
  set property [get_property $pin arrival_max_rise]
  if {![string is double -strict $property] || abs($property - $worst) > 0.05} {
    lappend disagree "$name ($worst against $property)"
  }
}
set missing [lsort -unique $missing]
if {[llength $missing]} { fail_list "clock sinks without a rising clock arrival" $missing }
if {[llength $disagree]} { fail_list "tag arrivals differ from arrival_max_rise" $disagree }
foreach name $clock_names {
  if {![dict exists $arrivals $name]} { fail "clock $name reaches no sink" }
  foreach corner {slow fast} {
    if {![dict exists $arrivals $name $corner register]} { fail "clock $name reaches no register at $corner" }
  }
}

# Table per sink
set handle [open $out_dir/clock_arrivals.txt w]
puts $handle [format "%-50s %-8s %-5s %-6s %8s %8s" pin kind clock corner late_ps early_ps]
dict for {clock corners} $arrivals {
  dict for {corner kinds} $corners {
    dict for {kind pins} $kinds {
      foreach name [lsort [dict keys $pins]] {
        lassign [dict get $pins $name] late early
        puts $handle [format "%-50s %-8s %-5s %-6s %8.1f %8.1f" $name $kind $clock $corner $late $early]
      }
    }
  }
}
close $handle

# Summary of late arrivals
proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" $count $low $mean $high [expr {$high - $low}]]
}

set lines [list [format "%-5s %-6s %-15s %6s %8s %8s %8s %8s" clock corner sinks count min_ps mean_ps max_ps skew_ps]]
set offsets {}
foreach clock $clock_names {
  foreach corner {slow fast} {
    set late [dict create]
    foreach kind {register sram gate} {
      dict set late $kind {}
      if {![dict exists $arrivals $clock $corner $kind]} continue
      dict for {name times} [dict get $arrivals $clock $corner $kind] { dict lappend late $kind [lindex $times 0] }
    }
    set groups [list registers [dict get $late register] sram [dict get $late sram]]
    if {[llength [dict get $late sram]]} {
      lappend groups registers+sram [concat [dict get $late register] [dict get $late sram]]
    }
    lappend groups clock_gates [dict get $late gate]
    foreach {group values} $groups {
      if {![llength $values]} continue
      lappend lines [format "%-5s %-6s %-15s %s" $clock $corner $group [statistics $values]]
    }
    if {![llength [dict get $late sram]]} continue
    set mean [expr {[tcl::mathop::+ {*}[dict get $late register]] / [llength [dict get $late register]]}]
    set largest 0
    dict for {name times} [dict get $arrivals $clock $corner sram] {
      set offset [expr {[lindex $times 0] - $mean}]
      if {abs($offset) >= abs($largest)} {
        set largest $offset
        set farthest $name
      }
    }
    lappend offsets [format "%s %s: largest SRAM clock offset from the register mean %+.1f ps at %s" \
      $clock $corner $largest $farthest]
  }
}
set title "Late arrival of the rising clock edge, skew as max - min, $parasitics parasitics, $database"
set handle [open $out_dir/clock_summary.txt w]
foreach line [concat [list $title] $lines $offsets] {
  puts $handle $line
  puts $line
}
close $handle
puts "clock tree report: [llength $sinks] sinks in $out_dir/clock_arrivals.txt"
