# Partition of 21 cells at 52% of its core, in the frozen outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN carrier_canceller ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1107675 1107675 ) ;
ROW ROW_0 CoreSite 4320 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4320 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4320 15120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4320 18900 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4320 22680 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4320 26460 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4320 30240 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4320 34020 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4320 37800 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4320 41580 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 21 ;
    - register_0 sg13g2_dfrbpq_1 + PLACED ( 4320 7560 ) N ;
    - register_1 sg13g2_dfrbpq_1 + PLACED ( 17280 7560 ) N ;
    - register_2 sg13g2_dfrbpq_1 + PLACED ( 30240 7560 ) N ;
    - register_3 sg13g2_dfrbpq_1 + PLACED ( 4320 11340 ) FS ;
    - register_4 sg13g2_dfrbpq_1 + PLACED ( 17280 11340 ) FS ;
    - register_5 sg13g2_dfrbpq_1 + PLACED ( 30240 11340 ) FS ;
    - register_6 sg13g2_dfrbpq_1 + PLACED ( 4320 15120 ) N ;
    - register_7 sg13g2_dfrbpq_1 + PLACED ( 17280 15120 ) N ;
    - register_8 sg13g2_dfrbpq_1 + PLACED ( 30240 15120 ) N ;
    - register_9 sg13g2_dfrbpq_1 + PLACED ( 4320 18900 ) FS ;
    - register_10 sg13g2_dfrbpq_1 + PLACED ( 17280 18900 ) FS ;
    - register_11 sg13g2_dfrbpq_1 + PLACED ( 30240 18900 ) FS ;
    - register_12 sg13g2_dfrbpq_1 + PLACED ( 4320 22680 ) N ;
    - register_13 sg13g2_dfrbpq_1 + PLACED ( 17280 22680 ) N ;
    - register_14 sg13g2_dfrbpq_1 + PLACED ( 30240 22680 ) N ;
    - register_15 sg13g2_dfrbpq_1 + PLACED ( 4320 26460 ) FS ;
    - register_16 sg13g2_dfrbpq_1 + PLACED ( 17280 26460 ) FS ;
    - register_17 sg13g2_dfrbpq_1 + PLACED ( 30240 26460 ) FS ;
    - register_18 sg13g2_dfrbpq_1 + PLACED ( 4320 30240 ) N ;
    - inverter_0 sg13g2_inv_1 + PLACED ( 43200 7560 ) N ;
    - inverter_1 sg13g2_inv_1 + PLACED ( 44640 7560 ) N ;
END COMPONENTS
END DESIGN
