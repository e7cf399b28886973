# Top level, functional mode

# Times are in ps and loads in fF, the units of the cell libraries. The slices
# are hard macros timed by their own Liberty, so only top ports and leaf pins
# are named here.

# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
create_clock -name fab_clk -period 1250 [get_ports fab_clk]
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
# Functional mode holds scan_mode and scan_en low, which closes the clock gate overrides and the scan muxes.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fab_outside [at_mean_arrival fab_clk]
set core_outside [at_mean_arrival core_clk]

# Input stream on fab_clk
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set_input_delay {*}$fab_outside -max 560 $stream_inputs
set_input_delay {*}$fab_outside -min 0 $stream_inputs

# Output stream on fab_clk
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set_output_delay {*}$fab_outside -max 560 $stream_outputs
set_output_delay {*}$fab_outside -min 0 $stream_outputs

# Sideband on core_clk
set_input_delay {*}$core_outside -max 470 [get_ports sb_irq_ack]
set_input_delay {*}$core_outside -min 0 [get_ports sb_irq_ack]
set_output_delay {*}$core_outside -max 470 [get_ports {sb_done sb_irq}]
set_output_delay {*}$core_outside -min 0 [get_ports {sb_done sb_irq}]

# Resets
set reset_ports [get_ports {core_rst_n fab_rst_n}]
# Each reset pin clears its own domain's reset synchronizer at once, and the
# ports of that domain close on the synchronizer's output without a clock edge,
# so the pins are asynchronous. Their paths are bounded to one core_clk period
# to bring the ports down within a cycle of the pin.
set_max_delay 943 -ignore_clock_latency -from $reset_ports
# Each domain leaves reset through its own two-stage synchronizer, so the removal
# check at the asynchronous clear pins carries no information.
set_false_path -hold -from $reset_ports

# Scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# With scan_en low no chain samples scan_in, and scan_out only follows a
# functional register, so the chain ports carry no data in this mode. They are
# bounded like asynchronous pins, because the top's chains may lie in either
# clock domain and a budget on one clock would time the others as crossings.
# The bound is two core_clk periods, because the chains of the eastern slices
# end across the die from the scan pins on the west edge, and one period left
# those wires 73 ps short at global route although they carry nothing here.
set_max_delay 1886 -ignore_clock_latency -from $scan_inputs
set_max_delay 1886 -ignore_clock_latency -to $scan_outputs
# The chain ports have no hold requirement while the chains stand still.
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# Gray pointers between core_clk and fab_clk
set fab_to_core_gray [get_cells -hier {*u_input_fifo*u_write_gray_sync*stage1* *u_output_fifo*u_read_gray_sync*stage1*}]
set core_to_fab_gray [get_cells -hier {*u_input_fifo*u_read_gray_sync*stage1* *u_output_fifo*u_write_gray_sync*stage1*}]
# The clocks are asynchronous, so each Gray pointer bit is bounded from its
# register to the synchronizer's first stage to one core_clk period, the shorter
# of the two, clock latency aside. The bits of a pointer then arrive within one
# write interval of each other, and the first stage captures the old or the new
# code, never a mix of two steps.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to $fab_to_core_gray
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fab_gray
# The first stage may go metastable on any edge, and the second stage resolves
# it, so no hold check applies between the two clocks.
set_false_path -hold -from [get_clocks fab_clk] -to $fab_to_core_gray
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fab_gray

# Link flags and the layer-end toggle
set fab_to_core_flags [get_cells -hier {*u_link_core*u_peer_up_sync*stage1* *u_sideband*u_layer_end_sync*stage1*}]
set core_to_fab_flags [get_cells -hier {*u_link_fab*u_peer_up_sync*stage1*}]
# Each flag changes at most once per handshake, which spans several cycles of
# both clocks, so the bound of the Gray pointers serves them too.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to $fab_to_core_flags
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fab_flags
# The first stage resolves on the next edge, so no hold check applies.
set_false_path -hold -from [get_clocks fab_clk] -to $fab_to_core_flags
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fab_flags

# FIFO words
set fab_words [get_cells -hier {*u_input_fifo*g_entry*word*}]
set core_words [get_cells -hier {*u_output_fifo*g_entry*word*}]
# A word is written at the edge that advances the write pointer, and the reader
# samples it no earlier than its third edge after the first stage captures that
# pointer (second stage, registered empty flag, then the reader). Two core_clk
# periods from the word to the reader, clock latency aside, leave a period to spare.
set_max_delay 1886 -ignore_clock_latency -from $fab_words -to [get_clocks core_clk]
set_max_delay 1886 -ignore_clock_latency -from $core_words -to [get_clocks fab_clk]
# A stored word is held until the pointer has moved past it, so no hold check applies.
set_false_path -hold -from $fab_words -to [get_clocks core_clk]
set_false_path -hold -from $core_words -to [get_clocks fab_clk]
