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
# The blocks stay on the tree, which balances their pins against the clock tree paths of their views.
lassign [take_macro_clocks_off_tree $block_masters] macro_clock_pins direct_sinks

# Build the tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -repair_clock_nets
report_cts

# Time against the built tree
# The port budgets count from the registers' mean clock arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints [dict get $sdc_files $flow_mode]
set_propagated_clock [all_clocks]

# Split the leaves that span the spine
split_spread_clock_leaves $clock_leaf_span

# Clock the SRAMs ahead of their registers
clock_macros_ahead $macro_clock_pins $direct_sinks

# Legalize the tree
pull_clock_leaves
detailed_placement
estimate_parasitics -placement
strengthen_slow_clock_leaves $cts_clock_slew_ss
estimate_parasitics -placement
report_corner_slack tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
if {$mirror_cells} {
  optimize_mirroring
}
estimate_parasitics -placement

# Checks
global_connect
check_placement -verbose
set legal_placement 1
source flow/common/check_layout.tcl

report_backend_stage cts
report_block_clock_arrival
save_stage cts
