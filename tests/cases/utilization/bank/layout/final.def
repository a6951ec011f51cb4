VERSION 5.8 ;
DESIGN pmem_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 20250 ) ;
ROW ROW_0 asap7sc7p5t 216 1080 N DO 364 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 1350 FS DO 364 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 216 1620 N DO 364 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
