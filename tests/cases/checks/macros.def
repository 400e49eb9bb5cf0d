VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN backs_facing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 36440 84000 ) ;
COMPONENTS 2 ;
- west fakeram_256x128 + FIXED ( 0 0 ) N ;
- east fakeram_256x128 + FIXED ( 19720 0 ) N ;
END COMPONENTS
END DESIGN
