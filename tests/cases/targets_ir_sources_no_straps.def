VERSION 5.8 ;
# Top grid without the M7 straps over the slices, so no slice supply pin is joined, which ir_sources.py must reject
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 345600 206550 ) ;
VIAS 1 ;
    - via6_7_544_288_3_7_80_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 48 48  + ENCLOSURE 11 48 16 11  + ROWCOL 3 7  ;
END VIAS
COMPONENTS 4 ;
    - u_slice0 tce_slice + FIXED ( 11880 108000 ) N ;
    - u_slice1 tce_slice + FIXED ( 229608 108000 ) FN ;
    - u_slice2 tce_slice + FIXED ( 11880 2970 ) FS ;
    - u_slice3 tce_slice + FIXED ( 229608 2970 ) S ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 339500 1071 ) ( 339500 205479 )
      NEW M6 0 + SHAPE STRIPE ( 176000 98463 ) via6_7_544_288_3_7_80_80 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 336700 1071 ) ( 336700 205479 ) ;
END SPECIALNETS
END DESIGN
