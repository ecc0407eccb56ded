// -----------------------------------------------------------------------------
// config_decoder.sv
// Mesh stream parser, settings and projector state
// -----------------------------------------------------------------------------
module config_decoder
  import wallowa_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // Mesh port
  input  logic         mesh_valid,
  output logic         mesh_ready,
  input  logic [63:0]  mesh_data,

  // Vertex ring
  output logic         vertex_valid,
  output logic [63:0]  vertex_data,
  input  logic         vertex_space,
  input  logic         vertices_complete,
  input  logic         store_idle,

  // Frame progress
  input  logic         walk_finished,
  input  logic         walk_stalled,
  input  logic         pipeline_empty,

  // Frame
  output logic         frame_start,
  output logic         frame_active_next,
  output logic         state_on_next,
  output logic [11:0]  frame_width,
  output logic [11:0]  frame_height,
  output logic [6:0]   vertex_columns,
  output logic [6:0]   vertex_rows,
  output logic [7:0]   frame_number,

  // Settings in use
  output logic [8:0]   band_x_limit,
  output logic [10:0]  band_y_limit,
  output logic [107:0] matrix,
  output logic         dither_enable
);

  // The band resets to its largest size, 512 by 2048
  localparam logic [8:0]   RESET_X_LIMIT = 9'd508;
  localparam logic [10:0]  RESET_Y_LIMIT = 11'd2044;
  localparam logic [107:0] IDENTITY      = {12'h400, 12'h000, 12'h000,
                                            12'h000, 12'h400, 12'h000,
                                            12'h000, 12'h000, 12'h400};

  // ---------------------------------------------------------------------------
  // Mesh input register
  // ---------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_taken;
  logic [63:0] beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_taken <= 1'b0;
    end else begin
      beat_valid <= mesh_valid;
      beat_taken <= mesh_valid & mesh_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat <= mesh_data;
  end

  logic [3:0] kind;
  logic       offered;
  logic       is_vertex;
  logic       is_frame;
  logic       is_band;
  logic       is_matrix;
  logic       is_state;
  logic       is_dither;

  assign kind      = beat[63:60];
  assign offered   = beat_valid & ~beat_taken;
  assign is_vertex = kind == KIND_VERTEX;
  assign is_frame  = kind == KIND_FRAME;
  assign is_band   = kind == KIND_BAND;
  assign is_matrix = kind == KIND_MATRIX;
  assign is_state  = kind == KIND_STATE;
  assign is_dither = kind == KIND_DITHER;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Ready is raised only for a beat that has already been sampled while it
  // waited at the port, so a frame beat or a vertex beat that must wait is
  // never taken. The stream therefore moves at most one beat in three cycles.
  logic [1:0] state;
  logic       state_on;
  logic       frame_active;
  logic       acceptable;

  assign state_on = state == STATE_ON;

  always_comb begin
    acceptable = 1'b1;
    if (is_vertex) begin
      acceptable = ~state_on | ~frame_active | vertices_complete | vertex_space;
    end
    if (is_frame) begin
      acceptable = ~state_on | ~frame_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mesh_ready <= 1'b0;
    end else begin
      mesh_ready <= offered & ~mesh_ready & acceptable;
    end
  end

  // ---------------------------------------------------------------------------
  // Accepted beats
  // ---------------------------------------------------------------------------

  // State 3 and matrix row 3 are ignored, as beats of unknown kind are
  logic take_vertex;
  logic take_frame;
  logic take_band;
  logic take_matrix;
  logic take_state;
  logic take_dither;

  assign take_vertex = beat_taken & is_vertex;
  assign take_frame  = beat_taken & is_frame;
  assign take_band   = beat_taken & is_band;
  assign take_matrix = beat_taken & is_matrix & (beat[1:0] != 2'd3);
  assign take_state  = beat_taken & is_state & (beat[1:0] != 2'd3);
  assign take_dither = beat_taken & is_dither;

  assign vertex_valid = take_vertex & state_on & frame_active & ~vertices_complete;
  assign vertex_data  = beat;

  // ---------------------------------------------------------------------------
  // Frame end
  // ---------------------------------------------------------------------------

  // Early end needs a frame beat at the port, since no vertex can then arrive,
  // and the vertex already taken must have reached the ring. The start pulse
  // masks the cycle in which the walk has not yet seen the new frame.
  logic frame_waiting;
  logic frame_done;
  logic starting;

  assign frame_waiting = offered & is_frame;
  assign starting      = take_frame & state_on;
  assign frame_done    = frame_active & ~frame_start & pipeline_empty
                       & (walk_finished | (walk_stalled & store_idle & frame_waiting));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_active <= 1'b0;
      frame_start  <= 1'b0;
      frame_number <= 8'd0;
    end else begin
      frame_active <= frame_active_next;
      frame_start  <= starting;
      if (starting) begin
        frame_number <= frame_number + 8'd1;
      end
    end
  end

  assign frame_active_next = starting | (frame_active & ~frame_done);

  always_ff @(posedge clk) begin
    if (starting) begin
      frame_width    <= beat[11:0];
      frame_height   <= beat[23:12];
      vertex_columns <= 7'(({1'b0, beat[11:0]} + 13'd63) >> 6) + 7'd1;
      vertex_rows    <= 7'(({1'b0, beat[23:12]} + 13'd63) >> 6) + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Projector state
  // ---------------------------------------------------------------------------

  // Blank and off wait for the end of the frame in progress, on acts at once
  logic [1:0] requested;
  logic [1:0] requested_next;
  logic [1:0] state_next;
  logic       off_event;

  assign requested_next = take_state ? beat[1:0] : requested;
  assign state_next     = (frame_active & ~frame_done) ? state : requested_next;
  assign state_on_next  = state_next == STATE_ON;
  assign off_event      = (requested_next == STATE_OFF) & ((take_state & ~frame_active) | frame_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requested <= STATE_OFF;
      state     <= STATE_OFF;
    end else begin
      requested <= requested_next;
      state     <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Settings, pending and in use
  // ---------------------------------------------------------------------------

  // Off restores the settings first, so a setting beat taken in the cycle in
  // which a pending off takes effect still lands.
  logic [8:0]   pending_x_limit;
  logic [10:0]  pending_y_limit;
  logic [107:0] pending_matrix;
  logic         pending_dither;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_x_limit <= RESET_X_LIMIT;
      pending_y_limit <= RESET_Y_LIMIT;
      pending_matrix  <= IDENTITY;
      pending_dither  <= 1'b0;
    end else begin
      if (off_event) begin
        pending_x_limit <= RESET_X_LIMIT;
        pending_y_limit <= RESET_Y_LIMIT;
        pending_matrix  <= IDENTITY;
        pending_dither  <= 1'b0;
      end
      if (take_band) begin
        pending_x_limit <= 9'(beat[9:0] - 10'd4);
        pending_y_limit <= 11'(beat[21:10] - 12'd4);
      end
      // Rows are written through constant slices. A variable part-select here
      // becomes a select with a negative base in the Verilog that Yosys
      // writes, and Verilator evaluates that select as out of range.
      for (int row = 0; row < 3; row++) begin
        if (take_matrix && beat[1:0] == 2'(row)) begin
          pending_matrix[36*row +: 36] <= beat[37:2];
        end
      end
      if (take_dither) begin
        pending_dither <= beat[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || off_event) begin
      band_x_limit  <= RESET_X_LIMIT;
      band_y_limit  <= RESET_Y_LIMIT;
      matrix        <= IDENTITY;
      dither_enable <= 1'b0;
    end else if (starting) begin
      band_x_limit  <= pending_x_limit;
      band_y_limit  <= pending_y_limit;
      matrix        <= pending_matrix;
      dither_enable <= pending_dither;
    end
  end

endmodule
