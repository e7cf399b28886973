# Timing view of the top at one corner
source flow/common/blocks.tcl
set view $::env(VIEW)

# Read the one corner, the slices by the views handed off with them
# The top's settings name the base slice's views, which the final revision must not take, so the slice is read
# from SLICE_DIR instead.
set memory_libs {}
foreach lib $macro_libs {
  if {$lib ni $block_libs} {
    lappend memory_libs $lib
  }
}
set slice_lib [file join $::env(SLICE_DIR) tce_slice_$view.lib]
foreach lib [concat [dict get $corner_libs $view] $memory_libs [list $slice_lib]] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Read the functional constraints without the driving cell
# write_timing_model counts an input's driving cell into every arc, and the SoC drives the pins with cells of its own.
set sdc [dict get $sdc_files func]
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
set view_sdc [file join $::env(WORK_DIR) ${top}_$view.sdc]
set stream [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $stream $line
  }
}
close $stream
set ::clock_tree_built 1
read_constraints $view_sdc

# Time the scan controls too
# The functional mode holds scan_en and scan_mode, which would leave those pins without arcs in the view.
foreach port $case_ports {
  unset_case_analysis [get_ports $port]
}
set_layout_rc

# Time the routed top on the hand-off's parasitics of this corner, with the tree propagated
read_spef $::env(TOP_SPEF)
set_propagated_clock [all_clocks]

# Write the view
set lib_file $::env(VIEW_FILE)
write_timing_model -library_name ${top}_$view -cell_name $top $lib_file

# Find the slew limits of the inputs
# Their search runs after the model is written, since one run before it changed the model's clock-to-output
# arcs by up to 15 ps at SS.
source flow/common/view_limits.tcl
set slew_limits [input_slew_limits]

# Drop the supply pins
# The model lists the supply ports as signal inputs, which neither the RTL nor the abstract has as such.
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
  if {$depth == 0 && !([regexp {^\s*pin\("(\w+)"\) \{} $line -> pin] && $pin in $supplies)} {
    lappend kept $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    incr dropped
    set group {}
  }
}
if {$dropped != [llength $supplies]} {
  error "$lib_file: dropped $dropped supply pins, expected [llength $supplies]"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $kept "\n"]
close $stream

# Give the inputs their slew limits
add_input_slew_limits $lib_file $slew_limits
puts "Saved $lib_file"
