# Flow settings for dfs_detector, by stage

# Design and platform
set design dfs_detector
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set threads 8

# Libraries at the slow corner
proc liberty_files {corner vt_list} {
  global lib_dir
  set date [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
  set files {}
  foreach vt $vt_list {
    dict for {group stamp} $date {
      set base $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib
      if {[file exists $base]} { lappend files $base } else { lappend files $base.gz }
    }
  }
  return $files
}
set vt_list {LVT SLVT}
set slow_libs [liberty_files SS $vt_list]
set fast_libs [liberty_files FF $vt_list]
set typical_libs [liberty_files TT $vt_list]

set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_256x32}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Cells kept out of synthesis and repair: DFFHQx4 has no scan twin, the others are the platform's
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL* *SRAM*}

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set utilization {base 0.49 short 0.54}
set aspect_ratio 2.0
set core_margin 1.08
set east_keepout 20.0
set macro_halo 2.0
set pin_channel 10.8
set min_channel 6.0
set south_pins_from 15.0
set south_pins_to 88.0
set log_row_from 90.0
set north_strip_margin 5.0

# Scan
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set chains_clk 7
set chains_pclk 1

# Routing
set signal_layers {M2 M7}
