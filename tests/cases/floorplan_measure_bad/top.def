# Top with the channel between P0 and P1 60 um wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN echo_canceller ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2295680 2642220 ) ;
COMPONENTS 6 ;
    - u_partition0 carrier_canceller + FIXED ( 10080 1523205 ) N ;
    - u_partition1 carrier_canceller + FIXED ( 1177755 1523205 ) N ;
    - u_partition2 carrier_canceller + FIXED ( 10080 11340 ) FS ;
    - u_partition3 carrier_canceller + FIXED ( 1157755 11340 ) FS ;
    - u_estimator.u_correlator.u_memory_even.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1000000 1364560 ) N ;
    - u_estimator.u_correlator.u_memory_odd.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1000000 1164560 ) FS ;
END COMPONENTS
END DESIGN
