# Delay command pins of the partition abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO carrier_canceller
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1107.675 BY 1107.675 ;
  PIN delay_load
    DIRECTION INPUT ;
    USE SIGNAL ;
  END delay_load
  PIN delay_value[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END delay_value[0]
  PIN delay_value[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END delay_value[1]
END carrier_canceller

END LIBRARY
