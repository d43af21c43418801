VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS

MACRO INVx1_TEST
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.000 BY 1.000 ;
END INVx1_TEST

MACRO memory_test
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.000 BY 5.000 ;
END memory_test

MACRO lane_test
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 20.000 ;
END lane_test

END LIBRARY
