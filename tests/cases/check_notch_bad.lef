VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pqs_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 108.540 BY 72.360 ;
  SYMMETRY X Y ;
  OBS
    LAYER OVERLAP ;
     RECT  0 0 108.54 36.18 ;
     RECT  0 36.18 54.27 72.36 ;
  END
END pqs_tile

END LIBRARY
