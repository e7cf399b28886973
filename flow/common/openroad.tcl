# OpenROAD session setup
source flow/common/settings.tcl
source flow/common/test_mode.tcl
set_thread_count $threads

# Silence the kit's output-pin timing groups, which OpenSTA ignores
suppress_message STA 1212

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Read an SDC and stop on any warning
# A pattern that matches nothing only warns in OpenSTA, so the warnings of the read are collected and turned into an error.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings\n[join $warnings \n]"
  }
  if {[dict exists $::sdc_files shift] && $sdc eq [dict get $::sdc_files shift]} {
    release_clock_gate_overrides $::clock_gate_overrides
  }
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc set_layout_rc {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints [dict get $::sdc_files $::flow_mode]
  set_layout_rc
  set_dont_use $::dont_use_layout
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  puts "Saved $::build_dir/$stage.odb"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Cell and macro area in um2
proc instance_areas {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# Utilization in the project's figure and in signoff's
proc report_utilization {} {
  set block [ord::get_db_block]
  lassign [instance_areas] cell_area macro_area
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  puts [format "Utilization: %.1f%% of the core less macros (cells %.1f um2, core %.1f um2, macros %.1f um2)" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
  puts [format "Utilization: %.1f%% with macros, as signoff counts it" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts [format "Utilization: %.1f%% of the rows outside the halos" [expr {100 * $cell_area / $row_area}]]
}

# Share of each threshold voltage among the cells
proc report_vt_share {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      dict incr counts $vt
      incr total
    }
  }
  set line "Threshold voltage:"
  dict for {vt count} $counts {
    append line [format " %sVT %.1f%%" $vt [expr {100.0 * $count / $total}]]
  }
  puts "$line of $total cells"
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] / double($total) : 0.0}]
  if {$slvt > $::slvt_share_max} {
    error [format "SLVT is %.1f%% of the cells, over %.0f%%" [expr {100 * $slvt}] [expr {100 * $::slvt_share_max}]]
  }
}
