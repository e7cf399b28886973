# Top level, scan shift mode

# Times are in ps and loads in fF, the units of the cell libraries. The slices
# are hard macros timed by their own Liberty, so only top ports and leaf pins
# are named here.

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 37 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 37 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The top's SRAM macros have a typical view only, so their delays take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Test controls
# Shift mode holds scan_mode high, which keeps the synchronized resets released and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high, which selects the scan input of every chain flop.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fab_outside [at_mean_arrival fab_clk]
set core_outside [at_mean_arrival core_clk]

# Stream ports on fab_clk
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_input_delay {*}$fab_outside -max 3000 $stream_inputs
set_input_delay {*}$fab_outside -min 0 $stream_inputs
set_output_delay {*}$fab_outside -max 3000 $stream_outputs
set_output_delay {*}$fab_outside -min 0 $stream_outputs

# Sideband on core_clk
set_input_delay {*}$core_outside -max 3000 [get_ports sb_irq_ack]
set_input_delay {*}$core_outside -min 0 [get_ports sb_irq_ack]
set_output_delay {*}$core_outside -max 3000 [get_ports {sb_done sb_irq}]
set_output_delay {*}$core_outside -min 0 [get_ports {sb_done sb_irq}]

# Slice chains on core_clk
set slice_scan_inputs {}
set slice_scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend slice_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend slice_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 3000 $slice_scan_inputs
set_input_delay {*}$core_outside -min 0 $slice_scan_inputs
set_output_delay {*}$core_outside -max 3000 $slice_scan_outputs
set_output_delay {*}$core_outside -min 0 $slice_scan_outputs

# Top chains on their own clocks
# Chains 32 to 37 shift on core_clk and chains 38 and 39 on fab_clk, and the tester drives and samples
# each chain's pins on that chain's clock. A budget on the other clock would add a cross-clock hold
# check from scan_in to the first flop that needs the whole difference of the two trees in delay cells.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 32} {$chain < 38} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set fab_scan_inputs [get_ports {scan_in[38] scan_in[39]}]
set fab_scan_outputs [get_ports {scan_out[38] scan_out[39]}]
set_input_delay {*}$fab_outside -max 3000 $fab_scan_inputs
set_input_delay {*}$fab_outside -min 0 $fab_scan_inputs
set_output_delay {*}$fab_outside -max 3000 $fab_scan_outputs
set_output_delay {*}$fab_outside -min 0 $fab_scan_outputs

# Resets
set reset_ports [get_ports {core_rst_n fab_rst_n}]
# Each reset pin clears its own domain's reset synchronizer at once, so the pins
# are asynchronous in this mode too. They keep the functional bound.
set_max_delay 943 -ignore_clock_latency -from $reset_ports
# The release is synchronized, and scan_mode holds it while shifting, so the
# removal check at the asynchronous clear pins carries no information.
set_false_path -hold -from $reset_ports

# Gray pointers between core_clk and fab_clk
set fab_to_core_gray [get_cells -hier {*u_input_fifo*u_write_gray_sync*stage1* *u_output_fifo*u_read_gray_sync*stage1*}]
set core_to_fab_gray [get_cells -hier {*u_input_fifo*u_read_gray_sync*stage1* *u_output_fifo*u_write_gray_sync*stage1*}]
# The functional crossings still reach the first stages' data pins while the
# chains shift. They keep the functional bound of one core_clk period, clock
# latency aside, so that shift mode adds no repair to paths it never samples.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to $fab_to_core_gray
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fab_gray
# The first stage samples its scan input in this mode, so no hold check applies to the crossing.
set_false_path -hold -from [get_clocks fab_clk] -to $fab_to_core_gray
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fab_gray

# Link flags and the layer-end toggle
set fab_to_core_flags [get_cells -hier {*u_link_core*u_peer_up_sync*stage1* *u_sideband*u_layer_end_sync*stage1*}]
set core_to_fab_flags [get_cells -hier {*u_link_fab*u_peer_up_sync*stage1*}]
# These crossings keep the functional bound while the chains shift.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to $fab_to_core_flags
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fab_flags
# The first stage samples its scan input in this mode, so no hold check applies to the crossing.
set_false_path -hold -from [get_clocks fab_clk] -to $fab_to_core_flags
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fab_flags

# FIFO words
set fab_words [get_cells -hier {*u_input_fifo*g_entry*word*}]
set core_words [get_cells -hier {*u_output_fifo*g_entry*word*}]
# No register samples a stored word through the read multiplexer while the chains shift, so no hold check
# applies across the domains. The words get no maximum delay in this mode: the functional bound of two
# core_clk periods had caught their paths into scan_out, whose output budget is on both 10 ns clocks.
set_false_path -hold -from $fab_words -to [get_clocks core_clk]
set_false_path -hold -from $core_words -to [get_clocks fab_clk]
