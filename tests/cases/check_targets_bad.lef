VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pqs_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 108.540 BY 72.360 ;
END pqs_tile

END LIBRARY
