# Phase slice ECO settings

# Parasitics from the sign-off run of the finished slice
set eco_parasitics $build_dir/../so_slice_final/parasitics

# Clock buffers for the SRAM clock pins
# The tree step gives every SRAM a clock buffer of its own, ahead of its registers, so none is added here.
# Each entry: buffer, new net, location in um, feed (leaf or trunk), load pins
set eco_clock_buffers {}

# Hold buffers
# Each entry: buffer, new net, cell, load pins
set eco_hold_buffers {}
