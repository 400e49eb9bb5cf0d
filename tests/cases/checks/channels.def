VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39440 84000 ) ;
COMPONENTS 2 ;
- west fakeram_256x128 + FIXED ( 0 0 ) FN ;
- east fakeram_256x128 + FIXED ( 22720 0 ) N ;
END COMPONENTS
END DESIGN
