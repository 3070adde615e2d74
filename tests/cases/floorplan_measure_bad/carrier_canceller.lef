# Outline of the partition abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO carrier_canceller
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1107.675 BY 1107.675 ;
END carrier_canceller

END LIBRARY
