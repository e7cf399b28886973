# Top level settings

# Synthesis
set top tce_top
set clock_period 943
set macro_masters {fakeram_256x128 fakeram_256x64}

# Hardened slice
# The top reads the slice as a block, by the abstract and the timing views that the slice flow writes.
set block_masters {tce_slice}
set block_dir [file join [file dirname $build_dir] tce_slice]
set block_lefs [list [file join $block_dir tce_slice.lef]]
set block_libs [list [file join $block_dir tce_slice_slow.lib]]
set block_corner_libs [dict create]
foreach view {slow typical fast} {
  dict set block_corner_libs $view [list [file join $block_dir tce_slice_$view.lib]]
}
set block_gds [list [file join $block_dir eco.gds]]

# Constraints
set sdc_files {
  func constraints/tce_top_func.sdc
  shift constraints/tce_top_shift.sdc
}
# The back end works in the functional mode, and one stage after the tree repairs hold in shift mode.
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]

# Floorplan
# The common stage sizes a provisional core from these three, and flow/tce_top/floorplan.tcl lays the
# outline out again around the slices and the spine.
set core_utilization 0.50
set core_aspect 1.0
set core_margin 1.08
set macro_halo 2.16
set floorplan_script flow/tce_top/floorplan.tcl

# Pins
# The corner keepout covers the scan strip's stretch of the north edge, so that the stream pins, kept
# off the slices that stand flush with that edge, fall on the spine.
set pin_file flow/tce_top/pins.csv
set pin_layers {east M4 west M4 north M5 south M5}
set pin_length 0.384
set pin_corner_keepout 12.0

# Taps and power grid
set tap_distance 25
set pdn_script flow/tce_top/pdn.tcl

# Routing
# M1 holds the cell pins and rails, M8 and M9 carry power alone.
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# Scan
# Chains 0 to 31 run through the slices, so the top's own chains start at 32, six on core_clk and two
# on fab_clk. The reset synchronizers stay out of the chains.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_first_chain 32
set scan_chains {core_clk 6 fab_clk 2}
set scan_exclude {*u_reset_sync.stages*}
set case_ports {scan_en scan_mode}
set clock_gate_overrides {scan_mode}

# Placement
set place_density 0.60
# Nearly four fifths of the core is slices and SRAMs. On the default grid of bins, cells that the initial
# placement drops onto a macro stall the spreading until the placer diverges near 20% overflow, and a
# coarser grid lets them out.
set place_options {-bin_grid_count 128}
# The mirroring pass orders its candidates by a table keyed on object addresses, so equal nets are taken in a
# different order from one session to the next. From one placed database, four sessions mirrored 13,155 to
# 13,157 cells, and the top's layout then differed in every later stage (r32). The top goes without it, for
# about 1.4% of its wire length.
set mirror_cells 0

# Back end: clock tree, routing and finishing

# Clock tree
# The slices stay on the tree, which balances their clock pins against the tree paths of their views.
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
# SRAM clock lead over the registers that drive each SRAM, at FF, in ps: least, target, most
# The SRAM inputs need 50 ps of hold (55 ps with the derate of the typical-only views) plus the 8 ps
# uncertainty, against about 30 ps of clock-to-output at FF from a register beside them. A lead of 25 ps
# leaves about 10 ps to the data path, and costs about 45 ps of setup at SS on register-to-SRAM paths.
set macro_clock_reference drivers
set macro_clock_lead {
  fakeram_256x128 {10 25 40}
  fakeram_256x64 {10 25 40}
}
# A leaf buffer is kept within this distance of its registers' centre, in um
set clock_leaf_reach 20
# A leaf's registers fit in a box of this half-perimeter, in um, and a wider leaf is split
set clock_leaf_span 40
# Leaves whose registers see a slower edge than this at SS, in ps, get the stronger buffer. The limit of
# 60 ps is judged at TT on the routed clock, which reads slower than this placement estimate.
set cts_clock_slew_ss 55
set setup_margin 10
set hold_margin 10
# Setup margin on the global routes, in ps. The detailed route took 17 ps of setup off the global route's
# estimate on the compaction unit's pixel_mask to queue paths (+13.0 to -4.1 ps, r25), where one BUFx2 drives
# 19 loads over long wires, and the route repair's reroute moves those paths by up to 12 ps either way.
set global_route_setup_margin 35
set shift_hold_margin 20
set hold_buffer_percent 30

# Supply layers
# The platform gives M8 and M9 no resistance, which stops a drop analysis of the grid, so the back-end
# sessions set the extraction rules' values.
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Global route
# Over the slices only M7 is free, so it keeps the stock share of its tracks.
set layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# Keep the long wires east of the core column off M2 and M3
# The scan pins of u_slice1 and u_slice3 face the die's east edge, where no rows lie, so each of their wires
# runs 110 to 160 um around the slice before it reaches a cell. Extraction reads about 30 ohm/um on M2 and 18 on
# M4, and u_slice3/scan_out[5] left 337 ps of slew at SS after 112 um of M2 (r21). East of x = 235 um only these
# wires run, so the global router gets no M2 or M3 tracks there and takes them up to M4 and above. The region
# starts a gcell east of the rows, whose cells keep their M2 and M3 access.
#
# Keep the channels between the upper and lower slices on M6
# The channels have no rows, and only scan wires cross them. Chain 36's scan output left 344.1 ps of slew at SS
# after 115 um of M4 in the western channel, where no buffer can stand (r34), and the platform's wire figures give
# M6 0.58 times the resistance of M4 per um. The global router gets no M2 or M4 tracks in either channel, from about
# 5 um inside each end, so the horizontal runs take M6. Each region reaches one gcell (0.57 um) past the channel's
# edges over the slices, where no track is free anyway, because with its edges on the channel's gcells the router
# still gave M2 or M4 tracks in the edge gcells to six wires.
set route_region_adjustments {
  M2 1.0 {235.0 0.0 345.6 206.55}
  M3 1.0 {235.0 0.0 345.6 206.55}
  M2 1.0 {17.1 99.75 117.42 108.87}
  M4 1.0 {17.1 99.75 117.42 108.87}
  M4 1.0 {235.41 99.75 334.02 108.87}
}

# Keep the wires that cross a slice column off the die's north and south edges
# A wire between the spine and the outer side of a slice column has two ways round the column's slice: through
# the channel, or along the die's edge beyond the slice. The routers took the edge for pins far from the channel:
# up to 101 um of M3 along the spine and 113 um of M4 along the edge to u_slice1/scan_in[7], which read 393 ps at
# SS (r39), and about 300 um of M2 and M3 from the western channel's spine end round u_slice0 or u_slice2 to the
# scan strip, up to 604 ps (r45). A region adjustment can't close the edge strips, because the global router
# leaves a region's first and last gcell rows at their capacity, and these strips are the die's edge rows (r42
# still ran 147 to 160 um of M4 along the north edge). Routing obstructions on the horizontal signal layers close
# them instead, for the global and the detailed router alike: beyond the west column from half the halo west of
# the column, where the scan strip's rows end, to half the halo east of it, and beyond the east column from half
# the halo west of the column to the die's east edge.
set route_edge_strip_layers {M2 M4 M6}

# Run the wires up and down the east strip on M7
# u_slice1/scan_out[5] drives its wire 89 um down the east strip on M5 and 114 um through the eastern channel on
# M6 to the spine, and read 326 ps at SS at its load (r45); no buffer can stand on the way, since neither the strip
# nor the channel has rows. The platform's wire figures give M7 0.65 times the resistance of M5 per um, and M3
# has about twice M5's. Routing obstructions on M3 and M5 cover the strip over the column's height, except a
# window 0.5 um above and below each of the slices' signal pins on their east edge, where a via from the pin's M4
# stub lands, so that the vertical runs take M7.
set route_east_strip_layers {{M3 M5} 0.5}

# Give the repair's incremental routes all of M6
# With the common 15% derating the global router finds about 50 tracks of M6 through the western channel, and
# about 50 wires cross it there, in the first global route as after the repair's channel buffers. The repair's
# incremental route, which reroutes only the edited nets, then found no way through the channel for some of its
# runs: r45 took three round the slice along the die's edge, and with the edge strips closed it stopped
# (GRT-0232, r47). The channel holds about 100 free M6 tracks, so the repair's incremental routes take M6 at its
# full capacity; the detailed router routes every net again from these guides.
set route_repair_layer_adjustments {M6 0.0}

# Slew aim on routed wires, in percent below the limit
set route_slew_margin 20

# Detailed route
# The slices' sign-off has ended by the time the top reaches detailed routing, so the router takes
# most of the machine's 15 cores.
set route_threads 12

# Repair on the routed layout
# Paths under this setup slack at the start, in ps, get SLVT cells. The reroute moves the compaction paths by
# up to 12 ps either way (r25 to r27).
set route_setup_margin 30
# One repair serves both modes, so it takes the shift stage's hold margin, in ps.
set route_hold_margin 20
# The scan inputs' data is taken this much earlier in shift mode, in ps. The flat timing's reference register
# arrived 32.3 ps ahead of the top's (458.0 against 490.3 ps at SS), and scan_in[35] missed hold there by
# 12.9 ps while the top's sign-off read +19.4 ps (r25).
set route_input_hold_leads [list core_clk 40 {} fab_clk 40 {scan_in[38] scan_in[39]}]
for {set chain 0} {$chain < 38} {incr chain} {
  lset route_input_hold_leads 2 [concat [lindex $route_input_hold_leads 2] [list "scan_in\[$chain\]"]]
}
set clock_buffer_strong BUFx16f_ASAP7_75t_$primary_vt
# Leaves whose registers see a slower edge than this at SS, in ps, are strengthened or split. The slew is
# judged before the repair routes the whole top again, and that reroute slowed an unsplit capture-clock leaf
# from under 62 ps to 78.1 ps at SS (r29). Sign-off's TT figure reads about 0.91 of the SS one, so the aim
# leaves room for that step below the limit of 60 ps at TT.
set route_clock_slew_ss 45

# Finishing
set fill_cells [list FILLERxp5_ASAP7_75t_$primary_vt FILLER_ASAP7_75t_$primary_vt]
# The SRAM views have no layout, so their cells stay empty in the GDS.
set gds_allow_empty {fake.*}
