# Flow settings

# Run context
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set threads $::env(THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Threshold voltages
# The first flavour gives the flip-flops, tie cells and clock buffers.
set vt_flavours {L R SL}
set primary_vt [lindex $vt_flavours 0]
set slvt_share_max 0.32

# Cell views
# The releases are those of the platform's corner lists, since the fast corner holds two SIMPLE RVT views.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set lib_releases {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set corner_libs [dict create]
foreach {view corner} {slow SS typical TT fast FF} {
  set libs {}
  foreach vt $vt_flavours {
    dict for {group release} $lib_releases {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  dict set corner_libs $view $libs
}
set slow_libs [dict get $corner_libs slow]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped for SDFH later.
set dont_use_synth {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_layout {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# Fixed cells
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]
set port_buffer BUFx2_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set place_site asap7sc7p5t

# Defaults that a level may override
set core_rows_step {1 0}
set pin_script flow/common/pins.tcl
set case_ports {}
set clock_gate_overrides {}
set scan_exclude {}
set scan_first_chain 0
set sync_first_stages {*_sync.stage1*}
set block_lefs {}
set block_libs {}
set place_options {}
set mirror_cells 1

# Level settings
source flow/$level/config.tcl

# Macro views
# The SRAMs have a typical view only, which serves every corner. Hardened blocks follow with their own views.
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}
lappend macro_lefs {*}$block_lefs
lappend macro_libs {*}$block_libs
