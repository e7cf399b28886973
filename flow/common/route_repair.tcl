# Timing repair on the routed layout
# Run once with FLOW_MODE=shift and then with FLOW_MODE=func, each in a session of its own because OpenSTA adds
# one SDC to another. Each run edits the routed database, routes the changed nets again and extracts.
source flow/common/blocks.tcl
set stage repair_$flow_mode
set start_stage [dict get {shift route func repair_shift} $flow_mode]
load_backend_stage $start_stage
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$start_stage.spef
}
report_corner_slack ${stage}_start

# Clock slew at the registers, worst over the corners, in ps
proc worst_register_clock_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}
puts [format "Clock slew %s_start: %.1f ps at %s" $stage {*}[worst_register_clock_slew]]

# Note each instance's master, to find what the repair adds and resizes
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Open the routing for edits
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Strengthen the clock leaves with slow edges
# The clock-pin slew limit is judged at the typical corner, which these sessions do not load. A leaf whose
# registers see more than route_clock_slew_ss at SS gets the stronger buffer, which leaves its place in the tree.
if {$flow_mode eq "func"} {
  set strong_master [[ord::get_db] findMaster $clock_buffer_strong]
  set strengthened {}
  foreach pin [all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[$db_pin getInst] isBlock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $route_clock_slew_ss} {
      continue
    }
    foreach iterm [[$db_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[[$driver getMaster] getName] eq $clock_buffer && $driver ni $strengthened} {
      $driver swapMaster $strong_master
      lappend strengthened $driver
      puts [format "Repair: %s to %s for %.1f ps at %s" [$driver getName] $clock_buffer_strong $slew \
        [get_full_name $pin]]
    }
  }

  # Repair slew and capacitance on the data wires
  repair_design -slew_margin $route_slew_margin -verbose
}

# Repair hold at both corners
repair_timing -hold -hold_margin [dict get $route_hold_margin $flow_mode] -max_buffer_percent $hold_buffer_percent \
  -verbose

# Find the added and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "Repair: [llength $changed] cells added or resized"

# Keep the routed layout as it is when nothing changed
# A detailed route of the whole top takes half an hour, so it runs only for real edits.
if {![llength $changed]} {
  global_route -end_incremental
  save_stage $stage
  file copy -force $build_dir/$start_stage.spef $build_dir/$stage.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
  report_backend_stage $stage
  exit
}

# Legalize the changed cells alone
# Every other cell is locked, so the legalizer moves none of them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {120 120}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clear the wires of every net on a changed cell
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Repair: rerouting [llength $touched] nets"
global_route -end_incremental -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

# Route the changed nets
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/${stage}_drc.rpt -output_maze $build_dir/${stage}_maze.log -verbose 1
set_thread_count $threads
set violations [drt::detailed_route_num_drvs]
puts "Detailed route: $violations violations"
if {$violations > 0} {
  error "the repair's route left $violations violations"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Checks
global_connect
check_placement -verbose
set legal_placement 1
source flow/common/check_layout.tcl

# Save before extraction, which drops the router's patches
save_stage $stage

# Time on the new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$stage.spef
}
puts [format "Clock slew %s: %.1f ps at %s" $stage {*}[worst_register_clock_slew]]
report_backend_stage $stage
