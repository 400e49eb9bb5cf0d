VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN high_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
- driver INVx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- load INVx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
END COMPONENTS
PINS 1 ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M7 ( -32 0 ) ( 32 200 ) + PLACED ( 5000 0 ) N ;
END PINS
NETS 2 ;
- across ( driver Y ) ( load A )
  + ROUTED M7 ( 1200 1200 ) ( 8200 * ) ;
- res_valid ( PIN res_valid ) ;
END NETS
END DESIGN
