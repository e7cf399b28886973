# Phase slice power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grids
# A bank is only 8.4 um wide, so the core grid's 5.4 um M5 pitch leaves one strap of each rail on its
# M4 supply pins, and that strap drew most of the slice's drop. The banks get straps of their own at half
# that pitch, which pdngen keeps to the span of the pins, clear of the M6 straps beside the halo.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# The weight SRAM is wide enough for the core grid's straps.
define_pdn_grid -name weights -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid weights -layers {M4 M5}

pdngen

# Split the supply pins at the top's straps
# The top's analysis draws a block's current at the middle of each of its pin shapes. With whole M6 straps
# as pins, the slice's current was drawn along its centre line, 25 um from the nearest bump column, and most
# of the top's drop (3.5% in r09) came from M8 carrying it there. Each M6 strap is therefore given as pin
# shapes one feed pitch long, each holding one crossing of the top's M7 straps over the slice, so the
# current is drawn where it enters. The numbers follow the top's grid over the slices: straps of 0.544 um
# at 0.48 um spacing, 2.688 um apart per rail, with one VDD and one VSS strap beside the slice's centre
# line. A shape's ends lie in the gap between two strap pairs, which mirrored copies leave free too.
set feed_pitch 2.688
set feed_pair 1.568
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set first_strap [expr {fmod($slice_width / 2 - 0.512, $feed_pitch)}]
set gap_middle [expr {fmod($first_strap + $feed_pair + ($feed_pitch - $feed_pair) / 2, $feed_pitch)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes 0
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      set cut [expr {$gap_middle + ceil(($x_min / double($dbu) - $gap_middle) / $feed_pitch) * $feed_pitch}]
      set start $x_min
      while {$start < $x_max} {
        set end [expr {min(round($cut * $dbu), $x_max)}]
        if {$end > $start} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer $start $y_min $end $y_max
          $bpin setPlacementStatus FIRM
          incr shapes
          set start $end
        }
        set cut [expr {$cut + $feed_pitch}]
      }
    }
  }
  puts "Supply pins: $net_name in $shapes shapes"
}
