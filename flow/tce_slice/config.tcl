# Phase slice settings

# Synthesis
set top tce_slice
set clock_period 943
set macro_masters {fakeregfile_128x64 fakeram7_64x256}

# Constraints
set sdc_files {
  func constraints/tce_slice_func.sdc
  shift constraints/tce_slice_shift.sdc
}
set flow_mode func

# Floorplan
set core_utilization 0.51
# Growth of the cell area over the start that the floorplan check accepts
set utilization_growth_max 0.07
set core_aspect 1.15
set core_margin 1.08
# With this margin the north banks meet their M4 pin tracks on every eighth row only, and a core of
# 8n + 1 rows lets them end within a row of the north edge.
set core_rows_step {8 1}
# The bank macros are narrow, so every micron of halo costs about 4% of the rows.
set macro_halo 1.0
set floorplan_script flow/tce_slice/floorplan.tcl
set port_strip 6.0
set bank_channel_min 10.0
set pin_keepout 2.0
set weight_bank_gap 6.0

# Pins
set pin_file flow/tce_slice/pins.csv
set pin_layers {east M4 west M4 north M5 south M5}
set pin_length 0.2
set pin_corner_keepout 2.0

# Taps and power grid
set tap_distance 25
set pdn_script flow/tce_slice/pdn.tcl

# Routing
# M1 holds the rails and the cell pins, so signals start on M2 as in the kit's own flow.
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {core_clk 8}
set case_ports {scan_en scan_mode}
set clock_gate_overrides {scan_mode}

# Placement
set place_density 0.60

# Back end: clock tree, routing and finishing

# Clock tree
# The kit's clock wire estimate is 51 ohm/um, while M5, where the tree's trunks run, has about 19.
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_buffer_strong BUFx16f_ASAP7_75t_$primary_vt
# SRAM clock lead over the registers of the nearest leaf, at FF, in ps: least, target, most
# The SRAM inputs need 50 ps of hold (55 ps with the derate of the typical-only views) plus the 8 ps
# uncertainty, against about 30 ps of clock-to-output at FF from a register beside them. A lead of 25 ps
# leaves about 10 ps to the data path, and costs about 45 ps of setup at SS on register-to-SRAM paths.
# Taken over the registers that drive each SRAM instead, the lead left 4,702 hold buffers after the tree
# stage and 84 overflowing gcells at the weight SRAM's corner (r16), against 4,208 hold buffers in the end
# and a global route within 10 overflows over the nearest leaf (r10).
set macro_clock_reference leaf
set macro_clock_lead {
  fakeregfile_128x64 {10 25 40}
  fakeram7_64x256 {10 25 40}
}
# A leaf buffer is kept within this distance of its registers' centre, in um
set clock_leaf_reach 20
# Leaves whose registers see a slower edge than this at SS, in ps, get the stronger buffer. The limit of
# 60 ps is judged at TT on the routed clock, which reads slower than this placement estimate.
set cts_clock_slew_ss 55
set setup_margin 10
# Hold keeps a margin for the top's flat timing, which read 4 to 6 ps worse inside a block than alone.
set hold_margin 10
# Every SRAM input needs about five buffers of hold, which is more than the resizer's default share of 20%.
set hold_buffer_percent 40

# Global route
# M2 carries the supply rails and most pin access, and M3 the escapes from M2, so both keep more room for the
# detailed router. M4 to M6 lose their tracks under the straps and macro pins to the grid already.
set layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15}
# The final revision's first global route overflowed 67 gcells, one track each, at the corner between the
# weight SRAM and bank 0 (r15). The detailed router is left to clear them.
set route_overflow_max 100

# Detailed route
set route_threads 8

# Finishing
set fill_cells [list FILLERxp5_ASAP7_75t_$primary_vt FILLER_ASAP7_75t_$primary_vt]
# The SRAM views have no layout, so their cells stay empty in the GDS.
set gds_allow_empty {fake.*}
