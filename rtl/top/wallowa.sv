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


  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  // Reset stages
  logic                                           fill_rst_ahead_n;
  logic                                           fill_rst_n;
  logic [ENGINES-1:0]                             south_rst_n;
  logic [ENGINES-1:0]                             column_rst_n;
  logic [GROUPS-1:0]                              group_rst_n;
  logic [ENGINES-1:0][LANES-1:0]                  lane_rst_n;
  logic [ENGINES-1:0]                             mesh_rst_n;
  logic [ENGINES-1:0]                             request_rst_n;

  // Engine request ports
  logic [ENGINES-1:0]                             engine_req_valid;
  logic [ENGINES-1:0][1:0]                        engine_req_group;
  logic [ENGINES-1:0]                             engine_req_view_slot;
  logic [ENGINES-1:0][REQ_X_BITS-1:0]             engine_req_x;
  logic [ENGINES-1:0][REQ_Y_BITS-1:0]             engine_req_y;
  logic [ENGINES-1:0][GROUPS-1:0]                 engine_req_credit;

  // Group request inputs
  logic [GROUPS-1:0][ENGINES-1:0]                 group_req_valid;
  logic [GROUPS-1:0][ENGINES-1:0]                 group_req_view_slot;
  logic [GROUPS-1:0][ENGINES-1:0][REQ_X_BITS-1:0] group_req_x;
  logic [GROUPS-1:0][ENGINES-1:0][REQ_Y_BITS-1:0] group_req_y;
  logic [GROUPS-1:0][ENGINES-1:0]                 group_credit;

  // Fill distribution
  logic [GROUPS-1:0]                              group_fill_valid;
  logic [GROUPS-1:0][WORD_ADDR_BITS-1:0]          group_fill_word;
  logic [GROUPS-1:0][BANKS*WORD_BITS-1:0]         group_fill_data;
  logic [GROUPS-1:0]                              group_fill_credit;
  logic [GROUPS-1:0]                              group_parity_error;

  // Group launch registers
  logic [GROUPS-1:0][ENGINES-1:0]                 group_launch_valid;
  logic [GROUPS-1:0][ENGINES-1:0][BEAT_BITS-1:0]  group_launch_data;
  logic [GROUPS-1:0][ENGINES-1:0]                 group_launch_ahead;

  // Return lanes
  logic [ENGINES-1:0][LANES-1:0]                  lane_valid;
  logic [ENGINES-1:0][LANES-1:0][BEAT_BITS-1:0]   lane_data;

  // Engine mesh ports
  logic [ENGINES-1:0]                             engine_mesh_valid;
  logic [ENGINES-1:0]                             engine_mesh_ready;
  logic [ENGINES-1:0][63:0]                       engine_mesh_data;

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------

  reset_pipeline u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .fill_rst_ahead_n (fill_rst_ahead_n),
    .fill_rst_n       (fill_rst_n),
    .south_rst_n      (south_rst_n),
    .column_rst_n     (column_rst_n),
    .group_rst_n      (group_rst_n),
    .lane_rst_n       (lane_rst_n),
    .mesh_rst_n       (mesh_rst_n),
    .request_rst_n    (request_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Fill port
  // ---------------------------------------------------------------------------

  fill_port u_fill (
    .clk                (clk),
    .rst_n              (fill_rst_n),
    .rst_ahead_n        (fill_rst_ahead_n),
    .scan_en            (scan_en),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data),
    .fill_parity_error  (fill_parity_error),
    .group_fill_valid   (group_fill_valid),
    .group_fill_word    (group_fill_word),
    .group_fill_data    (group_fill_data),
    .group_fill_credit  (group_fill_credit),
    .group_parity_error (group_parity_error)
  );

  // ---------------------------------------------------------------------------
  // Request network
  // ---------------------------------------------------------------------------

  request_network u_request (
    .clk                  (clk),
    .rst_n                (request_rst_n),
    .engine_req_valid     (engine_req_valid),
    .engine_req_group     (engine_req_group),
    .engine_req_view_slot (engine_req_view_slot),
    .engine_req_x         (engine_req_x),
    .engine_req_y         (engine_req_y),
    .engine_req_credit    (engine_req_credit),
    .group_req_valid      (group_req_valid),
    .group_req_view_slot  (group_req_view_slot),
    .group_req_x          (group_req_x),
    .group_req_y          (group_req_y),
    .group_credit         (group_credit)
  );

  // ---------------------------------------------------------------------------
  // Store groups
  // ---------------------------------------------------------------------------

  store_group #(
    .GROUP (0)
  ) u_group0 (
    .clk           (clk),
    .rst_n         (group_rst_n[0]),
    .rst_ahead_n   (column_rst_n[0]),
    .rst_south_n   (south_rst_n[0]),
    .scan_en       (scan_en),
    .req_valid     (group_req_valid[0]),
    .req_view_slot (group_req_view_slot[0]),
    .req_x         (group_req_x[0]),
    .req_y         (group_req_y[0]),
    .credit        (group_credit[0]),
    .fill_valid    (group_fill_valid[0]),
    .fill_word     (group_fill_word[0]),
    .fill_data     (group_fill_data[0]),
    .fill_credit   (group_fill_credit[0]),
    .launch_valid  (group_launch_valid[0]),
    .launch_data   (group_launch_data[0]),
    .launch_ahead  (group_launch_ahead[0]),
    .parity_error  (group_parity_error[0])
  );

  store_group #(
    .GROUP (1)
  ) u_group1 (
    .clk           (clk),
    .rst_n         (group_rst_n[1]),
    .rst_ahead_n   (column_rst_n[1]),
    .rst_south_n   (south_rst_n[1]),
    .scan_en       (scan_en),
    .req_valid     (group_req_valid[1]),
    .req_view_slot (group_req_view_slot[1]),
    .req_x         (group_req_x[1]),
    .req_y         (group_req_y[1]),
    .credit        (group_credit[1]),
    .fill_valid    (group_fill_valid[1]),
    .fill_word     (group_fill_word[1]),
    .fill_data     (group_fill_data[1]),
    .fill_credit   (group_fill_credit[1]),
    .launch_valid  (group_launch_valid[1]),
    .launch_data   (group_launch_data[1]),
    .launch_ahead  (group_launch_ahead[1]),
    .parity_error  (group_parity_error[1])
  );

  store_group #(
    .GROUP (2)
  ) u_group2 (
    .clk           (clk),
    .rst_n         (group_rst_n[2]),
    .rst_ahead_n   (column_rst_n[2]),
    .rst_south_n   (south_rst_n[2]),
    .scan_en       (scan_en),
    .req_valid     (group_req_valid[2]),
    .req_view_slot (group_req_view_slot[2]),
    .req_x         (group_req_x[2]),
    .req_y         (group_req_y[2]),
    .credit        (group_credit[2]),
    .fill_valid    (group_fill_valid[2]),
    .fill_word     (group_fill_word[2]),
    .fill_data     (group_fill_data[2]),
    .fill_credit   (group_fill_credit[2]),
    .launch_valid  (group_launch_valid[2]),
    .launch_data   (group_launch_data[2]),
    .launch_ahead  (group_launch_ahead[2]),
    .parity_error  (group_parity_error[2])
  );

  store_group #(
    .GROUP (3)
  ) u_group3 (
    .clk           (clk),
    .rst_n         (group_rst_n[3]),
    .rst_ahead_n   (column_rst_n[3]),
    .rst_south_n   (south_rst_n[3]),
    .scan_en       (scan_en),
    .req_valid     (group_req_valid[3]),
    .req_view_slot (group_req_view_slot[3]),
    .req_x         (group_req_x[3]),
    .req_y         (group_req_y[3]),
    .credit        (group_credit[3]),
    .fill_valid    (group_fill_valid[3]),
    .fill_word     (group_fill_word[3]),
    .fill_data     (group_fill_data[3]),
    .fill_credit   (group_fill_credit[3]),
    .launch_valid  (group_launch_valid[3]),
    .launch_data   (group_launch_data[3]),
    .launch_ahead  (group_launch_ahead[3]),
    .parity_error  (group_parity_error[3])
  );

  // ---------------------------------------------------------------------------
  // Return lanes
  // ---------------------------------------------------------------------------

  // Lane 0 of every engine carries groups 0 and 2, lane 1 groups 1 and 3

  return_lane #(
    .ENGINE (0),
    .LANE   (0)
  ) u_return0_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0][0]),
    .rst_ahead_n  (column_rst_n[0]),
    .scan_en      (scan_en),
    .launch_valid ({group_launch_valid[2][0], group_launch_valid[0][0]}),
    .launch_data  ({group_launch_data[2][0], group_launch_data[0][0]}),
    .launch_ahead ({group_launch_ahead[2][0], group_launch_ahead[0][0]}),
    .ret_valid    (lane_valid[0][0]),
    .ret_data     (lane_data[0][0])
  );

  return_lane #(
    .ENGINE (0),
    .LANE   (1)
  ) u_return0_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0][1]),
    .rst_ahead_n  (column_rst_n[0]),
    .scan_en      (scan_en),
    .launch_valid ({group_launch_valid[3][0], group_launch_valid[1][0]}),
    .launch_data  ({group_launch_data[3][0], group_launch_data[1][0]}),
    .launch_ahead ({group_launch_ahead[3][0], group_launch_ahead[1][0]}),
    .ret_valid    (lane_valid[0][1]),
    .ret_data     (lane_data[0][1])
  );

  return_lane #(
    .ENGINE (1),
    .LANE   (0)
  ) u_return1_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1][0]),
    .rst_ahead_n  (column_rst_n[1]),
    .scan_en      (scan_en),
    .launch_valid ({group_launch_valid[2][1], group_launch_valid[0][1]}),
    .launch_data  ({group_launch_data[2][1], group_launch_data[0][1]}),
    .launch_ahead ({group_launch_ahead[2][1], group_launch_ahead[0][1]}),
    .ret_valid    (lane_valid[1][0]),
    .ret_data     (lane_data[1][0])
  );

  return_lane #(
    .ENGINE (1),
    .LANE   (1)
  ) u_return1_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1][1]),
    .rst_ahead_n  (column_rst_n[1]),
    .scan_en      (scan_en),
    .launch_valid ({group_launch_valid[3][1], group_launch_valid[1][1]}),
    .launch_data  ({group_launch_data[3][1], group_launch_data[1][1]}),
    .launch_ahead ({group_launch_ahead[3][1], group_launch_ahead[1][1]}),
    .ret_valid    (lane_valid[1][1]),
    .ret_data     (lane_data[1][1])
  );

  return_lane #(
    .ENGINE (2),
    .LANE   (0)
  ) u_return2_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[2][0]),
    .rst_ahead_n  (column_rst_n[2]),
    .scan_en      (scan_en),
    .launch_valid ({group_launch_valid[2][2], group_launch_valid[0][2]}),
    .launch_data  ({group_launch_data[2][2], group_launch_data[0][2]}),
    .launch_ahead ({group_launch_ahead[2][2], group_launch_ahead[0][2]}),
    .ret_valid    (lane_valid[2][0]),
    .ret_data     (lane_data[2][0])
  );

  return_lane #(
    .ENGINE (2),
    .LANE   (1)
  ) u_return2_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[2][1]),
    .rst_ahead_n  (column_rst_n[2]),
    .scan_en      (scan_en),
    .launch_valid ({group_launch_valid[3][2], group_launch_valid[1][2]}),
    .launch_data  ({group_launch_data[3][2], group_launch_data[1][2]}),
    .launch_ahead ({group_launch_ahead[3][2], group_launch_ahead[1][2]}),
    .ret_valid    (lane_valid[2][1]),
    .ret_data     (lane_data[2][1])
  );

  return_lane #(
    .ENGINE (3),
    .LANE   (0)
  ) u_return3_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[3][0]),
    .rst_ahead_n  (column_rst_n[3]),
    .scan_en      (scan_en),
    .launch_valid ({group_launch_valid[2][3], group_launch_valid[0][3]}),
    .launch_data  ({group_launch_data[2][3], group_launch_data[0][3]}),
    .launch_ahead ({group_launch_ahead[2][3], group_launch_ahead[0][3]}),
    .ret_valid    (lane_valid[3][0]),
    .ret_data     (lane_data[3][0])
  );

  return_lane #(
    .ENGINE (3),
    .LANE   (1)
  ) u_return3_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[3][1]),
    .rst_ahead_n  (column_rst_n[3]),
    .scan_en      (scan_en),
    .launch_valid ({group_launch_valid[3][3], group_launch_valid[1][3]}),
    .launch_data  ({group_launch_data[3][3], group_launch_data[1][3]}),
    .launch_ahead ({group_launch_ahead[3][3], group_launch_ahead[1][3]}),
    .ret_valid    (lane_valid[3][1]),
    .ret_data     (lane_data[3][1])
  );

  // ---------------------------------------------------------------------------
  // Mesh channels
  // ---------------------------------------------------------------------------

  mesh_channel #(
    .ENGINE (0)
  ) u_mesh0 (
    .clk         (clk),
    .rst_n       (mesh_rst_n[0]),
    .rst_ahead_n (column_rst_n[0]),
    .scan_en     (scan_en),
    .south_valid (mesh0_valid),
    .south_ready (mesh0_ready),
    .south_data  (mesh0_data),
    .mesh_valid  (engine_mesh_valid[0]),
    .mesh_ready  (engine_mesh_ready[0]),
    .mesh_data   (engine_mesh_data[0])
  );

  mesh_channel #(
    .ENGINE (1)
  ) u_mesh1 (
    .clk         (clk),
    .rst_n       (mesh_rst_n[1]),
    .rst_ahead_n (column_rst_n[1]),
    .scan_en     (scan_en),
    .south_valid (mesh1_valid),
    .south_ready (mesh1_ready),
    .south_data  (mesh1_data),
    .mesh_valid  (engine_mesh_valid[1]),
    .mesh_ready  (engine_mesh_ready[1]),
    .mesh_data   (engine_mesh_data[1])
  );

  mesh_channel #(
    .ENGINE (2)
  ) u_mesh2 (
    .clk         (clk),
    .rst_n       (mesh_rst_n[2]),
    .rst_ahead_n (column_rst_n[2]),
    .scan_en     (scan_en),
    .south_valid (mesh2_valid),
    .south_ready (mesh2_ready),
    .south_data  (mesh2_data),
    .mesh_valid  (engine_mesh_valid[2]),
    .mesh_ready  (engine_mesh_ready[2]),
    .mesh_data   (engine_mesh_data[2])
  );

  mesh_channel #(
    .ENGINE (3)
  ) u_mesh3 (
    .clk         (clk),
    .rst_n       (mesh_rst_n[3]),
    .rst_ahead_n (column_rst_n[3]),
    .scan_en     (scan_en),
    .south_valid (mesh3_valid),
    .south_ready (mesh3_ready),
    .south_data  (mesh3_data),
    .mesh_valid  (engine_mesh_valid[3]),
    .mesh_ready  (engine_mesh_ready[3]),
    .mesh_data   (engine_mesh_data[3])
  );

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------

  // Each engine registers its reset once inside, so it takes the column stage

  warp_engine u_engine0 (
    .clk           (clk),
    .rst_n         (column_rst_n[0]),
    .mesh_valid    (engine_mesh_valid[0]),
    .mesh_ready    (engine_mesh_ready[0]),
    .mesh_data     (engine_mesh_data[0]),
    .req_valid     (engine_req_valid[0]),
    .req_group     (engine_req_group[0]),
    .req_view_slot (engine_req_view_slot[0]),
    .req_x         (engine_req_x[0]),
    .req_y         (engine_req_y[0]),
    .req_credit    (engine_req_credit[0]),
    .ret0_valid    (lane_valid[0][0]),
    .ret0_data     (lane_data[0][0]),
    .ret1_valid    (lane_valid[0][1]),
    .ret1_data     (lane_data[0][1]),
    .pix_valid     (pix0_valid),
    .pix_ready     (pix0_ready),
    .pix_data      (pix0_data),
    .pix_sof       (pix0_sof),
    .pix_eol       (pix0_eol),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 0 * ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 0 * ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  warp_engine u_engine1 (
    .clk           (clk),
    .rst_n         (column_rst_n[1]),
    .mesh_valid    (engine_mesh_valid[1]),
    .mesh_ready    (engine_mesh_ready[1]),
    .mesh_data     (engine_mesh_data[1]),
    .req_valid     (engine_req_valid[1]),
    .req_group     (engine_req_group[1]),
    .req_view_slot (engine_req_view_slot[1]),
    .req_x         (engine_req_x[1]),
    .req_y         (engine_req_y[1]),
    .req_credit    (engine_req_credit[1]),
    .ret0_valid    (lane_valid[1][0]),
    .ret0_data     (lane_data[1][0]),
    .ret1_valid    (lane_valid[1][1]),
    .ret1_data     (lane_data[1][1]),
    .pix_valid     (pix1_valid),
    .pix_ready     (pix1_ready),
    .pix_data      (pix1_data),
    .pix_sof       (pix1_sof),
    .pix_eol       (pix1_eol),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 1 * ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 1 * ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  warp_engine u_engine2 (
    .clk           (clk),
    .rst_n         (column_rst_n[2]),
    .mesh_valid    (engine_mesh_valid[2]),
    .mesh_ready    (engine_mesh_ready[2]),
    .mesh_data     (engine_mesh_data[2]),
    .req_valid     (engine_req_valid[2]),
    .req_group     (engine_req_group[2]),
    .req_view_slot (engine_req_view_slot[2]),
    .req_x         (engine_req_x[2]),
    .req_y         (engine_req_y[2]),
    .req_credit    (engine_req_credit[2]),
    .ret0_valid    (lane_valid[2][0]),
    .ret0_data     (lane_data[2][0]),
    .ret1_valid    (lane_valid[2][1]),
    .ret1_data     (lane_data[2][1]),
    .pix_valid     (pix2_valid),
    .pix_ready     (pix2_ready),
    .pix_data      (pix2_data),
    .pix_sof       (pix2_sof),
    .pix_eol       (pix2_eol),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 2 * ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 2 * ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  warp_engine u_engine3 (
    .clk           (clk),
    .rst_n         (column_rst_n[3]),
    .mesh_valid    (engine_mesh_valid[3]),
    .mesh_ready    (engine_mesh_ready[3]),
    .mesh_data     (engine_mesh_data[3]),
    .req_valid     (engine_req_valid[3]),
    .req_group     (engine_req_group[3]),
    .req_view_slot (engine_req_view_slot[3]),
    .req_x         (engine_req_x[3]),
    .req_y         (engine_req_y[3]),
    .req_credit    (engine_req_credit[3]),
    .ret0_valid    (lane_valid[3][0]),
    .ret0_data     (lane_data[3][0]),
    .ret1_valid    (lane_valid[3][1]),
    .ret1_data     (lane_data[3][1]),
    .pix_valid     (pix3_valid),
    .pix_ready     (pix3_ready),
    .pix_data      (pix3_data),
    .pix_sof       (pix3_sof),
    .pix_eol       (pix3_eol),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 3 * ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 3 * ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  // ---------------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------------

  // Tied low until the twelve top chains are stitched in layout
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
