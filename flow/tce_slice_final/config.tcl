# Final revision of the phase slice

# Base settings
source flow/tce_slice/config.tcl

# Frozen outline
# The final revision is placed into the base's core, 108.432 um x 95.310 um inside a 1.08 um margin (die
# 110.592 um x 97.470 um), so that the pins, macros and grid that the floorplan derives from it stay where
# the base has them.
set frozen_core {108.432 95.310}

