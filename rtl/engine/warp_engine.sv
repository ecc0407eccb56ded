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

  localparam int STAGING_SLOTS = 4;

  // Filter tags: lane 0 carries the pixel, lane 1 only its vertical terms
  localparam int PIXEL_TAG_BITS  = 44;
  localparam int H0_TAG_BITS     = 15 + PIXEL_TAG_BITS;
  localparam int H1_TAG_BITS     = 15;
  localparam int POINT_TAG_BITS  = 26;

  logic gated_clk;
  logic reset_n;

  // ---------------------------------------------------------------------------
  // Configuration decoder, ungated
  // ---------------------------------------------------------------------------

  logic         vertex_valid;
  logic [63:0]  vertex_data;
  logic         vertex_space;
  logic         vertices_complete;
  logic         store_idle;
  logic         walk_finished;
  logic         walk_stalled;
  logic         pipeline_empty;
  logic         frame_start;
  logic         frame_active_next;
  logic         state_on_next;
  logic [11:0]  frame_width;
  logic [11:0]  frame_height;
  logic [6:0]   vertex_columns;
  logic [6:0]   vertex_rows;
  logic [7:0]   frame_number;
  logic [8:0]   band_x_limit;
  logic [10:0]  band_y_limit;
  logic [107:0] matrix;
  logic         dither_enable;

  config_decoder u_config_decoder (
    .clk               (clk),
    .reset_n           (reset_n),
    .mesh_valid        (mesh_valid),
    .mesh_ready        (mesh_ready),
    .mesh_data         (mesh_data),
    .vertex_valid      (vertex_valid),
    .vertex_data       (vertex_data),
    .vertex_space      (vertex_space),
    .vertices_complete (vertices_complete),
    .store_idle        (store_idle),
    .walk_finished     (walk_finished),
    .walk_stalled      (walk_stalled),
    .pipeline_empty    (pipeline_empty),
    .frame_start       (frame_start),
    .frame_active_next (frame_active_next),
    .state_on_next     (state_on_next),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .vertex_columns    (vertex_columns),
    .vertex_rows       (vertex_rows),
    .frame_number      (frame_number),
    .band_x_limit      (band_x_limit),
    .band_y_limit      (band_y_limit),
    .matrix            (matrix),
    .dither_enable     (dither_enable)
  );

  // ---------------------------------------------------------------------------
  // Vertex ring and interpolator
  // ---------------------------------------------------------------------------

  logic        store_busy;
  logic [6:0]  rows_complete;
  logic [5:0]  begun_row;
  logic        ring_read_valid;
  logic [7:0]  ring_read_address;
  logic [51:0] ring_read_data;

  mesh_store u_mesh_store (
    .clk               (gated_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .vertex_columns    (vertex_columns),
    .vertex_rows       (vertex_rows),
    .begun_row         (begun_row),
    .vertex_valid      (vertex_valid),
    .vertex_data       (vertex_data),
    .vertex_space      (vertex_space),
    .vertices_complete (vertices_complete),
    .store_idle        (store_idle),
    .rows_complete     (rows_complete),
    .read_valid        (ring_read_valid),
    .read_address      (ring_read_address),
    .read_data         (ring_read_data),
    .busy              (store_busy)
  );

  logic        interpolator_busy;
  logic        pixel_credit;
  logic        pixel_valid;
  logic [11:0] pixel_x;
  logic [11:0] pixel_y;
  logic [15:0] pixel_sx;
  logic [15:0] pixel_sy;
  logic [11:0] pixel_angle;
  logic [7:0]  pixel_weight;
  logic        pixel_first;
  logic        pixel_last;

  mesh_interpolator #(
    .STAGING_SLOTS (STAGING_SLOTS)
  ) u_mesh_interpolator (
    .clk            (gated_clk),
    .reset_n        (reset_n),
    .frame_start    (frame_start),
    .frame_width    (frame_width),
    .frame_height   (frame_height),
    .vertex_columns (vertex_columns),
    .rows_complete  (rows_complete),
    .begun_row      (begun_row),
    .walk_finished  (walk_finished),
    .walk_stalled   (walk_stalled),
    .read_valid     (ring_read_valid),
    .read_address   (ring_read_address),
    .read_data      (ring_read_data),
    .pixel_credit   (pixel_credit),
    .pixel_valid    (pixel_valid),
    .pixel_x        (pixel_x),
    .pixel_y        (pixel_y),
    .pixel_sx       (pixel_sx),
    .pixel_sy       (pixel_sy),
    .pixel_angle    (pixel_angle),
    .pixel_weight   (pixel_weight),
    .pixel_first    (pixel_first),
    .pixel_last     (pixel_last),
    .busy           (interpolator_busy)
  );

  // ---------------------------------------------------------------------------
  // Requests and windows
  // ---------------------------------------------------------------------------

  logic                    requester_busy;
  logic [LANES-1:0]        window_arrived;
  logic [LANES-1:0]        slot_retire;
  logic                    queue_pop;
  logic                    output_free;
  logic                    entry_valid;
  logic [4:0]              entry_phase_x;
  logic [4:0]              entry_phase_y;
  logic [7:0]              entry_fold_x;
  logic [7:0]              entry_fold_y;
  logic [8:0]              entry_fraction;
  logic [7:0]              entry_weight;
  logic [2:0]              entry_slot_0;
  logic [2:0]              entry_slot_1;
  logic                    entry_new_0;
  logic                    entry_new_1;
  logic                    entry_swap;
  logic [11:0]             entry_x;
  logic [11:0]             entry_y;
  logic                    entry_first;
  logic                    entry_last;

  window_requester #(
    .STAGING_SLOTS (STAGING_SLOTS)
  ) u_window_requester (
    .clk            (gated_clk),
    .reset_n        (reset_n),
    .band_x_limit   (band_x_limit),
    .band_y_limit   (band_y_limit),
    .pixel_valid    (pixel_valid),
    .pixel_x        (pixel_x),
    .pixel_y        (pixel_y),
    .pixel_sx       (pixel_sx),
    .pixel_sy       (pixel_sy),
    .pixel_angle    (pixel_angle),
    .pixel_weight   (pixel_weight),
    .pixel_first    (pixel_first),
    .pixel_last     (pixel_last),
    .pixel_credit   (pixel_credit),
    .req_valid      (req_valid),
    .req_group      (req_group),
    .req_view_slot  (req_view_slot),
    .req_x          (req_x),
    .req_y          (req_y),
    .req_credit     (req_credit),
    .window_arrived (window_arrived),
    .slot_retire    (slot_retire),
    .queue_pop      (queue_pop),
    .output_free    (output_free),
    .entry_valid    (entry_valid),
    .entry_phase_x  (entry_phase_x),
    .entry_phase_y  (entry_phase_y),
    .entry_fold_x   (entry_fold_x),
    .entry_fold_y   (entry_fold_y),
    .entry_fraction (entry_fraction),
    .entry_weight   (entry_weight),
    .entry_slot_0   (entry_slot_0),
    .entry_slot_1   (entry_slot_1),
    .entry_new_0    (entry_new_0),
    .entry_new_1    (entry_new_1),
    .entry_swap     (entry_swap),
    .entry_x        (entry_x),
    .entry_y        (entry_y),
    .entry_first    (entry_first),
    .entry_last     (entry_last),
    .busy           (requester_busy)
  );

  logic                          window_busy;
  logic [WINDOW_SLOTS-1:0]       slot_full_0;
  logic [WINDOW_SLOTS-1:0]       slot_full_1;
  logic [2:0]                    retire_slot_0;
  logic [2:0]                    retire_slot_1;
  logic [2:0]                    window_read_slot_0;
  logic [2:0]                    window_read_slot_1;
  logic [1:0]                    window_read_step;
  logic [ROWS_PER_CYCLE*144-1:0] window_rows_0;
  logic [ROWS_PER_CYCLE*144-1:0] window_rows_1;

  window_buffer u_window_buffer (
    .clk            (gated_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .ret0_valid     (ret0_valid),
    .ret0_data      (ret0_data),
    .ret1_valid     (ret1_valid),
    .ret1_data      (ret1_data),
    .window_arrived (window_arrived),
    .slot_full_0    (slot_full_0),
    .slot_full_1    (slot_full_1),
    .retire_valid   (slot_retire),
    .retire_slot_0  (retire_slot_0),
    .retire_slot_1  (retire_slot_1),
    .read_slot_0    (window_read_slot_0),
    .read_slot_1    (window_read_slot_1),
    .read_step      (window_read_step),
    .read_rows_0    (window_rows_0),
    .read_rows_1    (window_rows_1),
    .busy           (window_busy)
  );

  // ---------------------------------------------------------------------------
  // Pixel queue and sequencer
  // ---------------------------------------------------------------------------

  logic        queue_busy;
  logic        filter_valid;
  logic [1:0]  filter_step;
  logic [4:0]  filter_phase_x;
  logic [7:0]  filter_fold_x;
  logic [4:0]  filter_phase_y;
  logic [7:0]  filter_fold_y;
  logic [8:0]  filter_fraction;
  logic [7:0]  filter_weight;
  logic        filter_swap;
  logic [11:0] filter_x;
  logic [11:0] filter_y;
  logic        filter_first;
  logic        filter_last;

  pixel_queue u_pixel_queue (
    .clk             (gated_clk),
    .reset_n         (reset_n),
    .entry_valid     (entry_valid),
    .entry_phase_x   (entry_phase_x),
    .entry_phase_y   (entry_phase_y),
    .entry_fold_x    (entry_fold_x),
    .entry_fold_y    (entry_fold_y),
    .entry_fraction  (entry_fraction),
    .entry_weight    (entry_weight),
    .entry_slot_0    (entry_slot_0),
    .entry_slot_1    (entry_slot_1),
    .entry_new_0     (entry_new_0),
    .entry_new_1     (entry_new_1),
    .entry_swap      (entry_swap),
    .entry_x         (entry_x),
    .entry_y         (entry_y),
    .entry_first     (entry_first),
    .entry_last      (entry_last),
    .queue_pop       (queue_pop),
    .slot_full_0     (slot_full_0),
    .slot_full_1     (slot_full_1),
    .slot_retire     (slot_retire),
    .retire_slot_0   (retire_slot_0),
    .retire_slot_1   (retire_slot_1),
    .read_slot_0     (window_read_slot_0),
    .read_slot_1     (window_read_slot_1),
    .read_step       (window_read_step),
    .filter_valid    (filter_valid),
    .filter_step     (filter_step),
    .filter_phase_x  (filter_phase_x),
    .filter_fold_x   (filter_fold_x),
    .filter_phase_y  (filter_phase_y),
    .filter_fold_y   (filter_fold_y),
    .filter_fraction (filter_fraction),
    .filter_weight   (filter_weight),
    .filter_swap     (filter_swap),
    .filter_x        (filter_x),
    .filter_y        (filter_y),
    .filter_first    (filter_first),
    .filter_last     (filter_last),
    .busy            (queue_busy)
  );

  // ---------------------------------------------------------------------------
  // Filters
  // ---------------------------------------------------------------------------

  logic [PIXEL_TAG_BITS-1:0]     filter_tag;
  logic [H1_TAG_BITS-1:0]        vertical_terms;
  logic                          row_valid_0;
  logic                          row_valid_1;
  logic [ROWS_PER_CYCLE*75-1:0]  row_sums_0;
  logic [ROWS_PER_CYCLE*75-1:0]  row_sums_1;
  logic [H0_TAG_BITS-1:0]        row_tag_0;
  logic [H1_TAG_BITS-1:0]        row_tag_1;

  assign filter_tag     = {filter_fraction, filter_weight, filter_swap, filter_x, filter_y, filter_first, filter_last};
  assign vertical_terms = {filter_step, filter_phase_y, filter_fold_y};

  horizontal_filter #(
    .TAG_BITS (H0_TAG_BITS)
  ) u_horizontal_filter_0 (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .in_valid  (filter_valid),
    .in_rows   (window_rows_0),
    .in_phase  (filter_phase_x),
    .in_fold   (filter_fold_x),
    .in_tag    ({vertical_terms, filter_tag}),
    .out_valid (row_valid_0),
    .out_rows  (row_sums_0),
    .out_tag   (row_tag_0)
  );

  horizontal_filter #(
    .TAG_BITS (H1_TAG_BITS)
  ) u_horizontal_filter_1 (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .in_valid  (filter_valid),
    .in_rows   (window_rows_1),
    .in_phase  (filter_phase_x),
    .in_fold   (filter_fold_x),
    .in_tag    (vertical_terms),
    .out_valid (row_valid_1),
    .out_rows  (row_sums_1),
    .out_tag   (row_tag_1)
  );

  logic                       view_valid_0;
  logic                       view_valid_1;
  logic [68:0]                view_color_0;
  logic [68:0]                view_color_1;
  logic [PIXEL_TAG_BITS-1:0]  view_tag_0;
  logic                       view_tag_1;

  vertical_filter #(
    .TAG_BITS (PIXEL_TAG_BITS)
  ) u_vertical_filter_0 (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .in_valid  (row_valid_0),
    .in_step   (row_tag_0[H0_TAG_BITS-1 -: 2]),
    .in_rows   (row_sums_0),
    .in_phase  (row_tag_0[H0_TAG_BITS-3 -: 5]),
    .in_fold   (row_tag_0[H0_TAG_BITS-8 -: 8]),
    .in_tag    (row_tag_0[PIXEL_TAG_BITS-1:0]),
    .out_valid (view_valid_0),
    .out_color (view_color_0),
    .out_tag   (view_tag_0)
  );

  vertical_filter #(
    .TAG_BITS (1)
  ) u_vertical_filter_1 (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .in_valid  (row_valid_1),
    .in_step   (row_tag_1[14:13]),
    .in_rows   (row_sums_1),
    .in_phase  (row_tag_1[12:8]),
    .in_fold   (row_tag_1[7:0]),
    .in_tag    (1'b0),
    .out_valid (view_valid_1),
    .out_color (view_color_1),
    .out_tag   (view_tag_1)
  );

  // ---------------------------------------------------------------------------
  // Blend, color matrix and dither
  // ---------------------------------------------------------------------------

  logic [8:0]                 view_fraction;
  logic [7:0]                 view_weight;
  logic                       view_swap;
  logic [POINT_TAG_BITS-1:0]  view_point;

  assign {view_fraction, view_weight, view_swap, view_point} = view_tag_0;

  logic                       blend_valid;
  logic [68:0]                blend_color;
  logic [POINT_TAG_BITS-1:0]  blend_point;

  view_blend #(
    .TAG_BITS (POINT_TAG_BITS)
  ) u_view_blend (
    .clk         (gated_clk),
    .rst_n       (reset_n),
    .in_valid    (view_valid_0),
    .in_lane0    (view_color_0),
    .in_lane1    (view_color_1),
    .in_swap     (view_swap),
    .in_fraction (view_fraction),
    .in_weight   (view_weight),
    .in_tag      (view_point),
    .out_valid   (blend_valid),
    .out_color   (blend_color),
    .out_tag     (blend_point)
  );

  logic                       matrix_valid;
  logic [68:0]                matrix_color;
  logic [POINT_TAG_BITS-1:0]  matrix_point;

  color_matrix #(
    .TAG_BITS (POINT_TAG_BITS)
  ) u_color_matrix (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .in_valid  (blend_valid),
    .in_color  (blend_color),
    .matrix    (matrix),
    .in_tag    (blend_point),
    .out_valid (matrix_valid),
    .out_color (matrix_color),
    .out_tag   (matrix_point)
  );

  logic [11:0]                matrix_x;
  logic [11:0]                matrix_y;
  logic                       matrix_first;
  logic                       matrix_last;
  logic                       dither_valid;
  logic [OUT_PIXEL_BITS-1:0]  dither_pixel;
  logic [1:0]                 dither_flags;

  assign {matrix_x, matrix_y, matrix_first, matrix_last} = matrix_point;

  output_dither #(
    .TAG_BITS (2)
  ) u_output_dither (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .in_valid  (matrix_valid),
    .in_color  (matrix_color),
    .in_x      (matrix_x),
    .in_y      (matrix_y),
    .in_frame  (frame_number),
    .in_first  (matrix_first),
    .enable    (dither_enable),
    .in_tag    ({matrix_first, matrix_last}),
    .out_valid (dither_valid),
    .out_pixel (dither_pixel),
    .out_tag   (dither_flags)
  );

  // ---------------------------------------------------------------------------
  // Output buffer and pixel port
  // ---------------------------------------------------------------------------

  logic output_busy;

  pixel_output u_pixel_output (
    .clk            (gated_clk),
    .reset_n        (reset_n),
    .reset_ahead_n  (rst_n),
    .in_valid       (dither_valid),
    .in_pixel       (dither_pixel),
    .in_first       (dither_flags[1]),
    .in_last        (dither_flags[0]),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pixel_enter    (pixel_valid),
    .output_free    (output_free),
    .pipeline_empty (pipeline_empty),
    .busy           (output_busy)
  );

  // ---------------------------------------------------------------------------
  // Reset and root clock gate
  // ---------------------------------------------------------------------------

  engine_clock_control u_clock_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .state_on_next     (state_on_next),
    .frame_active_next (frame_active_next),
    .interpolator_busy (interpolator_busy),
    .store_busy        (store_busy),
    .requester_busy    (requester_busy),
    .window_busy       (window_busy),
    .queue_busy        (queue_busy),
    .output_busy       (output_busy),
    .reset_n           (reset_n),
    .gated_clk         (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in layout, which replaces this tie
  assign scan_out = '0;

endmodule
