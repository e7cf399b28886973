# Open scan input on one fab_clk flop
/u_link_fab\.u_control\.up_q\$_SDFF_PN0_ /,/;/s/\.SI([^)]*)/.SI(scan_open_si)/
