{
  "top": "warp_engine",
  "files": [
    "rtl/common/wallowa_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/engine/kernel_table.sv",
    "rtl/engine/horizontal_filter.sv",
    "rtl/engine/vertical_filter.sv",
    "rtl/engine/view_blend.sv",
    "rtl/engine/color_matrix.sv",
    "rtl/engine/output_dither.sv",
    "rtl/engine/config_decoder.sv",
    "rtl/engine/mesh_store.sv",
    "rtl/engine/mesh_interpolator.sv",
    "rtl/engine/window_requester.sv",
    "rtl/engine/window_buffer.sv",
    "rtl/engine/pixel_queue.sv",
    "rtl/engine/pixel_output.sv",
    "rtl/engine/engine_clock_control.sv",
    "rtl/engine/warp_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wallowa_tb",
    "files": [
      "rtl/common/sram_2048x39.sv",
      "rtl/top/reset_pipeline.sv",
      "rtl/top/fill_port.sv",
      "rtl/top/mesh_channel.sv",
      "rtl/top/request_network.sv",
      "rtl/top/group_arbiter.sv",
      "rtl/top/bank_address.sv",
      "rtl/top/store_bank.sv",
      "rtl/top/window_rotate.sv",
      "rtl/top/return_crossbar.sv",
      "rtl/top/store_group.sv",
      "rtl/top/return_lane.sv",
      "rtl/top/wallowa.sv",
      "model/wallowa_model_pkg.sv",
      "tb/wallowa_tb_pkg.sv",
      "tb/wallowa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_off",
      "+test=gates",
      "+test=band_edges",
      "+test=blank_on",
      "+test=panel",
      "+test=reset_mid",
      "+test=fill_burst",
      "+test=frame_change",
      "+test=fill_visibility",
      "+test=lane_skew"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/specification.rst",
  "model": "model/wallowa_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/warp_engine/config.mk",
    "sdc": [
      "constraints/warp_engine.func.sdc",
      "constraints/warp_engine.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High Quality Geometry Distortion Tool for Use with LCD and DLP Projectors"
    ]
  }
}
