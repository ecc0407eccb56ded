# -----------------------------------------------------------------------------
# station_far.def
# Placed lanes with one merge station 600 um away
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bus_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;

COMPONENTS 15 ;
    - u_group0.u_crossbar.launch_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 410000 ) N ;
    - u_group0.u_crossbar.launch_data\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 412160 ) N ;
    - u_group2.u_crossbar.launch_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 700000 410000 ) N ;
    - u_group2.u_crossbar.launch_data\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 700000 412160 ) N ;
    - far_repeater0 BUFx8_ASAP7_75t_R + PLACED ( 400000 410000 ) N ;
    - far_repeater1 BUFx8_ASAP7_75t_R + PLACED ( 400000 412160 ) N ;
    - merge0 OR2x2_ASAP7_75t_R + PLACED ( 98000 410000 ) N ;
    - merge1 OR2x2_ASAP7_75t_R + PLACED ( 98000 412160 ) N ;
    - u_return0_lane0.ret_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100000 410000 ) N ;
    - u_return0_lane0.ret_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100000 412160 ) N ;
    - out_buffer0 BUFx4_ASAP7_75t_R + PLACED ( 100000 500000 ) N ;
    - out_buffer1 BUFx4_ASAP7_75t_R + PLACED ( 101000 500000 ) N ;
    - u_request.group_req_x\[108\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 500000 410000 ) N ;
    - u_group3.u_arbiter.grant_engine\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 800000 210000 ) N ;
    - u_request.engine_req_credit\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 500000 412160 ) N ;
END COMPONENTS

PINS 2 ;
    - lane_out[0] + NET lane_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100008 599958 ) N ;
    - lane_out[1] + NET lane_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 101016 599958 ) N ;
END PINS

NETS 12 ;
    - near0 ( u_group0.u_crossbar.launch_data\[0\]$_DFFE_PP_ QN ) ( merge0 A ) + USE SIGNAL ;
    - near1 ( u_group0.u_crossbar.launch_data\[1\]$_DFFE_PP_ QN ) ( merge1 A ) + USE SIGNAL ;
    - far0 ( u_group2.u_crossbar.launch_data\[0\]$_DFFE_PP_ QN ) ( far_repeater0 A ) + USE SIGNAL ;
    - far1 ( u_group2.u_crossbar.launch_data\[1\]$_DFFE_PP_ QN ) ( far_repeater1 A ) + USE SIGNAL ;
    - far_repeated0 ( far_repeater0 Y ) ( merge0 B ) + USE SIGNAL ;
    - far_repeated1 ( far_repeater1 Y ) ( merge1 B ) + USE SIGNAL ;
    - merged0 ( merge0 Y ) ( u_return0_lane0.ret_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - merged1 ( merge1 Y ) ( u_return0_lane0.ret_data\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - station0 ( u_return0_lane0.ret_data\[0\]$_DFF_P_ QN ) ( out_buffer0 A ) + USE SIGNAL ;
    - station1 ( u_return0_lane0.ret_data\[1\]$_DFF_P_ QN ) ( out_buffer1 A ) + USE SIGNAL ;
    - lane_out[0] ( PIN lane_out[0] ) ( out_buffer0 Y ) + USE SIGNAL ;
    - lane_out[1] ( PIN lane_out[1] ) ( out_buffer1 Y ) + USE SIGNAL ;
END NETS

END DESIGN
