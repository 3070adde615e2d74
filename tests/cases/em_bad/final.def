# Supply grid with one Metal1 rail segment over its current limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN carrier_canceller ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 1 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
END VIAS
COMPONENTS 1 ;
    - inverter sg13g2_inv_1 + PLACED ( 10080 7560 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4320 11340 ) ( 35520 11340 )
      NEW Metal2 2200 + SHAPE STRIPE ( 20000 4000 ) ( 20000 36000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 11340 ) via1_2_2200_440_1_5_410_410 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4320 7560 ) ( 35520 7560 )
      NEW Metal2 2200 + SHAPE STRIPE ( 26000 4000 ) ( 26000 36000 )
      NEW Metal1 0 + SHAPE STRIPE ( 26000 7560 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS
END DESIGN
