VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2214 1296 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 37 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 FS DO 37 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 648 N DO 37 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 108 918 FS DO 37 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 378 108 ) N ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 378 378 ) FS ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 378 648 ) N ;
- flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 378 918 ) FS ;
- hit_buffer BUFx2_ASAP7_75t_R + PLACED ( 1836 108 ) N ;
END COMPONENTS
PINS 14 ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 1299 0 ) N ;
- strap_first_column[0] + NET strap_first_column[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 915 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 1107 0 ) N ;
- spine_valid + NET spine_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 1011 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 1203 0 ) N ;
- hit_valid + NET hit_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -240 ) ( 12 0 )
    + PLACED ( 1107 1296 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 200 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 392 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 600 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 792 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 1000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 1192 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 1400 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 1592 0 ) N ;
END PINS
NETS 14 ;
- rst_n ( PIN rst_n ) ;
- strap_first_column[0] ( PIN strap_first_column[0] ) ;
- clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ;
- spine_valid ( PIN spine_valid ) ( flop_0 D ) ( flop_1 D ) ( flop_2 D ) ( flop_3 D ) ;
- hit_valid ( PIN hit_valid ) ( hit_buffer Y ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop_0 QN ) ( hit_buffer A ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( flop_1 QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( flop_2 QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( flop_3 QN ) ;
END NETS
END DESIGN
