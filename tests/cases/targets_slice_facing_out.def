VERSION 5.8 ;
# Slices of the top as placed, with u_slice1 in N, which turns its interface pins away from the spine
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 345600 206550 ) ;
PINS 0 ;
END PINS
COMPONENTS 4 ;
    - u_slice0 tce_slice + FIXED ( 11880 108000 ) N ;
    - u_slice1 tce_slice + FIXED ( 229608 108000 ) N ;
    - u_slice2 tce_slice + FIXED ( 11880 2970 ) FS ;
    - u_slice3 tce_slice + FIXED ( 229608 2970 ) S ;
END COMPONENTS
END DESIGN
