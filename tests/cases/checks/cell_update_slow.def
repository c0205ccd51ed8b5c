VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3996 1836 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 FS DO 70 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 648 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 108 918 FS DO 70 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 108 1188 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 108 1458 FS DO 70 BY 1 STEP 54 0 ;
COMPONENTS 50 ;
- g_column[0].u_column.layer_map[0][0] SDFHx1_ASAP7_75t_R + PLACED ( 108 108 ) N ;
- g_column[0].u_column.flag[0] SDFHx1_ASAP7_75t_R + PLACED ( 108 1458 ) N ;
- slow_0 INVx1_ASAP7_75t_R + PLACED ( 108 378 ) FS ;
- slow_1 INVx1_ASAP7_75t_R + PLACED ( 378 378 ) FS ;
- slow_2 INVx1_ASAP7_75t_R + PLACED ( 648 378 ) FS ;
- slow_3 INVx1_ASAP7_75t_R + PLACED ( 918 378 ) FS ;
- slow_4 INVx1_ASAP7_75t_R + PLACED ( 1188 378 ) FS ;
- slow_5 INVx1_ASAP7_75t_R + PLACED ( 1458 378 ) FS ;
- slow_6 INVx1_ASAP7_75t_R + PLACED ( 1728 378 ) FS ;
- slow_7 INVx1_ASAP7_75t_R + PLACED ( 1998 378 ) FS ;
- slow_8 INVx1_ASAP7_75t_R + PLACED ( 2268 378 ) FS ;
- slow_9 INVx1_ASAP7_75t_R + PLACED ( 2538 378 ) FS ;
- slow_10 INVx1_ASAP7_75t_R + PLACED ( 2808 378 ) FS ;
- slow_11 INVx1_ASAP7_75t_R + PLACED ( 3078 378 ) FS ;
- slow_12 INVx1_ASAP7_75t_R + PLACED ( 108 648 ) N ;
- slow_13 INVx1_ASAP7_75t_R + PLACED ( 378 648 ) N ;
- slow_14 INVx1_ASAP7_75t_R + PLACED ( 648 648 ) N ;
- slow_15 INVx1_ASAP7_75t_R + PLACED ( 918 648 ) N ;
- slow_16 INVx1_ASAP7_75t_R + PLACED ( 1188 648 ) N ;
- slow_17 INVx1_ASAP7_75t_R + PLACED ( 1458 648 ) N ;
- slow_18 INVx1_ASAP7_75t_R + PLACED ( 1728 648 ) N ;
- slow_19 INVx1_ASAP7_75t_R + PLACED ( 1998 648 ) N ;
- slow_20 INVx1_ASAP7_75t_R + PLACED ( 2268 648 ) N ;
- slow_21 INVx1_ASAP7_75t_R + PLACED ( 2538 648 ) N ;
- slow_22 INVx1_ASAP7_75t_R + PLACED ( 2808 648 ) N ;
- slow_23 INVx1_ASAP7_75t_R + PLACED ( 3078 648 ) N ;
- slow_24 INVx1_ASAP7_75t_R + PLACED ( 108 918 ) FS ;
- slow_25 INVx1_ASAP7_75t_R + PLACED ( 378 918 ) FS ;
- slow_26 INVx1_ASAP7_75t_R + PLACED ( 648 918 ) FS ;
- slow_27 INVx1_ASAP7_75t_R + PLACED ( 918 918 ) FS ;
- slow_28 INVx1_ASAP7_75t_R + PLACED ( 1188 918 ) FS ;
- slow_29 INVx1_ASAP7_75t_R + PLACED ( 1458 918 ) FS ;
- slow_30 INVx1_ASAP7_75t_R + PLACED ( 1728 918 ) FS ;
- slow_31 INVx1_ASAP7_75t_R + PLACED ( 1998 918 ) FS ;
- slow_32 INVx1_ASAP7_75t_R + PLACED ( 2268 918 ) FS ;
- slow_33 INVx1_ASAP7_75t_R + PLACED ( 2538 918 ) FS ;
- slow_34 INVx1_ASAP7_75t_R + PLACED ( 2808 918 ) FS ;
- slow_35 INVx1_ASAP7_75t_R + PLACED ( 3078 918 ) FS ;
- slow_36 INVx1_ASAP7_75t_R + PLACED ( 108 1188 ) N ;
- slow_37 INVx1_ASAP7_75t_R + PLACED ( 378 1188 ) N ;
- slow_38 INVx1_ASAP7_75t_R + PLACED ( 648 1188 ) N ;
- slow_39 INVx1_ASAP7_75t_R + PLACED ( 918 1188 ) N ;
- slow_40 INVx1_ASAP7_75t_R + PLACED ( 1188 1188 ) N ;
- slow_41 INVx1_ASAP7_75t_R + PLACED ( 1458 1188 ) N ;
- slow_42 INVx1_ASAP7_75t_R + PLACED ( 1728 1188 ) N ;
- slow_43 INVx1_ASAP7_75t_R + PLACED ( 1998 1188 ) N ;
- slow_44 INVx1_ASAP7_75t_R + PLACED ( 2268 1188 ) N ;
- slow_45 INVx1_ASAP7_75t_R + PLACED ( 2538 1188 ) N ;
- slow_46 INVx1_ASAP7_75t_R + PLACED ( 2808 1188 ) N ;
- slow_47 INVx1_ASAP7_75t_R + PLACED ( 3078 1188 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 1998 0 ) N ;
END PINS
NETS 50 ;
- clk ( PIN clk ) ( g_column[0].u_column.layer_map[0][0] CLK ) ( g_column[0].u_column.flag[0] CLK ) + USE CLOCK ;
- map_q ( g_column[0].u_column.layer_map[0][0] QN ) ( slow_0 A ) ;
- slow_0 ( slow_0 Y ) ( slow_1 A ) ;
- slow_1 ( slow_1 Y ) ( slow_2 A ) ;
- slow_2 ( slow_2 Y ) ( slow_3 A ) ;
- slow_3 ( slow_3 Y ) ( slow_4 A ) ;
- slow_4 ( slow_4 Y ) ( slow_5 A ) ;
- slow_5 ( slow_5 Y ) ( slow_6 A ) ;
- slow_6 ( slow_6 Y ) ( slow_7 A ) ;
- slow_7 ( slow_7 Y ) ( slow_8 A ) ;
- slow_8 ( slow_8 Y ) ( slow_9 A ) ;
- slow_9 ( slow_9 Y ) ( slow_10 A ) ;
- slow_10 ( slow_10 Y ) ( slow_11 A ) ;
- slow_11 ( slow_11 Y ) ( slow_12 A ) ;
- slow_12 ( slow_12 Y ) ( slow_13 A ) ;
- slow_13 ( slow_13 Y ) ( slow_14 A ) ;
- slow_14 ( slow_14 Y ) ( slow_15 A ) ;
- slow_15 ( slow_15 Y ) ( slow_16 A ) ;
- slow_16 ( slow_16 Y ) ( slow_17 A ) ;
- slow_17 ( slow_17 Y ) ( slow_18 A ) ;
- slow_18 ( slow_18 Y ) ( slow_19 A ) ;
- slow_19 ( slow_19 Y ) ( slow_20 A ) ;
- slow_20 ( slow_20 Y ) ( slow_21 A ) ;
- slow_21 ( slow_21 Y ) ( slow_22 A ) ;
- slow_22 ( slow_22 Y ) ( slow_23 A ) ;
- slow_23 ( slow_23 Y ) ( slow_24 A ) ;
- slow_24 ( slow_24 Y ) ( slow_25 A ) ;
- slow_25 ( slow_25 Y ) ( slow_26 A ) ;
- slow_26 ( slow_26 Y ) ( slow_27 A ) ;
- slow_27 ( slow_27 Y ) ( slow_28 A ) ;
- slow_28 ( slow_28 Y ) ( slow_29 A ) ;
- slow_29 ( slow_29 Y ) ( slow_30 A ) ;
- slow_30 ( slow_30 Y ) ( slow_31 A ) ;
- slow_31 ( slow_31 Y ) ( slow_32 A ) ;
- slow_32 ( slow_32 Y ) ( slow_33 A ) ;
- slow_33 ( slow_33 Y ) ( slow_34 A ) ;
- slow_34 ( slow_34 Y ) ( slow_35 A ) ;
- slow_35 ( slow_35 Y ) ( slow_36 A ) ;
- slow_36 ( slow_36 Y ) ( slow_37 A ) ;
- slow_37 ( slow_37 Y ) ( slow_38 A ) ;
- slow_38 ( slow_38 Y ) ( slow_39 A ) ;
- slow_39 ( slow_39 Y ) ( slow_40 A ) ;
- slow_40 ( slow_40 Y ) ( slow_41 A ) ;
- slow_41 ( slow_41 Y ) ( slow_42 A ) ;
- slow_42 ( slow_42 Y ) ( slow_43 A ) ;
- slow_43 ( slow_43 Y ) ( slow_44 A ) ;
- slow_44 ( slow_44 Y ) ( slow_45 A ) ;
- slow_45 ( slow_45 Y ) ( slow_46 A ) ;
- slow_46 ( slow_46 Y ) ( slow_47 A ) ;
- flag_d ( slow_47 Y ) ( g_column[0].u_column.flag[0] D ) ;
END NETS
END DESIGN
