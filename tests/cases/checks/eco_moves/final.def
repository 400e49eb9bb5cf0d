VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drifted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- gate0 NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
- gate1 NAND2x1_ASAP7_75t_R + PLACED ( 540 0 ) FS ;
- gate2 NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
- gate3 NAND2x1_ASAP7_75t_R + PLACED ( 1890 0 ) FS ;
- gate4 NAND2x1_ASAP7_75t_R + PLACED ( 2160 0 ) FS ;
- gate5 NAND2x1_ASAP7_75t_R + PLACED ( 2700 0 ) FS ;
- gate6 NAND2x1_ASAP7_75t_R + PLACED ( 3240 0 ) FS ;
- gate7 NAND2x1_ASAP7_75t_R + PLACED ( 4050 0 ) FS ;
- gate8 NAND2x1_ASAP7_75t_R + PLACED ( 4320 0 ) FS ;
- gate9 NAND2x1_ASAP7_75t_R + PLACED ( 4860 0 ) FS ;
- flop0 SDFHx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
END COMPONENTS
PINS 1 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 )
  + PLACED ( 4320 0 ) N ;
END PINS
END DESIGN
