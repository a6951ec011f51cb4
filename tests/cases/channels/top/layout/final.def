VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmem ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 25000 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 25270 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank0 pmem_bank + FIXED ( 2000 38000 ) N ;
    - u_bank1 pmem_bank + FIXED ( 34000 38000 ) N ;
    - u_bank4 pmem_bank + FIXED ( 2000 2000 ) FS ;
    - u_bank5 pmem_bank + FIXED ( 30000 2000 ) FS ;
END COMPONENTS
END DESIGN
