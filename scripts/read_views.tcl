# Read-back of one kind of hand-off view, in sta or openroad
source flow/settings.tcl
source flow/eco_libs.tcl

proc result {passed label detail} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $label: $detail"
}

proc fail {label detail} {
  result 0 $label $detail
  exit 1
}

proc require_file {label name} {
  if {![file exists $::env($name)]} { fail $label "$::env($name) does not exist" }
  return $::env($name)
}

proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

proc read_kit_liberty {} {
  global slow_libs macro_libs
  suppress_msg 1212
  foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
}

# Nets that have loads and no parasitics. Unloaded outputs (dummy clock loads, unused SRAM bits and
# ports) have no wires, so they are counted apart.
proc unannotated_loaded {text} {
  set loaded {}
  set unloaded 0
  foreach line [split $text \n] {
    if {![string match " *" $line]} continue
    set name [string trim $line]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "annotation report names $name, which is not a pin" }
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
      set pins [$net pin_iterator]
      while {[$pins has_next]} {
        if {[[$pins next] is_load]} { incr loads }
      }
      $pins finish
    }
    if {$loads} { lappend loaded $name } else { incr unloaded }
  }
  return [list $loaded $unloaded]
}

set view $::env(VIEW)
switch $view {
  liberty {
    set label "liberty $::env(CORNER)"
    set file [require_file $label LIBERTY]
    read_liberty $file
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} { fail $label "$file has no cell $design" }
    set cell [lindex $cells 0]

    # Pins and the arcs that touch them
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} { lappend ports [[$members next] name] }
        $members finish
      } else {
        lappend ports [$port name]
      }
    }
    $iterator finish
    set timed [dict create]
    set roles [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      foreach port [list [$arc_set from] [$arc_set to]] {
        if {$port ne "NULL"} { dict set timed [$port name] 1 }
      }
      dict incr roles [$arc_set role]
    }
    set untimed [lmap port $ports { expr {[dict exists $timed $port] ? [continue] : $port} }]
    set counts [join [lmap {role count} [lsort -stride 2 $roles] { string cat "$count $role" }] ", "]
    foreach clock {clk pclk} {
      if {![dict exists $timed $clock]} { fail $label "clock pin $clock has no arcs" }
    }
    if {![dict exists $roles "Reg Clk to Q"] || ![dict exists $roles setup]} {
      fail $label "no clock-to-output or setup arcs ($counts)"
    }
    result 1 $label "[expr {[llength $ports] - [llength $untimed]}] of [llength $ports] pins with arcs ($counts),\
      none on [join $untimed {, }]"
  }

  netlist {
    set netlist [require_file netlist NETLIST]
    set spef [require_file spef SPEF]
    set sdc [require_file "sdc func" SDC]
    read_kit_liberty
    read_verilog $netlist
    link_design $design
    set missing {}
    set count 0
    foreach cell [get_cells *] {
      incr count
      if {[$cell liberty_cell] eq "NULL"} { lappend missing [get_full_name $cell] }
    }
    if {[llength $missing]} { fail netlist "[llength $missing] instances without a Liberty cell, e.g. [lindex $missing 0]" }
    result 1 netlist "$count instances, all linked to the kit's Liberty"

    read_sdc $sdc
    read_spef $spef
    set report [capture { report_parasitic_annotation -report_unannotated }]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      fail spef "no driver counts in the annotation report"
    }
    lassign [unannotated_loaded $report] loaded unloaded
    set nets [llength [get_nets *]]
    result [expr {![llength $loaded] && $partial == 0}] spef \
      "$nets nets, [llength $loaded] loaded nets without parasitics, $partial partially annotated,\
      $unloaded unloaded drivers left out[expr {[llength $loaded] ? ", e.g. [lindex $loaded 0]" : ""}]"

    set clocks [lmap clock [all_clocks] { format "%s %g ps" [get_full_name $clock] [get_property $clock period] }]
    if {[llength $clocks] != 2} { fail "sdc func" "clocks: $clocks" }
    result 1 "sdc func" "[join $clocks {, }], setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
      hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps at SS with the SPEF"
  }

  sdc {
    set label "sdc $::env(MODE)"
    set netlist [require_file $label NETLIST]
    set sdc [require_file $label SDC]
    read_kit_liberty
    read_verilog $netlist
    link_design $design
    read_sdc $sdc
    set clocks [lmap clock [all_clocks] { format "%s %g ps" [get_full_name $clock] [get_property $clock period] }]
    if {[llength $clocks] != 2} { fail $label "clocks: $clocks" }
    result 1 $label "[join $clocks {, }], setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps\
      at SS without parasitics"
  }

  lef {
    set lef [require_file lef LEF]
    read_lef $tech_lef
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { fail lef "$lef has no macro $design" }
    if {[$master getType] ne "BLOCK"} { fail lef "$design is [$master getType], not BLOCK" }
    set signal 0
    set problems {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal
        if {![llength [$mterm getMPins]]} { lappend problems "[$mterm getName] has no shape" }
      }
    }
    foreach {supply type} {VDD POWER VSS GROUND} {
      set mterm [$master findMTerm $supply]
      if {$mterm eq "NULL"} {
        lappend problems "no $supply pin"
        continue
      }
      if {[$mterm getSigType] ne $type} { lappend problems "$supply is [$mterm getSigType]" }
      set layers [lsort -unique [concat {*}[lmap pin [$mterm getMPins] {
        lmap box [$pin getGeometry] { [$box getTechLayer] getName }
      }]]]
      if {$layers ne "M9"} { lappend problems "$supply on layers {$layers}" }
      set supply_pins($supply) [llength [$mterm getMPins]]
    }
    if {[llength $problems]} { fail lef [join $problems "; "] }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    result 1 lef [format "%s %.3f x %.3f um, %d signal pins, VDD %d and VSS %d pins on M9, %d obstruction shapes" \
      [$master getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      $signal $supply_pins(VDD) $supply_pins(VSS) [llength [$master getObstructions]]]
  }

  pg_netlist {
    set netlist [require_file "netlist pg" NETLIST]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_verilog $netlist
    link_design $design
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    set loose 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
      }
    }
    set reach {}
    foreach supply {VDD VSS} {
      set net [$block findNet $supply]
      if {$net eq "NULL" || ![llength [$net getBTerms]]} { fail "netlist pg" "no $supply port" }
      lappend reach "$supply [llength [$net getITerms]]"
    }
    result [expr {$loose == 0}] "netlist pg" "$instances instances, supply pins on [join $reach { and }],\
      $loose cell supply pins unconnected"
  }

  default {
    fail $view "unknown view kind"
  }
}
