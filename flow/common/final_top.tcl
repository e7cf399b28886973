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
write_db $build_dir/final.odb
puts "Saved $build_dir/final.odb"
