VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN htf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4536 1026 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 648 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
- early_flop SDFHx1_ASAP7_75t_R + PLACED ( 108 108 ) N ;
- late_flop SDFHx1_ASAP7_75t_R + PLACED ( 2268 108 ) N ;
- clock_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 108 378 ) FS ;
- clock_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 378 378 ) FS ;
- clock_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 648 378 ) FS ;
- clock_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 918 378 ) FS ;
- clock_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 1188 378 ) FS ;
- clock_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 1458 378 ) FS ;
- clock_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 1728 378 ) FS ;
- clock_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 1998 378 ) FS ;
- clock_delay_8 BUFx2_ASAP7_75t_R + PLACED ( 2268 378 ) FS ;
- clock_delay_9 BUFx2_ASAP7_75t_R + PLACED ( 2538 378 ) FS ;
- clock_delay_10 BUFx2_ASAP7_75t_R + PLACED ( 2808 378 ) FS ;
- clock_delay_11 BUFx2_ASAP7_75t_R + PLACED ( 3078 378 ) FS ;
- clock_delay_12 BUFx2_ASAP7_75t_R + PLACED ( 3348 378 ) FS ;
- clock_delay_13 BUFx2_ASAP7_75t_R + PLACED ( 3618 378 ) FS ;
- clock_delay_14 BUFx2_ASAP7_75t_R + PLACED ( 3888 378 ) FS ;
- clock_delay_15 BUFx2_ASAP7_75t_R + PLACED ( 108 648 ) FS ;
- clock_delay_16 BUFx2_ASAP7_75t_R + PLACED ( 378 648 ) FS ;
- clock_delay_17 BUFx2_ASAP7_75t_R + PLACED ( 648 648 ) FS ;
- clock_delay_18 BUFx2_ASAP7_75t_R + PLACED ( 918 648 ) FS ;
- clock_delay_19 BUFx2_ASAP7_75t_R + PLACED ( 1188 648 ) FS ;
- clock_delay_20 BUFx2_ASAP7_75t_R + PLACED ( 1458 648 ) FS ;
- clock_delay_21 BUFx2_ASAP7_75t_R + PLACED ( 1728 648 ) FS ;
- clock_delay_22 BUFx2_ASAP7_75t_R + PLACED ( 1998 648 ) FS ;
- clock_delay_23 BUFx2_ASAP7_75t_R + PLACED ( 2268 648 ) FS ;
- clock_delay_24 BUFx2_ASAP7_75t_R + PLACED ( 2538 648 ) FS ;
- clock_delay_25 BUFx2_ASAP7_75t_R + PLACED ( 2808 648 ) FS ;
- clock_delay_26 BUFx2_ASAP7_75t_R + PLACED ( 3078 648 ) FS ;
- clock_delay_27 BUFx2_ASAP7_75t_R + PLACED ( 3348 648 ) FS ;
- clock_delay_28 BUFx2_ASAP7_75t_R + PLACED ( 3618 648 ) FS ;
- clock_delay_29 BUFx2_ASAP7_75t_R + PLACED ( 3888 648 ) FS ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 240 )
    + PLACED ( 2268 0 ) N ;
END PINS
NETS 33 ;
- clk ( PIN clk ) ( early_flop CLK ) ( clock_delay_0 A ) + USE CLOCK ;
- clock_delay_0 ( clock_delay_0 Y ) ( clock_delay_1 A ) + USE CLOCK ;
- clock_delay_1 ( clock_delay_1 Y ) ( clock_delay_2 A ) + USE CLOCK ;
- clock_delay_2 ( clock_delay_2 Y ) ( clock_delay_3 A ) + USE CLOCK ;
- clock_delay_3 ( clock_delay_3 Y ) ( clock_delay_4 A ) + USE CLOCK ;
- clock_delay_4 ( clock_delay_4 Y ) ( clock_delay_5 A ) + USE CLOCK ;
- clock_delay_5 ( clock_delay_5 Y ) ( clock_delay_6 A ) + USE CLOCK ;
- clock_delay_6 ( clock_delay_6 Y ) ( clock_delay_7 A ) + USE CLOCK ;
- clock_delay_7 ( clock_delay_7 Y ) ( clock_delay_8 A ) + USE CLOCK ;
- clock_delay_8 ( clock_delay_8 Y ) ( clock_delay_9 A ) + USE CLOCK ;
- clock_delay_9 ( clock_delay_9 Y ) ( clock_delay_10 A ) + USE CLOCK ;
- clock_delay_10 ( clock_delay_10 Y ) ( clock_delay_11 A ) + USE CLOCK ;
- clock_delay_11 ( clock_delay_11 Y ) ( clock_delay_12 A ) + USE CLOCK ;
- clock_delay_12 ( clock_delay_12 Y ) ( clock_delay_13 A ) + USE CLOCK ;
- clock_delay_13 ( clock_delay_13 Y ) ( clock_delay_14 A ) + USE CLOCK ;
- clock_delay_14 ( clock_delay_14 Y ) ( clock_delay_15 A ) + USE CLOCK ;
- clock_delay_15 ( clock_delay_15 Y ) ( clock_delay_16 A ) + USE CLOCK ;
- clock_delay_16 ( clock_delay_16 Y ) ( clock_delay_17 A ) + USE CLOCK ;
- clock_delay_17 ( clock_delay_17 Y ) ( clock_delay_18 A ) + USE CLOCK ;
- clock_delay_18 ( clock_delay_18 Y ) ( clock_delay_19 A ) + USE CLOCK ;
- clock_delay_19 ( clock_delay_19 Y ) ( clock_delay_20 A ) + USE CLOCK ;
- clock_delay_20 ( clock_delay_20 Y ) ( clock_delay_21 A ) + USE CLOCK ;
- clock_delay_21 ( clock_delay_21 Y ) ( clock_delay_22 A ) + USE CLOCK ;
- clock_delay_22 ( clock_delay_22 Y ) ( clock_delay_23 A ) + USE CLOCK ;
- clock_delay_23 ( clock_delay_23 Y ) ( clock_delay_24 A ) + USE CLOCK ;
- clock_delay_24 ( clock_delay_24 Y ) ( clock_delay_25 A ) + USE CLOCK ;
- clock_delay_25 ( clock_delay_25 Y ) ( clock_delay_26 A ) + USE CLOCK ;
- clock_delay_26 ( clock_delay_26 Y ) ( clock_delay_27 A ) + USE CLOCK ;
- clock_delay_27 ( clock_delay_27 Y ) ( clock_delay_28 A ) + USE CLOCK ;
- clock_delay_28 ( clock_delay_28 Y ) ( clock_delay_29 A ) + USE CLOCK ;
- late_clock ( clock_delay_29 Y ) ( late_flop CLK ) + USE CLOCK ;
- early_q ( early_flop QN ) ( late_flop D ) ;
- late_q ( late_flop QN ) ( early_flop D ) ;
END NETS
END DESIGN
