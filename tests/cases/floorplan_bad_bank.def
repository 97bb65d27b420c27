VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wgs_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170000 160000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- u_ram0 fakeram_256x128 + FIXED ( 10000 70000 ) N ;
- u_ram1 fakeram_256x128 + FIXED ( 30000 70000 ) N ;
- u_ram2 fakeram_256x128 + FIXED ( 50000 70000 ) N ;
- u_ram3 fakeram_256x128 + FIXED ( 70000 70000 ) N ;
- u_ram4 fakeram_256x128 + FIXED ( 90000 70000 ) N ;
- u_ram5 fakeram_256x128 + FIXED ( 110000 70000 ) N ;
- u_ram6 fakeram_256x128 + FIXED ( 130000 70000 ) N ;
- u_ram7 fakeram_256x128 + FIXED ( 150000 70000 ) N ;
- u_key0 fakeregfile_128x64 + FIXED ( 10000 20000 ) N ;
- u_key1 fakeregfile_128x64 + FIXED ( 20000 20000 ) N ;
- u_key2 fakeregfile_128x64 + FIXED ( 30000 20000 ) N ;
- u_key3 fakeregfile_128x64 + FIXED ( 40000 20000 ) N ;
- flop0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 2160 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 101000 2160 ) N ;
END COMPONENTS
PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -10 -10 ) ( 10 10 ) + PLACED ( 170000 5000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -10 -10 ) ( 10 10 ) + PLACED ( 0 5000 ) N ;
END PINS
NETS 2 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
