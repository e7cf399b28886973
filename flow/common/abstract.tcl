# Abstract of a level
source flow/common/openroad.tcl
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
read_db $build_dir/$view_source.odb

# Write the abstract
# Every layer that the level uses is blocked, with the pins left open.
set lef_file $build_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Widen each obstruction to the outline
# The writer ends each obstruction at the outermost shape of the layout, which moves with the routing, so two
# layouts in one outline would get different abstracts, and a top routed against one could short to the other.
set stream [open $lef_file]
set text [read $stream]
close $stream
if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
  error "$lef_file: no SIZE line"
}
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
  error "$lef_file: no obstructions"
}
set obstructions [string range $text $obs_start $obs_end]
set rect_count [regsub -all {RECT [^;]*;} $obstructions "RECT  0 0 $width $height ;" widened]
if {$rect_count == 0} {
  error "$lef_file: no obstruction shapes"
}
set text [string replace $text $obs_start $obs_end $widened]
set stream [open $lef_file w]
puts -nonewline $stream $text
close $stream
puts "Abstract: $rect_count obstructions widened to 0 0 $width $height"
puts "Saved $lef_file"
