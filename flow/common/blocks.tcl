# Back-end session of a level with hardened blocks
source flow/common/backend.tcl

# Read both corners, each block by its view of that corner
# The SRAMs' one typical view serves both corners, but a block's fast view differs from its slow one by the
# whole of its clock tree.
proc read_corner_libraries {} {
  set memory_libs {}
  foreach lib $::macro_libs {
    if {$lib ni $::block_libs} {
      lappend memory_libs $lib
    }
  }
  define_corners ss ff
  foreach lib [concat $::slow_libs $memory_libs [dict get $::block_corner_libs slow]] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat [dict get $::corner_libs fast] $memory_libs [dict get $::block_corner_libs fast]] {
    read_liberty -corner ff $lib
  }
}

# Give the supply layers above the signal layers a resistance
proc set_layout_rc {} {
  source $::platform_dir/setRC.tcl
  if {[info exists ::supply_layer_resistance]} {
    dict for {layer resistance} $::supply_layer_resistance {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Take the global routing capacity out of the level's listed regions, and close the edge strips
proc set_region_adjustments {} {
  if {[info exists ::route_region_adjustments]} {
    foreach {layer adjustment region} $::route_region_adjustments {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
  if {[info exists ::route_edge_strip_layers]} {
    close_edge_strips $::route_edge_strip_layers
  }
  if {[info exists ::route_east_strip_layers]} {
    close_east_strip {*}$::route_east_strip_layers
  }
}

# Close the strips between each slice column and the die's north and south edges to the given layers
# The strips beyond the west column run from half the halo west of the column, where the west strip's rows end,
# to half the halo east of it, and those beyond the east column from half the halo west of the column to the
# die's east edge, since the east strip has no rows. The obstructions stay in the database, so that every later
# global and detailed route keeps out of the strips; a stage that starts from a database that has them adds none.
proc slice_columns {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tce_slice"} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
  }
  if {[llength $slices] != 4} {
    error "expected 4 slices, found [llength $slices]"
  }
  set slices [lsort -integer -index 0 $slices]
  return [list [lrange $slices 0 1] [lrange $slices 2 3]]
}

proc add_obstructions {boxes layers} {
  set block [ord::get_db_block]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set added 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $y0 || $x1 <= $x0} {
      continue
    }
    foreach name $layers {
      if {[list $name $x0 $y0 $x1 $y1] in $existing} {
        continue
      }
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} {
        error "no layer $name"
      }
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      incr added
    }
  }
  return $added
}

proc close_edge_strips {layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set half_halo [ord::microns_to_dbu [expr {$::macro_halo / 2}]]
  foreach side {west east} column [slice_columns] {
    set left [expr {min([lindex $column 0 0], [lindex $column 1 0]) - $half_halo}]
    set right [expr {$side eq "east" ? [$die xMax] : max([lindex $column 0 2], [lindex $column 1 2]) + $half_halo}]
    set bottom [expr {min([lindex $column 0 1], [lindex $column 1 1])}]
    set top [expr {max([lindex $column 0 3], [lindex $column 1 3])}]
    set strips [list [list $left [$die yMin] $right $bottom] [list $left $top $right [$die yMax]]]
    set added [add_obstructions $strips $layers]
    puts [format "Edge strips, %s column: %d obstructions added, north from y %.3f, south to y %.3f um, x %.3f to %.3f um" \
      $side $added [ord::dbu_to_microns $top] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $left] \
      [ord::dbu_to_microns $right]]
  }
}

# Close the strip east of the east column to the given vertical layers, but at the slices' pins
# The strip runs from the column's east edge to the die's east edge and over the column's height. Each pin on
# the column's east edge keeps a window of the given half height about it, where a via from its M4 stub can land.
proc close_east_strip {layers window} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set column [lindex [slice_columns] 1]
  set left [expr {max([lindex $column 0 2], [lindex $column 1 2])}]
  set bottom [expr {min([lindex $column 0 1], [lindex $column 1 1])}]
  set top [expr {max([lindex $column 0 3], [lindex $column 1 3])}]
  set window [ord::microns_to_dbu $window]
  set gaps {}
  foreach slice $column {
    set inst [lindex $slice 4]
    foreach iterm [$inst getITerms] {
      set box [$iterm getBBox]
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$box xMax] >= [lindex $slice 2]} {
        lappend gaps [list [expr {[$box yMin] - $window}] [expr {[$box yMax] + $window}]]
      }
    }
  }
  set boxes {}
  set y $bottom
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_bottom gap_top
    if {$gap_bottom > $y} {
      lappend boxes [list $left $y [$die xMax] $gap_bottom]
    }
    set y [expr {max($y, $gap_top)}]
  }
  if {$top > $y} {
    lappend boxes [list $left $y [$die xMax] $top]
  }
  set added [add_obstructions $boxes $layers]
  puts [format "East strip: %d obstructions added on %s from x %.3f um, %d pin windows" $added $layers \
    [ord::dbu_to_microns $left] [llength $gaps]]
}

# Split the clock leaves whose registers lie far apart
# Below a few hundred sinks the tree builder does not cluster a gated clock's registers, and its leaves can take
# registers from both ends of the spine (u_core.u_interleaver.captured, 136 um apart on one leaf in r31). The
# registers of such a leaf are halved along the longer side of their box until each part fits in span, a
# half-perimeter in um. The leaf buffer and the tree's dummy loads move to the first part, and each other part
# gets a buffer of the same master at its centre, fed from the leaf's input, so every part stays one stage
# below the same parent. A leaf that fits but has dummy loads is moved to its registers like any other, since
# pull_clock_leaves passes over it (40 um from its registers at u_core.u_interleaver.captured[103], r31).
proc split_spread_clock_leaves {span} {
  set limit [ord::microns_to_dbu $span]
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers {}
    set dummies {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend registers [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend dummies $inst
      } else {
        set driver ""
        break
      }
    }
    if {$driver ne "" && [llength $registers] > 1 && [[$driver getMaster] getName] in [list $::clock_buffer $::clock_buffer_strong]} {
      lappend leaves [list $driver $registers $dummies]
    }
  }

  set split 0
  set added 0
  set pulled 0
  foreach leaf $leaves {
    lassign $leaf driver registers dummies

    # Halve the parts that are too wide
    set parts {}
    set pending [list $registers]
    while {[llength $pending]} {
      set part [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set xs [lmap register $part {lindex $register 1}]
      set ys [lmap register $part {lindex $register 2}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$width + $height <= $limit || [llength $part] < 2} {
        lappend parts $part
        continue
      }
      set axis [expr {$width > $height ? 1 : 2}]
      set part [lsort -integer -index $axis $part]
      set half [expr {[llength $part] / 2}]
      lappend pending [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]
    }
    if {[llength $parts] == 1} {
      # Pull a leaf that has dummy loads, which pull_clock_leaves passes over
      if {[llength $dummies]} {
        set sum_x 0
        set sum_y 0
        foreach register $registers {
          incr sum_x [lindex $register 1]
          incr sum_y [lindex $register 2]
        }
        set x [expr {$sum_x / [llength $registers]}]
        set y [expr {$sum_y / [llength $registers]}]
        lassign [$driver getLocation] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $::clock_leaf_reach]} {
          $driver setLocation $x $y
          foreach dummy $dummies {
            $dummy setLocation $x $y
          }
          incr pulled
        }
      }
      continue
    }
    incr split

    # Place the leaf buffer and its dummy loads at the first part
    set centres {}
    foreach part $parts {
      set sum_x 0
      set sum_y 0
      foreach register $part {
        incr sum_x [lindex $register 1]
        incr sum_y [lindex $register 2]
      }
      lappend centres [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    }
    lassign [lindex $centres 0] x y
    $driver setLocation $x $y
    foreach dummy $dummies {
      $dummy setLocation $x $y
    }

    # Give each other part a buffer fed from the leaf's input
    set master [[$driver getMaster] getName]
    set feed [[$driver findITerm A] getNet]
    foreach part [lrange $parts 1 end] centre [lrange $centres 1 end] {
      set pins [lmap register $part {sta_pin [lindex $register 0]}]
      lassign $centre x y
      insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkspan -net_name clkspan_net
      set new_net [[lindex $part 0 0] getNet]
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      $new_net setSigType CLOCK
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $feed
      incr added
    }
    puts [format "Clock tree: %s split into %d parts of %s registers" [$driver getName] [llength $parts] \
      [join [lmap part $parts {llength $part}] /]]
  }
  puts "Clock tree: $split leaves split by spread, $added buffers added, $pulled leaves with dummy loads moved"
}

# Split the slow clock leaves that already have the strong buffer
# A second strong buffer on the leaf's input net takes the registers of the half that lies farther from the
# first, so both halves stay one stage below the same parent.
proc split_slow_clock_leaves {limit} {
  set split {}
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
    if {$driver eq "" || [[$driver getMaster] getName] ne $::clock_buffer_strong || $driver in $split} {
      continue
    }
    lappend split $driver

    # Halve the registers along the leaf's longer side
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set box [[sta::sta_to_db_pin $load] getBBox]
      lappend loads [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low_centre [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2}]
    set high_centre [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2}]
    set far $low
    if {abs($high_centre - $driver_at) > abs($low_centre - $driver_at)} {
      set far $high
    }
    set sum_x 0
    set sum_y 0
    foreach load $far {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]

    # Feed the new buffer from the leaf's own input
    set far_pins [lmap load $far {lindex $load 0}]
    insert_buffer -buffer_cell $::clock_buffer_strong -load_pins $far_pins -location [list $x $y] \
      -buffer_name clksplit -net_name clksplit_net
    set new_net [[sta::sta_to_db_pin [lindex $far_pins 0]] getNet]
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    $new_net setSigType CLOCK
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$driver findITerm A] getNet]
    puts [format "Clock tree: %s split, %d of %d registers to %s at (%.1f, %.1f) for %.1f ps at %s" \
      [$driver getName] [llength $far] [llength $loads] [$buffer getName] $x $y $slew [get_full_name $pin]]
  }
  puts "Clock tree: [llength $split] leaves split"
}

# Swap the combinational cells of the tightest setup paths to their SLVT twins
# A twin has the same footprint and pins, so no cell moves and the wires stay as routed. Each path is walked
# back from its endpoint to the register, SRAM or block that launches it, so registers, clock gates and the
# clock tree keep their flavour. Returns the number of cells swapped.
proc swap_setup_paths_to_slvt {margin} {
  set db [ord::get_db]
  set swapped {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin] {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        break
      }
      set inst [$db_pin getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master]} {
        break
      }
      if {$inst in $swapped || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        lappend swapped $inst
      }
    }
  }
  return [llength $swapped]
}

# Clock arrival at each block's clock pins, in ps
proc report_block_clock_arrival {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::block_masters} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![llength [get_property $pin clocks]]} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        set line "Clock block [get_full_name $pin] $clock:"
        dict for {corner time} $corners {
          append line [format " %s %.1f ps" $corner [expr {1e12 * $time}]]
        }
        puts $line
      }
    }
  }
}

# Run a common stage script in this session
# Its first command sources the common setup, which would define the corner reading again, so that line is
# left out. Each further edit replaces a text that must occur exactly once.
proc run_common_stage {name {edits {}}} {
  set script flow/common/$name.tcl
  set stream [open $script]
  set text [read $stream]
  close $stream
  foreach {old new} [concat [list "source flow/common/backend.tcl\n" ""] $edits] {
    set at [string first $old $text]
    if {$at < 0 || $at != [string last $old $text]} {
      error "$script: expected exactly one '[string trim $old]'"
    }
    set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
  }
  uplevel #0 $text
}
