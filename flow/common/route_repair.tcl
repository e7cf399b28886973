# Timing repair on the routed layout
source flow/common/blocks.tcl
set stage repair
set start_stage route

# Read the libraries into the scenes of both modes
# The functional mode keeps the corner names ss and ff, and the shift mode gets shift_ss and shift_ff with
# the same views. A mode is named before the corners are read, since the first named mode would otherwise
# replace the default one and leave its scenes behind.
set_mode func
read_corner_libraries
set memory_libs {}
foreach lib $macro_libs {
  if {$lib ni $block_libs} {
    lappend memory_libs $lib
  }
}
set_mode shift
define_scene shift_ss -mode shift -liberty [concat $slow_libs $memory_libs [dict get $block_corner_libs slow]]
define_scene shift_ff -mode shift \
  -liberty [concat [dict get $corner_libs fast] $memory_libs [dict get $block_corner_libs fast]]
read_db $build_dir/$start_stage.odb
set clock_tree_built 1

# Read the functional constraints
sta::set_cmd_scene [sta::find_scene ss]
read_constraints [dict get $sdc_files func]
set_propagated_clock [all_clocks]

# Read the shift constraints
# The SDCs budget the ports from the registers nearest the mean clock arrival over every scene that carries
# a clock. The functional clock ports are held at 0 during the read, so the shift budgets come from the shift
# scenes alone, as in a session of that mode. The list of ports with a reference pin is cleared first, because
# those ports get their delays again in the second mode.
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[get_property $clock sources]
}
set_case_analysis 0 $clock_sources
set ::clock_arrival::referenced {}
sta::set_cmd_scene [sta::find_scene shift_ss]
read_constraints [dict get $sdc_files shift]
set_propagated_clock [all_clocks]

# Repair the listed inputs' hold against an earlier budget
# In the flat netlist the slices' registers move the register nearest the mean clock arrival, from which the
# SDC budgets the ports, ahead of the top's own. A second, earlier minimum input delay from the same
# reference makes the hold repair see the flat netlist's arrival.
if {[info exists route_input_hold_leads]} {
  foreach {clock lead ports} $route_input_hold_leads {
    set_input_delay {*}[at_mean_arrival $clock] -min -add_delay [expr {-$lead}] [get_ports $ports]
    puts "Hold budget: [llength $ports] inputs on $clock $lead ps earlier"
  }
}
sta::set_cmd_scene [sta::find_scene ss]
unset_case_analysis $clock_sources

# Set up the layout and read the extraction into every scene
set_layout_rc
set_dont_use $dont_use_layout
set block [ord::get_db_block]
foreach scene [sta::scenes] {
  read_spef -corner $scene $build_dir/$start_stage.spef
}

# Setup and hold in every scene, in ps
proc report_scene_slack {label} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "Slack %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $name \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
report_scene_slack ${stage}_start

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

# Give the tightest setup paths their SLVT twins
# The detailed route takes 17 to 25 ps of setup off the global route's estimate on the compaction unit's
# pixel_mask to queue paths, and the reroute below moves them by up to 12 ps either way. The swap moves no
# cell, and the extraction is read again after each round, so the slack stays that of the routed wires.
if {[info exists route_setup_margin]} {
  for {set round 1} {$round <= 3} {incr round} {
    set count [swap_setup_paths_to_slvt $route_setup_margin]
    puts "Swap: $count cells to SLVT on paths under $route_setup_margin ps of setup slack, round $round"
    if {!$count} {
      break
    }
    foreach scene [sta::scenes] {
      read_spef -corner $scene $build_dir/$start_stage.spef
    }
  }
  report_scene_slack ${stage}_swap
}

# Note each instance's master, to find what the repair adds and resizes
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Open the routing for edits
# A level may give the repair's incremental routes layer adjustments of their own, over the common ones.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists route_repair_layer_adjustments]} {
  foreach {layer adjustment} $route_repair_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_region_adjustments
global_route -start_incremental

# Estimate the nets that the repair edits
# After read_spef the resizer has no source of parasitics, so it times a net that it creates or changes as a
# wire of no length (EST-0027), which left a 368 ps edge on a buffered scan output. With placement as the
# source, each edited net gets a Steiner estimate and every other net keeps its extraction. The global routes
# are no source here, because repair_design then builds its buffer trees from them and stops (RSZ-0074) on a
# net whose route misses a pin. repair_timing sets the routed source itself while every net is still routed,
# and then estimates its edits from their incremental global routes.
est::set_parasitics_src placement

# Strengthen or split the clock leaves with slow edges
# The clock-pin slew limit is judged at the typical corner, which this session does not load. A leaf whose
# registers see more than route_clock_slew_ss at SS gets the stronger buffer, which leaves its place in the tree,
# and one that already has it gets a second one beside it.
strengthen_slow_clock_leaves $route_clock_slew_ss
split_slow_clock_leaves $route_clock_slew_ss

# Buffer the wires that cross a slice column at the spine's end of its channel
# A wire between the spine and the far side of a slice column can cross the column only in the channel between
# its slices, which has no rows, so it runs along the spine to the channel, through it, and on along the far
# side. The resizer estimates such a wire as a straight line over the slices and buffers it near its driver:
# wire1393/A read 344 ps at SS in r36, fed from a buffer 38 um south of the channel. A buffer at the
# channel's spine end therefore takes over each such wire whose spine side reaches farther than the given reach
# from it, so the run through the channel is driven from, or ends at, the channel's own end. Where the far side
# has rows at the channel's other end (the scan strip), a second buffer there splits off the far side's run as
# well, since scan_in[29]'s wire up the strip and through the channel read 303 ps at SS in r38; a wire driven
# from the far side always gets it, so that its run through the channel starts at a buffer. A slice pin on the
# far side of a column without such rows (the east) drives its run itself, to the buffer at the spine end. The
# west column is taken first, so a wire that crosses both columns gets buffers at each channel. Each run through
# a channel is listed in channel_nets.
proc buffer_channel_crossings {buffer_cell reach} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tce_slice"} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centre_x [expr {([lindex [lsort -integer -index 0 $slices] 0 0] + [lindex [lsort -integer -index 2 $slices] end 2]) / 2}]
  set reach [ord::microns_to_dbu $reach]
  set count 0
  foreach side {west east} {
    set column {}
    foreach box $slices {
      if {($side eq "west") == ([lindex $box 0] < $centre_x)} {
        lappend column $box
      }
    }
    set column [lsort -integer -index 1 $column]
    lassign [lindex $column 0] left bottom right lower_top
    set upper_bottom [lindex $column 1 1]
    set column_centre [expr {($left + $right) / 2}]
    set clearance [ord::microns_to_dbu [expr {$::macro_halo + 0.5}]]
    set mouth_x [expr {$side eq "west" ? $right + $clearance : $left - $clearance - [$buffer_master getWidth]}]
    set mouth_y [expr {($lower_top + $upper_bottom) / 2}]
    set far_x [expr {$side eq "west" ? $left - $clearance - [$buffer_master getWidth] : $right + $clearance}]
    set far_rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $far_x && $far_x < [$box xMax] && [$box yMin] <= $mouth_y && $mouth_y < [$box yMax]} {
        set far_rows 1
      }
    }

    # Sort each wire's pins into the column's far side and the spine side
    set crossings {}
    foreach net [get_nets *] {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} {
        continue
      }
      set driver {}
      set far {}
      set near {}
      foreach pin [get_pins -of_objects $net] {
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far_side [expr {$side eq "west" ? $x < $column_centre : $x > $column_centre}]
        if {[$iterm isOutputSignal]} {
          set driver [list $pin $x $y $far_side [[$iterm getInst] isBlock]]
        } elseif {$far_side} {
          lappend far [list $pin $x $y]
        } else {
          lappend near [list $pin $x $y]
        }
      }
      if {![llength $driver]} {
        continue
      }
      lassign $driver driver_pin driver_x driver_y driver_far driver_block
      if {$driver_far} {
        set loads $near
        set spine_pins $near
      } else {
        set loads $far
        set spine_pins [list [lrange $driver 0 2]]
      }
      if {![llength $loads]} {
        continue
      }
      set farthest 0
      foreach pin $spine_pins {
        set distance [expr {abs([lindex $pin 1] - $mouth_x) + abs([lindex $pin 2] - $mouth_y)}]
        set farthest [expr {max($farthest, $distance)}]
      }
      if {$farthest <= $reach} {
        continue
      }
      set far_pins [expr {$driver_far ? [list [lrange $driver 0 2]] : $far}]
      set far_reach 0
      foreach pin $far_pins {
        set distance [expr {abs([lindex $pin 1] - $far_x) + abs([lindex $pin 2] - $mouth_y)}]
        set far_reach [expr {max($far_reach, $distance)}]
      }
      lappend crossings [list [lmap pin $loads {lindex $pin 0}] $driver_far \
        [expr {$far_rows && ($driver_far || $far_reach > $reach)}]]
    }

    # Drive each crossing from the channel's spine end, and its far side from the other end
    # The resizer appends a number to a new buffer's name, so each buffer is found as its loads' new driver.
    set far_count 0
    foreach crossing $crossings {
      lassign $crossing load_pins driver_far far_buffer
      set name channel_${side}_$count
      insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
        -location [list [ord::dbu_to_microns $mouth_x] [ord::dbu_to_microns $mouth_y]] \
        -buffer_name $name -net_name ${name}_net
      set spine_buffer [[[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getFirstOutput] getInst]
      if {$far_buffer} {
        set far_loads [expr {$driver_far ? [get_pins [$spine_buffer getName]/A] : $load_pins}]
        insert_buffer -buffer_cell $buffer_cell -load_pins $far_loads \
          -location [list [ord::dbu_to_microns $far_x] [ord::dbu_to_microns $mouth_y]] \
          -buffer_name ${name}_far -net_name ${name}_far_net
        incr far_count
      }
      lappend ::channel_nets [[$spine_buffer findITerm [expr {$driver_far ? "A" : "Y"}]] getNet]
      incr count
    }
    puts "Channel: [llength $crossings] wires across the $side column buffered at its channel's spine end,\
      $far_count of them at its far end too"
  }
}
set channel_nets {}
buffer_channel_crossings BUFx12f_ASAP7_75t_$primary_vt 20

# Repair slew and capacitance on the data wires, the channel runs aside
# The margin also covers the change of the edited nets from their estimates to the detailed route. The resizer
# estimates a channel buffer's wire as a straight line over the slice, so it would buffer it again from the spine,
# where the routers take the wire round the slice: with the slices' input limits, six wires from the eastern
# channel's mouth got a second buffer 20 to 28 um up or down the spine, and u_slice1/scan_in[5] read 407 ps at
# SS (r40). The channel runs are left to their own buffers while the resizer repairs the rest, and are open to
# the hold repair again after it.
foreach net $channel_nets {
  $net setDoNotTouch 1
}
repair_design -slew_margin $route_slew_margin -verbose
foreach net $channel_nets {
  $net setDoNotTouch 0
}

# Repair hold in both modes at both corners
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
report_scene_slack ${stage}_estimate
report_check_types -max_slew -max_capacitance -violators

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
# A detailed route of the whole top takes over half an hour, so it runs only for real edits.
if {![llength $changed]} {
  global_route -end_incremental
  save_stage $stage
  file copy -force $build_dir/$start_stage.spef $build_dir/$stage.spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $build_dir/$stage.spef
  }
  report_backend_stage $stage
  report_scene_slack $stage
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

# Clear the wires of every other signal net
# A kept wire beside a cell that legalization placed can leave a pin with no access point, which stops the
# router (DRT-1231 on u_output_fifo.g_entry[3].word[70]/SE, a net the repair did not touch). The router takes
# up every net again anyway, so each net is routed from its global route.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "Repair: cleared the wires of $cleared further nets"

# Route the changed nets
# The router takes up every net of the design again, so this is the stage's one detailed route.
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
foreach scene [sta::scenes] {
  read_spef -corner $scene $build_dir/$stage.spef
}
puts [format "Clock slew %s: %.1f ps at %s" $stage {*}[worst_register_clock_slew]]
report_backend_stage $stage
report_scene_slack $stage
