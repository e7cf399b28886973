# Final revision ECO settings

# The base's ECO settings serve the final revision unchanged.
source flow/eco/tce_slice.tcl

# Parasitics from the final revision's own sign-off run, where there is one
set eco_parasitics $build_dir/../signoff/tce_slice_final/parasitics
