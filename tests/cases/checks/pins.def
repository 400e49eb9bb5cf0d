VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN north_pin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 2 ;
- fwd_valid + NET fwd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2000 0 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 5000 10000 ) N ;
END PINS
NETS 2 ;
- fwd_valid ( PIN fwd_valid ) ;
- res_valid ( PIN res_valid ) ;
END NETS
END DESIGN
