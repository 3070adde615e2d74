# Partition floorplan with its clock pin off the middle of the pin edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN carrier_canceller ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 863040 370440 ) ;
ROW ROW_0 CoreSite 4320 3780 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4320 7560 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4320 11340 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4320 15120 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4320 18900 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4320 22680 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4320 26460 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4320 30240 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4320 34020 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4320 37800 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4320 41580 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4320 45360 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4320 49140 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4320 52920 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4320 56700 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4320 60480 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4320 64260 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4320 68040 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4320 71820 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4320 75600 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4320 79380 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4320 83160 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4320 86940 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4320 90720 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4320 94500 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4320 98280 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4320 102060 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4320 105840 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4320 109620 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4320 113400 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4320 117180 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4320 120960 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4320 124740 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4320 128520 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4320 132300 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4320 136080 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4320 139860 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4320 143640 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4320 147420 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4320 151200 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4320 154980 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4320 158760 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 4320 162540 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 4320 166320 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 4320 170100 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 4320 173880 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 4320 177660 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 4320 181440 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 4320 185220 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 4320 189000 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 4320 192780 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 4320 196560 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 4320 200340 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 4320 204120 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 4320 207900 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 4320 211680 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 4320 215460 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 4320 219240 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 4320 223020 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 4320 226800 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 4320 230580 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 4320 234360 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 4320 238140 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 4320 241920 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 4320 245700 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 4320 249480 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 4320 253260 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 4320 257040 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 4320 260820 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 4320 264600 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 4320 268380 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 4320 272160 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 4320 275940 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 4320 279720 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 4320 283500 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4320 287280 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 4320 291060 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 4320 294840 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 4320 298620 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 4320 302400 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 4320 306180 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 4320 309960 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 4320 313740 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 4320 317520 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 4320 321300 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 4320 325080 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 4320 328860 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 4320 332640 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 4320 336420 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 4320 340200 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 4320 343980 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 4320 347760 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 4320 351540 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 4320 355320 FS DO 1780 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 4320 359100 N DO 1780 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 4320 362880 FS DO 1780 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_core.u_buffer.u_even.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 4800 173880 ) N ;
    - u_core.u_buffer.u_odd.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 441440 173880 ) N ;
    - wide_valid_hold sg13g2_sdfrbpq_1 + PLACED ( 200160 3780 ) N ;
    - slot_hold sg13g2_sdfrbpq_1 + PLACED ( 240000 3780 ) N ;
    - cleaned_valid_hold sg13g2_sdfrbpq_1 + PLACED ( 600000 3780 ) N ;
    - received_valid_hold sg13g2_sdfrbpq_1 + PLACED ( 640320 3780 ) N ;
    - scan_out_tie sg13g2_tielo + PLACED ( 700320 3780 ) N ;
    - reset_buffer sg13g2_buf_1 + PLACED ( 420000 3780 ) N ;
END COMPONENTS
PINS 13 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 461760 0 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 400320 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 100320 0 ) N ;
    - wide_valid + NET wide_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 200160 0 ) N ;
    - slot_start + NET slot_start + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 240000 0 ) N ;
    - cleaned_valid + NET cleaned_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 600000 0 ) N ;
    - received_valid + NET received_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 640320 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 40320 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 60000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 800160 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 600 ) + FIXED ( 820320 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -181440 ) ( 1100 181440 ) + FIXED ( 100000 185220 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal1 ( -1100 -181440 ) ( 1100 181440 ) + FIXED ( 140000 185220 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 4320 163880 ) ( 858720 366660 ) ;
END BLOCKAGES
NETS 11 ;
    - core_clk ( PIN core_clk ) ( wide_valid_hold CLK ) ( slot_hold CLK ) ( cleaned_valid_hold CLK )
      ( received_valid_hold CLK ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( reset_buffer A ) + USE SIGNAL ;
    - reset_root ( reset_buffer X ) ( wide_valid_hold RESET_B ) ( slot_hold RESET_B ) ( cleaned_valid_hold RESET_B )
      ( received_valid_hold RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( wide_valid_hold SCE ) ( slot_hold SCE ) ( cleaned_valid_hold SCE )
      ( received_valid_hold SCE ) + USE SIGNAL ;
    - wide_valid ( PIN wide_valid ) ( wide_valid_hold D ) + USE SIGNAL ;
    - slot_start ( PIN slot_start ) ( slot_hold D ) + USE SIGNAL ;
    - wide_valid_held ( wide_valid_hold Q ) ( wide_valid_hold SCD ) ( cleaned_valid_hold D ) + USE SIGNAL ;
    - slot_held ( slot_hold Q ) ( slot_hold SCD ) ( received_valid_hold D ) + USE SIGNAL ;
    - cleaned_valid ( PIN cleaned_valid ) ( cleaned_valid_hold Q ) ( cleaned_valid_hold SCD ) + USE SIGNAL ;
    - received_valid ( PIN received_valid ) ( received_valid_hold Q ) ( received_valid_hold SCD ) + USE SIGNAL ;
    - scan_low ( scan_out_tie L_LO ) ( PIN scan_out[0] ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
