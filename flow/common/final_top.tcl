# Final top database
source flow/common/settings.tcl

# Read the views with the final slice's abstract
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_lef $::env(FINAL_SLICE_LEF)

# Take the base top's layout
read_def $::env(BASE_DEF)

# Set the core as the floorplan does
# A DEF holds no core area, and the rows, which the slices and SRAMs cut, would give a smaller one.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [expr {int(round([ord::microns_to_dbu $core_margin]))}]
$block setCoreArea [odb::new_Rect [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set core [$block getCoreArea]
puts [format "Core: %.3f %.3f %.3f %.3f um" [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
write_db $build_dir/final.odb
puts "Saved $build_dir/final.odb"
