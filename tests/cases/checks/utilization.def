VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
COMPONENTS 8 ;
- flop0 SDFHx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop1 SDFHx2_ASAP7_75t_R + PLACED ( 1404 0 ) N ;
- flop2 SDFHx2_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop3 SDFHx2_ASAP7_75t_R + PLACED ( 1404 270 ) FS ;
- flop4 SDFHx2_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- flop5 SDFHx2_ASAP7_75t_R + PLACED ( 1404 540 ) N ;
- flop6 SDFHx2_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
- flop7 SDFHx2_ASAP7_75t_R + PLACED ( 1404 810 ) FS ;
END COMPONENTS
END DESIGN
