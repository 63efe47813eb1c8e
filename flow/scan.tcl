# Scan flop replacement
source flow/load.tcl
load_checkpoint pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Each DFFHQN becomes the SDFH of its drive on the database, because OpenROAD's scan_replace fails
# on this kit. SI takes the D net until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $name]} continue
  set scan_master [$db findMaster [dict get $scan_swap $name]]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${flop_name}__scan"]
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm SI] connect $data
  [$scan_flop findITerm CLK] connect $clock
  if {$output ne "NULL"} { [$scan_flop findITerm QN] connect $output }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Only the reset synchronizers keep plain flops
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] && ![string match DFFASRHQN* $name]} { lappend plain [$inst getName] }
}
if {[llength $plain]} { fail "flops left without scan: [lrange $plain 0 9]" }

global_connect
puts "scan: $swapped flops replaced"
write_db $build_dir/scan.odb
