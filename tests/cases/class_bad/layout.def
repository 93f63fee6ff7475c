VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adccal ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
