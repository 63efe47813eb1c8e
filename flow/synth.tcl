# Synthesis
yosys -import
package require json
source flow/settings.tcl

set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Sources from the design description
set handle [open $::env(DESIGN_JSON)]
set description [json::json2dict [read $handle]]
close $handle
set top [dict get $description top]
set include_args {}
if {[dict exists $description inc] && [dict get $description inc] ne "null"} {
  foreach dir [dict get $description inc] { lappend include_args -I$dir }
}
set define_args {}
if {[dict exists $description defines] && [dict get $description defines] ne "null"} {
  foreach define [dict get $description defines] { lappend define_args -D$define }
}

# Cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# RTL, with the macros' Liberty views kept over any behavioral model
foreach file [dict get $description files] {
  read_verilog -sv -nooverwrite -defer {*}$include_args {*}$define_args $file
}
hierarchy -check -top $top

# Generic synthesis, no ABC and no adder map
scratchpad -set flatten.separator .
synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -run fine:check
opt_clean -purge

# Registers that hold a constant serve no function. Some inputs are constant only through logic
# (bit 1 of a square, for one): functional reduction in ABC finds those nodes, and opt_dff then
# removes the registers, which would otherwise reach the netlist as flops with a tied input.
# Removing one register can make the next one constant, so the pass repeats until none goes.
proc listed {selection file} {
  global top
  tee -q -o $file select -list $selection
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^$top/(.+)\$" $line -> name]} { lappend names $name }
  }
  close $handle
  return $names
}
set flops [llength [listed t:\$_*DFF* $out_dir/flops.txt]]
for {set pass 1} {$pass <= 5} {incr pass} {
  abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX -script "+strash;&get,-n;&fraig,-x;&put;map"
  opt_dff
  opt_clean -purge
  set remaining [llength [listed t:\$_*DFF* $out_dir/flops.txt]]
  puts "synth: constant register pass $pass, [expr {$flops - $remaining}] registers removed"
  if {$remaining == $flops} break
  set flops $remaining
}

# Flops keep their register names
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# Flop mapping: DFFHQN, and DFFASRHQN for the asynchronous resets
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set seq_lib [lsearch -inline [liberty_files SS LVT] *_SEQ_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# Logic mapping at the slow corner, for the core clock
setundef -zero
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set lib_args {}
foreach lib $slow_libs { lappend lib_args -liberty $lib }
# The default script turns fast adders back into ripple chains (about 36 ps a
# bit at SS), so map for delay with &nf at 700 ps instead
abc {*}$lib_args {*}$dont_use_args -script flow/abc_delay.script -constr $constraint_file

# Clean-up and ties
splitnets
opt_clean -purge
# One tie cell per constant pin, so that each sits beside its load
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Registers named like ports
# An output register takes its port's name, and the SPEF reader then reads the port net's inner
# node PORT:N as a pin of that register, so the port net loses its parasitics. NAME[i] becomes
# NAME_reg[i].
set ports [dict create]
foreach name [listed o:* $out_dir/ports.txt] { dict set ports $name 1 }
set renamed 0
yosys cd $top
foreach name [listed t:* $out_dir/cells.txt] {
  if {![regexp {^([^\[]+)(\[[0-9]+\])?$} $name -> base index]} continue
  if {![dict exists $ports $base]} continue
  yosys rename $name ${base}_reg$index
  incr renamed
}
yosys cd ..
puts "synth: $renamed registers renamed after their ports"

# Reports
set stat_args {}
foreach lib [concat $slow_libs $macro_libs] { lappend stat_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
tee -o $report_dir/synth_check.txt check

# Summary: cells, areas, flops and the SLVT share, from the statistics above
set counts [dict create cells 0 flops 0 slvt 0 macros 0]
set areas [dict create cells 0.0 macros 0.0]
set handle [open $report_dir/synth_stat.txt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+([0-9]+)\s+([0-9.Ee+-]+)\s+(\S+_ASAP7_75t_\S+|fake\S+)$} $line -> count area cell]} continue
  set kind [expr {[string match fake* $cell] ? "macros" : "cells"}]
  dict incr counts $kind $count
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {[regexp {^(DFF|SDF)} $cell]} { dict incr counts flops $count }
  if {[string match *_SL $cell]} { dict incr counts slvt $count }
}
close $handle
set summary [format "synth: %d cells, %.1f um2 cell area, %d flops, %d macros (%.1f um2), SLVT %.1f%%" \
  [dict get $counts cells] [dict get $areas cells] [dict get $counts flops] [dict get $counts macros] \
  [dict get $areas macros] [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
set handle [open $report_dir/synth_summary.txt w]
puts $handle $summary
close $handle
puts $summary

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
