// -----------------------------------------------------------------------------
// wallowa.sv
// Light-field warp subsystem top level
// -----------------------------------------------------------------------------
module wallowa
  import wallowa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Fill port
  input  logic                       fill_valid,
  output logic                       fill_ready,
  input  logic [BLOCK_ADDR_BITS-1:0] fill_addr,
  input  logic [WINDOW_BITS-1:0]     fill_data,
  output logic                       fill_parity_error,

  // Mesh streams
  input  logic                       mesh0_valid,
  output logic                       mesh0_ready,
  input  logic [63:0]                mesh0_data,
  input  logic                       mesh1_valid,
  output logic                       mesh1_ready,
  input  logic [63:0]                mesh1_data,
  input  logic                       mesh2_valid,
  output logic                       mesh2_ready,
  input  logic [63:0]                mesh2_data,
  input  logic                       mesh3_valid,
  output logic                       mesh3_ready,
  input  logic [63:0]                mesh3_data,

  // Pixel ports
  output logic                       pix0_valid,
  input  logic                       pix0_ready,
  output logic [OUT_PIXEL_BITS-1:0]  pix0_data,
  output logic                       pix0_sof,
  output logic                       pix0_eol,
  output logic                       pix1_valid,
  input  logic                       pix1_ready,
  output logic [OUT_PIXEL_BITS-1:0]  pix1_data,
  output logic                       pix1_sof,
  output logic                       pix1_eol,
  output logic                       pix2_valid,
  input  logic                       pix2_ready,
  output logic [OUT_PIXEL_BITS-1:0]  pix2_data,
  output logic                       pix2_sof,
  output logic                       pix2_eol,
  output logic                       pix3_valid,
  input  logic                       pix3_ready,
  output logic [OUT_PIXEL_BITS-1:0]  pix3_data,
  output logic                       pix3_sof,
  output logic                       pix3_eol,

  // Scan
  input  logic                       scan_en,
  input  logic [ALL_CHAINS-1:0]      scan_in,
  output logic [ALL_CHAINS-1:0]      scan_out
);

endmodule
