VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 7 ;
    - u_select sg13g2_mux4_1 + PLACED ( 480 3780 ) N ;
    - u_lane.u_sum sg13g2_a22oi_1 + PLACED ( 480 7560 ) FS ;
    - u_lane.u_sum2 sg13g2_a22oi_1 + PLACED ( 5280 7560 ) FS ;
    - u_lane.u_hold sg13g2_dlygate4sd3_1 + PLACED ( 480 11340 ) N ;
    - u_lane.u_drive sg13g2_buf_1 + PLACED ( 5280 3780 ) N ;
    - u_lane.q_reg sg13g2_dfrbpq_1 + PLACED ( 8160 11340 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 10080 3780 ) N ;
END COMPONENTS
END DESIGN
