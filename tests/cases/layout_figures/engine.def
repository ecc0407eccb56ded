# -----------------------------------------------------------------------------
# engine.def
# Sparse engine, mostly SLVT
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN warp_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18360 14310 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 300 BY 1 STEP 54 0 ;

COMPONENTS 17 ;
    - u_mesh_store.u_macro fakeram_32x46 + FIXED ( 1080 1080 ) N ;
    - u_frame.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - u_frame.count\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 1350 ) N ;
    - u_frame.count\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
    - u_frame.count\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10800 1890 ) N ;
    - u_filter.tap_0 INVx1_ASAP7_75t_SL + PLACED ( 12960 1080 ) N ;
    - u_filter.tap_1 INVx1_ASAP7_75t_SL + PLACED ( 12960 1350 ) N ;
    - u_filter.tap_2 INVx1_ASAP7_75t_SL + PLACED ( 12960 1620 ) N ;
    - u_filter.tap_3 INVx1_ASAP7_75t_SL + PLACED ( 12960 1890 ) N ;
    - u_filter.tap_4 INVx1_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
    - u_filter.tap_5 INVx1_ASAP7_75t_SL + PLACED ( 12960 2430 ) N ;
    - u_filter.sum_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 14040 1080 ) N ;
    - u_filter.sum_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 14040 1350 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 16200 1080 ) N ;
    - TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_R + FIXED ( 16200 1350 ) N ;
    - DECAP_0_0 DECAPx10_ASAP7_75t_SL + PLACED ( 10800 5400 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 10800 5670 ) N ;
END COMPONENTS

END DESIGN
