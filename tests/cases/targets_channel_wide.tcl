# South-west slice moved down to the die edge, which widens the west channel to 10.53 um
set inst [[ord::get_db_block] findInst u_slice2]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation $x 0
