VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - decap_1 DECAPx3_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - filler_0 FILLER_ASAP7_75t_R + PLACED ( 864 0 ) N ;
END COMPONENTS
END DESIGN
