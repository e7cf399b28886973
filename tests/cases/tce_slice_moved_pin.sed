# Move pair_act[3] along the east edge to y 50.016 um
/^  PIN pair_act\[3\]$/,/^  END pair_act\[3\]$/s/RECT  \([0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/RECT  \1 50.016 \2 50.04 ;/
