# Back-end session setup
source flow/common/openroad.tcl

# Silence the kit's corner mismatches
# The fast RVT library has XOR and half-adder arcs that the slow one lacks, and each macro reads its one typical
# view into both corners.
suppress_message STA 1111
suppress_message STA 1140

# Read both corners, the macros' typical views in each
proc read_corner_libraries {} {
  define_corners ss ff
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat [dict get $::corner_libs fast] $::macro_libs] {
    read_liberty -corner ff $lib
  }
}

# Load a stage with both corners and the clock tree in place
proc load_backend_stage {stage {tree_built 1}} {
  read_corner_libraries
  read_db $::build_dir/$stage.odb
  set ::clock_tree_built $tree_built
  read_constraints [dict get $::sdc_files $::flow_mode]
  set_layout_rc
  set_dont_use $::dont_use_layout
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Setup and hold at each corner, in ps
proc report_corner_slack {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set setup_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    set hold_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
    puts [format "Slack %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
      $label $corner $setup $setup_tns $hold $hold_tns]
  }
}

# Clock arrival at the registers for each corner, in ps
proc report_clock_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {ss ff} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [expr {1e12 * [dict get $corners $corner]}]
      }
    }
    set times [lsort -real $times]
    puts [format "Clock %s %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $clock $corner [llength $times] [lindex $times 0] [lindex $times end] \
      [expr {1e12 * [dict get $means $corner]}] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

# Clock pins of the macros
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[llength [get_property $pin clocks]]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Take the macros' clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them far from their registers. Each pin is
# noted with its net and disconnected, and the registers that the clock ports drive directly are noted as the
# leaves to hang the macros on later. Masters in skip stay on the tree.
proc take_macro_clocks_off_tree {{skip {}}} {
  set block [ord::get_db_block]
  set entries {}
  foreach pin [macro_clock_pins] {
    lassign [split [get_full_name $pin] /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] getName] in $skip} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    lappend entries [list $iterm [$iterm getNet]]
  }
  set sinks [dict create]
  foreach entry $entries {
    set net [lindex $entry 1]
    if {[dict exists $sinks [$net getName]]} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      }
    }
    dict set sinks [$net getName] $registers
  }
  foreach entry $entries {
    [lindex $entry 0] disconnect
  }
  puts "Clock tree: [llength $entries] macro clock pins taken off the tree"
  return [list $entries $sinks]
}

# Timing pin of an instance terminal
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $name"
  }
  return $pin
}

# Mean clock arrival over a list of sta pins at one corner, in ps
# The search is brought up to date first, since the path queries below do not update it themselves.
proc register_clock_arrival {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      if {[dict exists $corners $corner]} {
        set total [expr {$total + 1e12 * [dict get $corners $corner]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no clock arrival at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# Clock each macro from a buffer of its own, ahead of its registers
# The buffer sits at the macro's clock pins, so the leaves keep light loads. Its feed starts at the input of the
# buffer that drives the nearest register leaf and climbs the tree one buffer at a time, as long as that brings
# the macro's lead at FF closer to its master's entry in macro_clock_lead. The lead gives the SRAM inputs their
# hold time, which buffers in the data paths would otherwise give. macro_clock_reference names the registers
# that the lead is taken over: "leaf", the registers of that nearest leaf, or "drivers", the registers that
# drive the macro's inputs, with the buffers legalized first, since a buffer moved off the macro's edge adds
# wire.
proc clock_macros_ahead {entries sinks} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set macros [dict create]
  foreach entry $entries {
    lassign $entry iterm root
    set macro [$iterm getInst]
    set name [string map {. _ / _} [$macro getName]]
    if {[dict exists $macros $name]} {
      $iterm connect [[[dict get $macros $name buffer] findITerm Y] getNet]
      continue
    }

    # Find the nearest register leaf
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf_driver ""
    set best inf
    foreach sink [dict get $sinks [$root getName]] {
      foreach other [[$sink getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$distance < $best} {
            set leaf_driver [$other getInst]
            set best $distance
          }
        }
      }
    }
    set feed $root
    set registers {}
    if {$leaf_driver ne ""} {
      set feed [[$leaf_driver findITerm A] getNet]
      if {$::macro_clock_reference eq "leaf"} {
        foreach other [[[$leaf_driver findITerm Y] getNet] getITerms] {
          if {[$other isInputSignal]} {
            lappend registers [sta_pin $other]
          }
        }
      }
    }

    # Find the registers that drive the macro's inputs
    if {$::macro_clock_reference eq "drivers"} {
      set inputs {}
      foreach other [$macro getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend inputs [sta_pin $other]
        }
      }
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set db_pin [sta::sta_to_db_pin $start]
        if {$db_pin eq "NULL" || $db_pin eq "" || [[$db_pin getInst] isBlock]} {
          continue
        }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $start]] {
          if {[get_property $clock_pin is_register_clock]} {
            lappend registers $clock_pin
          }
        }
      }
      if {![llength $registers]} {
        error "no register drives [$macro getName]"
      }
    } elseif {$::macro_clock_reference ne "leaf"} {
      error "macro_clock_reference is $::macro_clock_reference, not leaf or drivers"
    }

    # Place the buffer at the pins
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set macros $name [dict create buffer $buffer pin [sta_pin $iterm] registers $registers \
      feeds [list $feed] lead {} done [expr {$leaf_driver eq ""}] \
      bounds [dict get $::macro_clock_lead [[$macro getMaster] getName]]]
    puts "Clock tree: [$macro getName] is timed against [llength $registers] registers"
  }
  if {$::macro_clock_reference eq "drivers"} {
    detailed_placement
  }

  # Climb the tree while the lead falls short
  while {1} {
    estimate_parasitics -placement
    set moved 0
    dict for {name macro} $macros {
      if {[dict get $macro done]} {
        continue
      }
      set arrival [register_clock_arrival [list [dict get $macro pin]] ff]
      set lead [expr {[register_clock_arrival [dict get $macro registers] ff] - $arrival}]
      lassign [dict get $macro bounds] lead_min lead_target lead_max
      dict set macros $name lead [concat [dict get $macro lead] $lead]
      set feed [lindex [dict get $macro feeds] end]
      set driver ""
      foreach other [$feed getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$lead >= $lead_target || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        dict set macros $name done 1
        continue
      }
      set input [[dict get $macro buffer] findITerm A]
      $input disconnect
      set up [[$driver findITerm A] getNet]
      $input connect $up
      dict set macros $name feeds [concat [dict get $macro feeds] [list $up]]
      set moved 1
    }
    if {!$moved} {
      break
    }
  }

  # Keep the feed whose lead lies closest to the target, within the bounds where one does
  dict for {name macro} $macros {
    set leads [dict get $macro lead]
    lassign [dict get $macro bounds] lead_min lead_target lead_max
    if {![llength $leads]} {
      puts "Clock tree: [dict get $macro buffer] fed from the clock port"
      continue
    }
    set chosen 0
    set best inf
    for {set index 0} {$index < [llength $leads]} {incr index} {
      set lead [lindex $leads $index]
      set distance [expr {abs($lead - $lead_target)}]
      if {$lead >= $lead_min && $lead <= $lead_max && $distance < $best} {
        set chosen $index
        set best $distance
      }
    }
    if {$best == inf && $::macro_clock_reference eq "leaf"} {
      set chosen [expr {[llength $leads] - 1}]
    } elseif {$best == inf} {
      for {set index 0} {$index < [llength $leads]} {incr index} {
        set distance [expr {abs([lindex $leads $index] - $lead_target)}]
        if {$distance < $best} {
          set chosen $index
          set best $distance
        }
      }
    }
    set feed [lindex [dict get $macro feeds] $chosen]
    set input [[dict get $macro buffer] findITerm A]
    if {[$input getNet] ne $feed} {
      $input disconnect
      $input connect $feed
    }
    puts [format "Clock tree: %s fed from %s, %.1f ps ahead of its %s registers at FF (tried %s)" \
      [[dict get $macro buffer] getName] [$feed getName] [lindex $leads $chosen] $::macro_clock_reference \
      [join [lmap lead $leads {format %.1f $lead}] {, }]]
  }
  estimate_parasitics -placement
}

# Move each clock leaf buffer to its registers
# The tree builder can leave a leaf buffer tens of microns from the registers it drives (76 um at one
# interleaver leaf of the top in r09, which gave 77 ps of clock slew at TT). A buffer further than
# clock_leaf_reach from the centre of its registers is moved to that centre before the tree is legalized.
proc pull_clock_leaves {} {
  set reach [ord::microns_to_dbu $::clock_leaf_reach]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      } else {
        set count -1
        break
      }
    }
    if {$driver eq "" || $count <= 0 || [[$driver getMaster] getName] ne $::clock_buffer} {
      continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      $driver setLocation $x $y
      incr moved
    }
  }
  puts "Clock tree: $moved leaf buffers moved to their registers"
}

# Give the leaves whose registers see a slow clock edge at SS the stronger buffer
proc strengthen_slow_clock_leaves {limit} {
  set strong [[ord::get_db] findMaster $::clock_buffer_strong]
  set strengthened {}
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[$db_pin getInst] isBlock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    set driver ""
    foreach iterm [[$db_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq $::clock_buffer && $driver ni $strengthened} {
      $driver swapMaster $strong
      lappend strengthened $driver
      puts [format "Clock tree: %s to %s for %.1f ps at %s" [$driver getName] $::clock_buffer_strong $slew \
        [get_full_name $pin]]
    }
  }
  puts "Clock tree: [llength $strengthened] leaf buffers strengthened"
}

# Clock arrival at the macros' clock pins, in ps
proc report_macro_clock_arrival {} {
  set pins [macro_clock_pins]
  foreach corner {ss ff} {
    set times {}
    foreach pin $pins {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        lappend times [expr {1e12 * [dict get $corners $corner]}]
      }
    }
    set times [lsort -real $times]
    puts [format "Clock macros %s: %d pins, arrival %.1f to %.1f ps" $corner [llength $times] \
      [lindex $times 0] [lindex $times end]]
  }
}

# Timing summary of a stage
proc report_backend_stage {stage} {
  set reports $::build_dir/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt
  foreach corner {ss ff} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
  }
  utl::teeFileBegin $reports/${stage}_summary.rpt
  report_corner_slack $stage
  report_clock_arrival core_clk
  report_macro_clock_arrival
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_utilization
  report_vt_share
  utl::teeFileEnd
}
