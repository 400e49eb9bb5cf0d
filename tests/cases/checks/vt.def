VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fast_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 1080 ) ;
COMPONENTS 4 ;
- cell0 INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- cell1 INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- cell2 INVx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
- cell3 INVx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS
END DESIGN
