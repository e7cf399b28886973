# Top power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine's grid up to the M8 and M9 mesh
# M8 and M9 carry power alone, so their straps are made wide and close. The
# bumps of each rail stand 50 um apart, offset by a quarter pitch from the die
# centre (VDD to the south-west, VSS to the north-east), and each rail has an
# M9 strap every 5.6 um, close to 50 / 9 um. Aligning the VDD straps to the
# bump columns puts the VSS straps under the VSS bumps too, so that every
# 16 um bump covers three straps of its own rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_column [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu - 12.5}]
set m9_offset [expr {fmod($bump_column - [$core xMin] / double($dbu), 5.6)}]
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.752 -offset 2.0 -snap_to_grid
# M8 carries the slices' current sideways to the bump columns, so it is as wide as the deck allows with
# 1.0 um spacing.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 0.9
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper cuts for the rule deck
# The default via arrays put V6 cuts closer than the deck allows, and V8
# arrays under 1.6 um straps break its wide-via rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Cross the slices' M6 supply pins with M7
# The IR analysis draws a block's current at the middle of each of its pin
# shapes, so a VDD and a VSS strap straddle every slice's centre line. The
# pattern then falls on the same slice coordinates, to within one strap, in
# all four orientations.
set slice_width [expr {[[[ord::get_db] findMaster tce_slice] getWidth] / double($dbu)}]
# The slices' supply pins are split one pitch apart to match, so keep the two in step.
set slice_pitch 2.688
set slice_offset [expr {fmod($slice_width / 2 - 0.512, $slice_pitch)}]
define_pdn_grid -name slices -macro -cells tce_slice -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo] -starts_with POWER
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.48 -pitch $slice_pitch \
  -offset $slice_offset -snap_to_grid
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid slices -layers {M7 M8}

# Cross the SRAMs' M4 supply pins with M5
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram_256x64} \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
