# Scan chain stitching
source flow/load.tcl
load_checkpoint gpl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else break
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock domain
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} { fail "scan flop [$inst getName] is clocked from '$port'" }
  dict lappend domains $port $inst
}

# A synchronizer's first stage is always followed by its own second stage, so no chain ends on
# it and its output feeds nothing but the next stage
set follower [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {*u_sync*stage1} $name]} continue
  set next ""
  set net [[$inst findITerm QN] getNet]
  set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  foreach iterm $loads {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} { set next $load }
    if {[string match INV* $master] || [string match BUF* $master]} {
      foreach second [[[$load findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$second getInst] getMaster] getName]] && [[$second getMTerm] getName] eq "D"} {
          set next [$second getInst]
        }
      }
    }
  }
  if {$next eq ""} { fail "no second stage found after $name" }
  dict set follower $name $next
}
set followed [dict create]
dict for {first second} $follower { dict set followed [$second getName] 1 }

# Units to order: single flops, or a first stage with its second stage at the first stage's place
proc units_of {flops} {
  global follower followed
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $followed $name]} continue
    lassign [center $inst] x y
    if {[dict exists $follower $name]} {
      lappend units [list $x $y [list $inst [dict get $follower $name]]]
    } else {
      lappend units [list $x $y [list $inst]]
    }
  }
  return $units
}

# Splits units into strips of equal flop count by x, then snakes down and up columns in each strip,
# so every chain starts and ends near the north edge where the scan pins are. Inside a column the
# flops of one clock net (one clock gate's branch) stay together: neighbours on differently gated
# branches see the skew between the branches, which cost thousands of hold buffers on shift paths.
proc clock_net_of {unit} {
  set net [[[lindex [lindex $unit 2] 0] findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc order_chains {units count} {
  set total 0
  foreach unit $units { incr total [llength [lindex $unit 2]] }
  set sorted [lsort -integer -index 0 $units]
  set chains {}
  set taken 0
  set index 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set target [expr {round(double($total) * ($chain + 1) / $count)}]
    set strip {}
    set strip_flops 0
    while {$index < [llength $sorted] && ($taken < $target || $chain == $count - 1)} {
      set unit [lindex $sorted $index]
      lappend strip $unit
      incr taken [llength [lindex $unit 2]]
      incr strip_flops [llength [lindex $unit 2]]
      incr index
    }

    # Branch groups with their centres
    set members [dict create]
    foreach unit $strip { dict lappend members [clock_net_of $unit] $unit }
    set groups {}
    dict for {net group} $members {
      set sum_x 0.0
      set sum_y 0.0
      set flops 0
      foreach unit $group {
        set sum_x [expr {$sum_x + [lindex $unit 0]}]
        set sum_y [expr {$sum_y + [lindex $unit 1]}]
        incr flops [llength [lindex $unit 2]]
      }
      set size [llength $group]
      lappend groups [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $flops $group]
    }

    # Columns of groups by centre x, each holding about a quarter of the strip's flops
    set columns 4
    set column_groups [lrepeat $columns {}]
    set placed 0
    foreach group [lsort -real -index 0 $groups] {
      set column [expr {min($columns - 1, int($columns * double($placed) / max(1, $strip_flops)))}]
      lset column_groups $column [concat [lindex $column_groups $column] [list $group]]
      incr placed [lindex $group 2]
    }

    # Snake through the columns, group by group
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
      set direction [expr {$column % 2 == 0 ? "-decreasing" : "-increasing"}]
      foreach group [lsort -real $direction -index 1 [lindex $column_groups $column]] {
        foreach unit [lsort -integer $direction -index 1 [lindex $group 3]] {
          lappend ordered {*}[lindex $unit 2]
        }
      }
    }
    lappend chains $ordered
  }
  return $chains
}

set chains [concat [order_chains [units_of [dict get $domains clk]] $chains_clk] \
  [order_chains [units_of [dict get $domains pclk]] $chains_pclk]]
set clocks [concat [lrepeat $chains_clk clk] [lrepeat $chains_pclk pclk]]

# Buffer between a port and the chain, placed beside the pin
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {bterm name} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {min([$box yMin], [[$block getCoreArea] yMax] - 2000)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Stitching. scan_out is tied low in the RTL until now: the tie, or the buffer behind it, is
# removed once it drives nothing else.
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# Generated by flow/stitch.tcl: scan chain, position from scan_in, clock, flop. Every SDFH stage inverts (QN to SI)."
set lengths {}
set stitched [dict create]
set k 0
foreach chain $chains clock $clocks {
  if {[llength $chain] == 0} { fail "scan chain $k is empty" }
  set last [lindex $chain end]
  if {[string match {*u_sync*stage1} [$last getName]]} { fail "chain $k ends on [$last getName]" }

  set in_port [$block findBTerm "scan_in\[$k\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_port connect $in_net
  }
  set in_buffer [port_buffer $in_port "scan_in_buffer_$k"]
  [$in_buffer findITerm A] connect $in_net
  set chain_net [odb::dbNet_create $block "scan_chain_${k}_in"]
  [$in_buffer findITerm Y] connect $chain_net

  set position 0
  foreach flop $chain {
    dict set stitched [$flop getName] 1
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $chain_net
    puts $listing "$k $position $clock [$flop getName]"
    set chain_net [output_net $flop]
    incr position
  }

  set out_port [$block findBTerm "scan_out\[$k\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out_net_$k"]
  $out_port connect $out_net
  set out_buffer [port_buffer $out_port "scan_out_buffer_$k"]
  [$out_buffer findITerm A] connect $chain_net
  [$out_buffer findITerm Y] connect $out_net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [lindex [$old_net getITerms] 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    odb::dbNet_destroy $old_net
    set old_net NULL
    if {[string match BUF* $master]} {
      set old_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    } elseif {[string match TIELO* $master]} {
      odb::dbInst_destroy $inst
    }
  }
  lappend lengths [llength $chain]
  incr k
}
close $listing

# Every scan flop in a chain. Its SI may still share the D net, where the flop before it in the
# chain also drives its D directly.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $stitched [$inst getName]]} { fail "[$inst getName] is not stitched" }
}

global_connect
# Chain neighbours on different clock nets
set crossings 0
foreach chain $chains {
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]
    if {$previous ne [[[lindex $chain $i] findITerm CLK] getNet]} { incr crossings }
  }
}
puts "stitch: chain lengths $lengths, $crossings neighbours on different clock nets"
write_db $build_dir/stitch.odb
