VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pqs_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 108.540 BY 72.360 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN good_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END good_out[1]
  PIN good_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END good_out[0]
  PIN bypass_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END bypass_out
  PIN shared_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END shared_out
  PIN port_enable_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END port_enable_out
  PIN inverted_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END inverted_out
  PIN other_bank_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END other_bank_out
  PIN hierarchy_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END hierarchy_out
  PIN open_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END open_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END pqs_tile

END LIBRARY
