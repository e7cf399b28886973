# Timing view of a level at one corner
source flow/common/openroad.tcl
set view $::env(VIEW)
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set routed [expr {$view_source in {final eco}}]

# Read the one corner
# With several corners loaded, every view would take the slow corner's clock-to-output. The SRAMs'
# typical views serve every corner, with the SDC's 10% derate.
foreach lib [concat [dict get $corner_libs $view] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$view_source.odb

# Read the constraints without the driving cell
# write_timing_model counts an input's driving cell into every arc (25 ps on the port buffer), and the top
# drives the pins with cells of its own.
set sdc [dict get $sdc_files $flow_mode]
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
set view_sdc $build_dir/${top}_$view.sdc
set stream [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $stream $line
  }
}
close $stream
set ::clock_tree_built $routed
read_constraints $view_sdc

# Time the scan controls too
# The functional mode holds scan_en and scan_mode, which would leave those pins without arcs in the view
# that the top's shift mode reads.
foreach port $case_ports {
  unset_case_analysis [get_ports $port]
}
set_layout_rc

# Time the routed level on its extracted wires with the tree propagated
# Its arcs then carry the tree's insertion delay, and the clock pin's tree paths give that delay to the
# top's tree builder. A placed level has ideal clocks and estimated wires, so its view is an estimate.
if {$routed} {
  read_spef $build_dir/[expr {$view_source eq "eco" ? "eco" : "route"}].spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Write the view
set lib_file $build_dir/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $lib_file

# Find the slew limits of the inputs
# Their search runs after the model is written, since one run before it changed the model's clock-to-output
# arcs by up to 15 ps at SS. A placed level's clocks are ideal, so its clock inputs take the others' limit.
source flow/common/view_limits.tcl
set unchecked {}
if {!$routed} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend unchecked [get_full_name $source]
    }
  }
}
set slew_limits [input_slew_limits $unchecked]

# Drop the supply pins, and the clock tree paths of a placed level
# The model lists the supply ports as signal inputs, which neither the RTL nor the abstract has as such. A
# placed level has no clock tree, so its tree path would be the delay of the bare clock net (several ns),
# which OpenSTA under ideal clocks takes off every clock-to-output arc. Without it the view is one of ideal
# clocks.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set stream [open $lib_file]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set group {}
set depth 0
set dropped 0
foreach line $lines {
  if {$depth == 0 && !([regexp {^\s*pin\("(\w+)"\) \{} $line -> pin] && $pin in $supplies) &&
      ![regexp {^\s*timing\(\) \{} $line]} {
    lappend kept $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    if {[regexp {^\s*pin\(} [lindex $group 0]] || (!$routed && [regexp {_clock_tree_path;} [join $group]])} {
      incr dropped
    } else {
      lappend kept {*}$group
    }
    set group {}
  }
}
set expected [expr {[llength $supplies] + ($routed ? 0 : 2)}]
if {$dropped != $expected} {
  error "$lib_file: dropped $dropped groups, expected $expected"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $kept "\n"]
close $stream

# Give the inputs their slew limits
add_input_slew_limits $lib_file $slew_limits
puts "Saved $lib_file"
