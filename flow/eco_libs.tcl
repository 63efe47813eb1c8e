# RVT views, from the ECO stage on
# The ECO slows short paths by swapping cells to RVT in place, which the earlier stages never use.
# Every script that reads the ECO's database or a later one sources this after the settings.
set rvt_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
set vt_list {LVT SLVT RVT}
set slow_libs [liberty_files SS $vt_list]
set fast_libs [liberty_files FF $vt_list]
set typical_libs [liberty_files TT $vt_list]
lappend cell_lefs $rvt_lef

# The kit's RVT fast library names the arcs of XOR2, XNOR2 and HAxp5 unlike its slow one (STA-1111).
# The ECO never swaps to those three cells, so the warning is silenced in OpenROAD and in sta.
if {[llength [info commands suppress_message]]} { suppress_message STA 1111 } else { suppress_msg 1111 }

# Share of SLVT cells, which the specification limits to 35%, now with RVT in the count
proc report_vt_mix {stage} {
  global report_dir
  set counts [dict create L 0 SL 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavor]} { dict incr counts $flavor }
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
  set share [expr {100.0 * [dict get $counts SL] / max(1, $total)}]
  set line [format "%s: %d cells, %d LVT, %d SLVT (%.1f%%), %d RVT" $stage $total [dict get $counts L] \
    [dict get $counts SL] $share [dict get $counts R]]
  set handle [open $report_dir/vt_mix_$stage.txt w]
  puts $handle $line
  close $handle
  puts $line
  if {$share > 35.0} { fail "SLVT share $share% is over 35%" }
}
