# Abstract of the top
source flow/common/openroad.tcl
read_db $::env(VIEW_DB)

# Write the abstract
# Every layer that the top uses, M8 and M9 with the supply straps among them, is blocked over the whole core,
# with the pins left open.
set lef_file $::env(VIEW_FILE)
write_abstract_lef -bloat_occupied_layers $lef_file
puts "Saved $lef_file"
