VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN broken_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2000 ) ;
COMPONENTS 3 ;
- flop0 SDFHx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop1 SDFHx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- plain DFFHQNx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 1000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 3000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 4000 0 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( plain CLK ) ;
- scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
- link ( flop0 QN ) ( flop1 D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) ;
END NETS
END DESIGN
