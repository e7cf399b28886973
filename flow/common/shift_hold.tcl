# Hold repair in shift mode
# Run with FLOW_MODE=shift, so that the session holds the shift constraints alone. The functional mode cuts the
# hold checks from the scan inputs and holds scan_en low, and OpenSTA adds one SDC to another, so these paths
# can only be repaired in a session of their own.
source flow/common/blocks.tcl
load_backend_stage cts
estimate_parasitics -placement
report_corner_slack shift_tree

# Repair hold at both corners
# Shift setup has most of the 10 ns period to spare, so the margin is wider than the functional one.
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
if {$mirror_cells} {
  optimize_mirroring
}
estimate_parasitics -placement
report_corner_slack shift_repaired

# Checks
global_connect
check_placement -verbose
set legal_placement 1
source flow/common/check_layout.tcl

report_backend_stage cts_shift
save_stage cts_shift
