# Power grid
source flow/load.tcl
load_checkpoint floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Narrow M5 straps tie the rails to the M8 mesh, because M8 runs parallel to the
# rails and a direct stack from M2 to M9 would block M3 to M7 under every M9 strap. Their 2.7 um
# pitch halves the rail length of the stock grid, which held most of the estimated drop.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Cut pitches above M5 keep the via arrays at the deck's spacing (V6 and V8 in particular). A full
# stack under a 1.6 um M8 strap would land on M6 and M7 pads 1.5 um tall, over the deck's 0.64 um
# maximum M6 width (M6.W.2), so the stacks to M8 keep four cut rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps over each macro reach its M4 supply pins and the M8 mesh
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114 -max_rows 4

# Straps keep their full length, so the supply pins on them are the same in both revisions
pdngen -dont_add_pins -skip_trim

# Supply pins: rectangles on each M9 strap, from the core's south edge to a fixed height that lies
# below the short revision's north edge, so both revisions have the same pin shapes
source $::env(OUTLINE_FILE)
set pin_top [expr {round((2 * $core_margin + [dict get $core_height short] - $north_strip_margin) * $dbu)}]
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m9} continue
      if {[$wire getDY] < [$wire getDX]} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$wire xMin] [$wire yMin] [$wire xMax] [expr {min([$wire yMax], $pin_top)}]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} { fail "no M9 strap for the $net_name pins" }
  puts "$net_name: $count M9 pins up to y = [expr {$pin_top / double($dbu)}] um"
}

# Every supply pin connected
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Supply metal within the deck's widths
# M6 shapes must stay under 0.64 um across (M6.W.2), and stacks to M8 at four cut rows.
set widest [expr {round(0.64 * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getCutLayer] getName] in {V5 V6 V7} && [$params getNumCutRows] > 4} {
          fail "$net_name via [$via getName] has [$params getNumCutRows] cut rows"
        }
      } elseif {[[$box getTechLayer] getName] eq "M6" && min([$box getDX], [$box getDY]) > $widest} {
        fail "$net_name M6 shape [$box xMin] [$box yMin] [$box xMax] [$box yMax] is wider than 0.64 um"
      }
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $report_dir/power_grid_$net_name.rpt
}

write_db $build_dir/pdn.odb
