# Floorplan
source flow/common/openroad.tcl

# Netlist and constraints
read_physical
read_libraries
read_verilog $build_dir/synth.v
link_design $top
read_constraints [dict get $sdc_files $flow_mode]

# Scan flops
source flow/common/scan_swap.tcl

# Outline from cell area
# The core is sized on the area after the scan swap, which the synthesized netlist lacks.
lassign [instance_areas] cell_area macro_area
set site [find_site $place_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_area [expr {$cell_area / $core_utilization + $macro_area}]
set core_rows [expr {int(ceil(sqrt($core_area / $core_aspect) / $row_height))}]
lassign $core_rows_step step remainder
while {$core_rows % $step != $remainder} {
  incr core_rows
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Keep a frozen outline
# A revision built into the base's outline takes the base's core instead of sizing its own.
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $place_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
set soft_blockages {}
source $floorplan_script

# Pins
source $pin_script

# Tie cells
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages
# They go in after the taps, because cut_rows would cut rows around them. The global placer keeps out of
# them, while buffers from later repairs may use them.
foreach region $soft_blockages {
  create_blockage -region $region -soft
}

# Power grid
source $pdn_script

# Checks
set legal_placement 0
source flow/common/check_layout.tcl

save_stage floorplan
