# Placement
source flow/common/openroad.tcl
load_stage place_global
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design
detailed_placement
estimate_parasitics -placement

# Setup at the slow corner
repair_timing -setup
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

# Reports
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $build_dir/reports/place_setup.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $build_dir/reports/place_setup_internal.rpt
utl::teeFileBegin $build_dir/reports/place_summary.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_utilization
report_vt_share
utl::teeFileEnd

save_stage place
write_def $build_dir/place.def
