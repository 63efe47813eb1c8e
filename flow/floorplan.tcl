# Floorplan
source flow/load.tcl
source $::env(OUTLINE_FILE)
load_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Outline
set rev $::env(REV)
set core_top [expr {$core_margin + [dict get $core_height $rev]}]
set core_right [expr {$core_margin + $core_width}]
set die_top [expr {$core_top + $core_margin}]
set die_right [expr {$core_right + $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Macros by instance path and master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}

proc unit_macros {unit {master ""}} {
  global macros
  set found {}
  foreach name [lsort -dictionary [dict keys $macros]] {
    if {![string match "${unit}\[./\]*u_macro" $name]} continue
    if {$master ne "" && [[[dict get $macros $name] getMaster] getName] ne $master} continue
    lappend found $name
  }
  return $found
}

set expected {
  u_ob0 fakeregfile_128x64 1 u_ob1 fakeregfile_128x64 1 u_fft fakeregfile_64x64 1 u_fft fakeregfile_32x46 1
  u_bins fakeregfile_128x64 2 u_merge fakeregfile_64x64 3 u_log fakeram_256x64 4 u_vote fakeram7_256x32 2
}
foreach {unit master count} $expected {
  set found [llength [unit_macros $unit $master]]
  if {$found != $count} { fail "expected $count $master under $unit, found $found" }
}
if {[dict size $macros] != 15} { fail "expected 15 macros, found [dict size $macros]" }

# Within a unit the macros alternate MY and R0, so each pair faces its pins across one channel
# and backs onto the next pair
proc unit_plan {unit_list} {
  set plan {}
  set orient MY
  foreach unit $unit_list {
    foreach name [unit_macros $unit] {
      lappend plan $name $orient
      set orient [expr {$orient eq "MY" ? "R0" : "MY"}]
    }
  }
  return $plan
}

set back_gap [expr {2 * $macro_halo}]
proc unit_width {plan channel} {
  global macros back_gap
  set width 0.0
  set previous ""
  foreach {name orient} $plan {
    if {$previous eq "MY"} { set width [expr {$width + $channel}] }
    if {$previous eq "R0"} { set width [expr {$width + $back_gap}] }
    set width [expr {$width + [um [[[dict get $macros $name] getMaster] getWidth]]}]
    set previous $orient
  }
  return $width
}

# Places a unit from x along the north or south core edge; returns its east end. Macro pins land
# on M4 tracks when y is a multiple of the M4 pitch.
set m4_pitch 0.048
set placed_macros {}
set channels {}
proc place_unit {plan x row channel} {
  global macros back_gap core_margin core_top placed_macros channels m4_pitch site_width
  set previous ""
  foreach {name orient} $plan {
    set inst [dict get $macros $name]
    set height [um [[$inst getMaster] getHeight]]
    if {$previous eq "MY"} {
      set channel_start $x
      set x [expr {$x + $channel}]
    }
    if {$previous eq "R0"} { set x [expr {$x + $back_gap}] }
    if {$row eq "north"} {
      set y [expr {floor(($core_top - $height) / $m4_pitch) * $m4_pitch}]
    } else {
      set y [expr {ceil($core_margin / $m4_pitch) * $m4_pitch}]
    }
    set x [expr {ceil($x / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set box [$inst getBBox]
    if {$previous eq "MY"} {
      lappend channels [list $channel_start [um [$box xMin]] $row [expr {min($height, $last_height)}]]
    }
    lappend placed_macros $name
    set x [um [$box xMax]]
    set previous $orient
    set last_height $height
  }
  return $x
}

# North row in data-flow order: the first unit flush west, the last one ending at the east
# keep-out, the others spread evenly between. Snapping may move each macro east by one site.
set north_units {u_ob0 u_fft u_bins u_merge}
set east_limit [expr {$core_right - $east_keepout}]
set north_plans {}
set north_width 0.0
foreach unit $north_units {
  set plan [unit_plan $unit]
  lappend north_plans $plan
  set north_width [expr {$north_width + [unit_width $plan $pin_channel] + [llength $plan] / 2 * $site_width}]
}
set spread [expr {($east_limit - $core_margin - $north_width) / ([llength $north_units] - 1)}]
if {$spread < $back_gap} { fail "north macros do not fit: spacing $spread um" }
set x $core_margin
foreach plan $north_plans {
  set x [expr {[place_unit $plan $x north $pin_channel] + $spread}]
}

# South row: the overlap buffer flush west, then the log and vote row from log_row_from. Its
# channels narrow to fit before the east keep-out, and the row moves west only when they would
# fall below min_channel.
place_unit [unit_plan u_ob1] $core_margin south $pin_channel
set log_plan [unit_plan {u_log u_vote}]
set log_channels [expr {[llength $log_plan] / 4}]
set log_width [expr {[unit_width $log_plan 0.0] + [llength $log_plan] / 2 * $site_width}]
set log_start [expr {min($core_margin + $log_row_from, $east_limit - $log_width - $log_channels * $min_channel)}]
set log_channel [expr {min($pin_channel, ($east_limit - $log_start - $log_width) / $log_channels)}]
set log_end [place_unit $log_plan $log_start south $log_channel]
puts [format "macro channels: north %.2f um, log row %.2f um from x = %.2f to %.2f um" \
  $pin_channel $log_channel $log_start $log_end]

# Soft blockages keep global placement out of the pin channels
foreach channel $channels {
  lassign $channel left right row depth
  if {$row eq "north"} {
    create_blockage -soft -region [list $left [expr {$core_top - $depth}] $right $core_top]
  } else {
    create_blockage -soft -region [list $left $core_margin $right [expr {$core_margin + $depth}]]
  }
}

# Pins of ports
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  if {$names eq ""} { fail "no port matches $pattern" }
  return [lsort -dictionary $names]
}

proc place_pin_row {names edge layers start end} {
  global die_right die_top
  set step [expr {($end - $start) / max(1, [llength $names] - 1)}]
  set position $start
  set index 0
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_right $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_top] }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
}

# West, east and south pins end below the short revision's north edge, so they keep their places
# in both revisions. Half a micron more covers the pin itself and its snap to a track.
set short_die_top [expr {2 * $core_margin + [dict get $core_height short]}]
set kept_pin_top [expr {$short_die_top - $north_strip_margin - 0.5}]

# West: samples between the overlap buffers, stream 0 above stream 1. The window ends below
# where OB0 sits in the short revision.
set ob0_height [um [[[dict get $macros [unit_macros u_ob0]] getMaster] getHeight]]
set short_core_top [expr {$core_margin + [dict get $core_height short]}]
set ob0_bottom [expr {floor(($short_core_top - $ob0_height) / $m4_pitch) * $m4_pitch}]
set ob1_top [um [[[dict get $macros [unit_macros u_ob1]] getBBox] yMax]]
set west_pins [concat [port_bits rx1_q*] [port_bits rx1_i*] [port_bits rx1_valid] \
  [port_bits rx0_q*] [port_bits rx0_i*] [port_bits rx0_valid]]
place_pin_row $west_pins west M4 [expr {$ob1_top + $macro_halo}] [expr {min($ob0_bottom - $macro_halo, $kept_pin_top)}]

# East: reports and interrupts low, the mask above them
set east_pins [concat [port_bits irq_vacate*] [port_bits report_ready] [port_bits report_valid] \
  [port_bits report_data*] [port_bits mask_stream] [port_bits mask_valid] [port_bits mask_bits*]]
place_pin_row $east_pins east {M4 M6} [expr {$core_margin + 2.0}] $kept_pin_top

# South: clocks, resets and APB between the west overlap buffer and the log row
set south_pins [concat [port_bits clk] [port_bits rst_n] [port_bits pclk] [port_bits presetn] \
  [port_bits psel] [port_bits penable] [port_bits pwrite] [port_bits paddr*] [port_bits pwdata*] \
  [port_bits prdata*] [port_bits pready] [port_bits pslverr]]
place_pin_row $south_pins south M5 [expr {$core_margin + $south_pins_from}] \
  [expr {min($core_margin + $south_pins_to, $log_start - $macro_halo)}]

# North: test and scan pins on the middle third
set north_pins [concat [port_bits test_mode] [port_bits scan_en] [port_bits scan_in*] [port_bits scan_out*]]
place_pin_row $north_pins north M5 [expr {$die_right / 3.0}] [expr {2.0 * $die_right / 3.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { fail "port [$bterm getName] has no pin" }
}

# Taps and endcaps, with rows cut around the macros by their halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Macro legality
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach name $placed_macros {
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMax] > round($east_limit * $dbu)} { fail "macro $name is within $east_keepout um of the east edge" }
  foreach other $placed_macros {
    if {$other eq $name} continue
    set other_box [[dict get $macros $other] getBBox]
    if {[$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo &&
        [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
      fail "macros $name and $other overlap within their halos"
    }
  }
  puts [format "%-40s %-20s %-3s %8.3f %8.3f" $name [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}
if {[llength $placed_macros] != 15} { fail "placed [llength $placed_macros] of 15 macros" }

puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_right $die_top $core_width [dict get $core_height $rev]]
write_db $build_dir/floorplan.odb
