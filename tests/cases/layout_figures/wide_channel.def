# -----------------------------------------------------------------------------
# wide_channel.def
# Engine row with engine 2 moved 8 um east
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wallowa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 959040 200000 ) ;

COMPONENTS 8 ;
    - u_engine0 warp_engine + FIXED ( 5616 80000 ) N ;
    - u_engine1 warp_engine + FIXED ( 245376 80000 ) N ;
    - u_engine2 warp_engine + FIXED ( 493136 80000 ) N ;
    - u_engine3 warp_engine + FIXED ( 724896 80000 ) N ;
    - u_return0.lane_repeater BUFx2_ASAP7_75t_R + PLACED ( 120000 40000 ) N ;
    - u_return1.lane_repeater BUFx2_ASAP7_75t_R + PLACED ( 360000 40000 ) N ;
    - u_return2.lane_repeater BUFx2_ASAP7_75t_R + PLACED ( 600000 40000 ) N ;
    - u_return3.lane_repeater BUFx2_ASAP7_75t_R + PLACED ( 840000 40000 ) N ;
END COMPONENTS

END DESIGN
