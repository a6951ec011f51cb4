VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - _2_ NAND2x1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - patch1 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - PHY_EDGE_ROW_0_Right_0 TAPCELL_ASAP7_75t_L + FIXED ( 5292 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 0 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 4536 0 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( state$_DFF_P_ CLK ) + USE CLOCK ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( patch1 A ) + USE SIGNAL ;
    - net3 ( patch1 Y ) ( _2_ A ) + USE SIGNAL ;
    - _1_ ( _2_ Y ) ( state$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 2300 135 ) ( 700 * ) ;
    - y ( state$_DFF_P_ QN ) ( _2_ B ) ( PIN y ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( state$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( state$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
