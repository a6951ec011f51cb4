VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmem_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - beat_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_invert INVx1_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - rd_data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 9000 1080 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_SL + PLACED ( 9500 1080 ) N ;
END COMPONENTS
END DESIGN
