rtl/common/wallowa_pkg.sv
rtl/common/sram_2048x39.sv
rtl/common/sram_256x64.sv
rtl/common/clock_gate.sv
sim/models/fakeram7_2048x39.sv
sim/models/fakeram_256x64.sv
sim/models/ICGx1_ASAP7_75t_R.sv
rtl/engine/config_decoder.sv
rtl/engine/mesh_store.sv
rtl/engine/mesh_interpolator.sv
rtl/engine/window_requester.sv
rtl/engine/pixel_queue.sv
rtl/engine/window_buffer.sv
rtl/engine/kernel_table.sv
rtl/engine/horizontal_filter.sv
rtl/engine/vertical_filter.sv
rtl/engine/view_blend.sv
rtl/engine/color_matrix.sv
rtl/engine/output_dither.sv
rtl/engine/pixel_output.sv
rtl/engine/engine_clock_control.sv
rtl/engine/warp_engine.sv
rtl/top/reset_pipeline.sv
rtl/top/fill_port.sv
rtl/top/mesh_channel.sv
rtl/top/request_network.sv
rtl/top/group_arbiter.sv
rtl/top/bank_address.sv
rtl/top/store_bank.sv
rtl/top/window_rotate.sv
rtl/top/return_crossbar.sv
rtl/top/store_group.sv
rtl/top/return_lane.sv
rtl/top/wallowa.sv
model/wallowa_model_pkg.sv
tb/wallowa_tb_pkg.sv
tb/wallowa_tb.sv
