VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmem ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 5 ;
    - u_bank0 pmem_bank + FIXED ( 1000 1080 ) N ;
    - u_bank1 pmem_bank + FIXED ( 30000 1080 ) N ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 25000 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 25000 ) N ;
    - u_clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 29000 25000 ) N ;
END COMPONENTS
END DESIGN
