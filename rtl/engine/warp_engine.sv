// -----------------------------------------------------------------------------
// warp_engine.sv
// Warp engine partition top
// -----------------------------------------------------------------------------
module warp_engine
  import wallowa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Mesh stream
  input  logic                   mesh_valid,
  output logic                   mesh_ready,
  input  logic [63:0]            mesh_data,

  // Window requests
  output logic                   req_valid,
  output logic [1:0]             req_group,
  output logic                   req_view_slot,
  output logic [REQ_X_BITS-1:0]  req_x,
  output logic [REQ_Y_BITS-1:0]  req_y,
  input  logic [GROUPS-1:0]      req_credit,

  // Return lanes
  input  logic                   ret0_valid,
  input  logic [BEAT_BITS-1:0]   ret0_data,
  input  logic                   ret1_valid,
  input  logic [BEAT_BITS-1:0]   ret1_data,

  // Pixel port
  output logic                   pix_valid,
  input  logic                   pix_ready,
  output logic [OUT_PIXEL_BITS-1:0] pix_data,
  output logic                   pix_sof,
  output logic                   pix_eol,

  // Scan
  input  logic                   scan_en,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

endmodule
