# Clock tree of a level with hardened blocks
source flow/common/blocks.tcl
load_backend_stage place 0
set block [ord::get_db_block]
estimate_parasitics -placement

# Buffer the scan controls
# Under the functional case analysis the resizer leaves scan_en and scan_mode alone, yet both switch in shift
# mode, and scan_en drives every scan flop.
unset_case_analysis [get_ports $case_ports]
repair_design -verbose
read_constraints [dict get $sdc_files $flow_mode]
detailed_placement

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead of their registers. They are
# hung on the register tree's leaves instead once it is built. The blocks stay on the tree, which balances
# their pins against the clock tree paths of their views.
set macro_clock_pins {}
foreach pin [macro_clock_pins] {
  lassign [split [get_full_name $pin] /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] in $block_masters} {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  lappend macro_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Note the registers that the clock ports drive directly
set direct_sinks {}
foreach entry $macro_clock_pins {
  set net [lindex $entry 1]
  if {[dict exists $direct_sinks [$net getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  dict set direct_sinks [$net getName] $sinks
}

# Build the tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -repair_clock_nets
report_cts

# Give each macro clock pin a buffer of its own beside the nearest register leaf
# Hung straight on a leaf, the two interleaver SRAMs (25 fF a pin) shared one leaf and slowed the clock edge of
# its registers to 122 ps. Each macro's buffer is fed from the net that feeds the nearest leaf buffer, so the
# macro is clocked at the depth of that leaf's registers, and the leaf keeps its own load.
set clock_master [[ord::get_db] findMaster $clock_buffer]
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_driver ""
  set best_distance inf
  foreach sink [dict get $direct_sinks [$root getName]] {
    set leaf [$sink getNet]
    foreach other [$leaf getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_driver [$other getInst]
          set best_distance $distance
        }
      }
    }
  }
  set feed $root
  if {$best_driver ne ""} {
    set feed [[$best_driver findITerm A] getNet]
  }

  # Place the buffer at the macro's clock pin, one buffer for all pins of a macro
  set macro [$iterm getInst]
  set name [string map {. _ / _} [$macro getName]]
  set buffer [$block findInst clkbuf_macro_$name]
  if {$buffer ne "NULL"} {
    $iterm connect [[$buffer findITerm Y] getNet]
    continue
  }
  set buffer [odb::dbInst_create $block $clock_master clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s/%s on its own %s, fed from %s" [$macro getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$feed getName]]
}

# Time against the built tree
# The port budgets count from the registers' mean clock arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints [dict get $sdc_files $flow_mode]
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_corner_slack tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Checks
global_connect
check_placement -verbose
set legal_placement 1
source flow/common/check_layout.tcl

report_backend_stage cts
report_block_clock_arrival
save_stage cts
