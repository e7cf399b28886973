# Back-end stage of a level with hardened blocks
source flow/common/blocks.tcl
set stage $::env(STAGE)

# Let legalization move a cell off a block
# The resizer can drop a buffer of a long wire in the middle of a slice, beyond the legalizer's default reach
# of 500 sites and 100 rows.
rename detailed_placement detailed_placement_near
proc detailed_placement {args} {
  detailed_placement_near -max_displacement {120 120} {*}$args
}

# Repair slew with a margin, and once more on the final global route
# The output FIFO's read select (115 loads on one BUFx10) met the slew limit on the global route and missed it
# by 50 ps on the extracted wires, so the resizer aims below the limit. Timing repair and the incremental
# routes leave a few long scan wires, which run around the slices from the die's edge, over the limit. The
# resizer runs again on the wires as finally routed, with the case analysis lifted as in the clock-tree stage,
# because scan_mode is one of those wires. The stage starts from the tree with its shift-mode hold repair.
# On the global routes the resizer legalizes its own buffers at the default reach, which fails for a buffer
# that it drops in the 1 um strip between a slice and the die's north edge (DPL-0036 on wire15536 and
# wire15531, 29 to 46 um from the nearest row, r23). Such a failure is legalized again at the longer reach,
# and the repair then runs once more.
set edits {}
if {$stage eq "global_route"} {
  set edits {
    "pin_access\n" "set_region_adjustments\npin_access\n"
    "load_backend_stage cts\n"
    "load_backend_stage cts_shift\n"
    "repair_design -verbose\n"
    "repair_design -slew_margin $route_slew_margin -verbose\n"
    "\n# Antennas\n"
    "
unset_case_analysis [get_ports $case_ports]
if {[catch {repair_design -slew_margin $route_slew_margin -verbose} message]} {
  if {![string match *DPL-0036* $message]} {
    error $message
  }
  puts \"Repair: legalizing with the longer reach after DPL-0036, then repairing again\"
  detailed_placement
  repair_design -slew_margin $route_slew_margin -verbose
}
read_constraints [dict get $sdc_files $flow_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_slew.rpt
estimate_parasitics -global_routing

# Antennas
"
  }
}

# Finish from the repaired route, with the blocks' layouts merged into the GDS
if {$stage eq "finish"} {
  set edits {
    "set cell_gds {}" "set cell_gds $block_gds"
    "load_backend_stage route\n" "load_backend_stage repair\n"
    "$build_dir/route.spef" "$build_dir/repair.spef"
  }
}

run_common_stage $stage $edits
report_block_clock_arrival
