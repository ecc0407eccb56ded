// -----------------------------------------------------------------------------
// window_requester.sv
// Views, origins, window reuse, credits and requests
// -----------------------------------------------------------------------------
module window_requester
  import wallowa_pkg::*;
#(
  parameter int STAGING_SLOTS = 4
)(
  input  logic                  clk,
  input  logic                  reset_n,

  // Band in use
  input  logic [8:0]            band_x_limit,
  input  logic [10:0]           band_y_limit,

  // Pixel stream
  input  logic                  pixel_valid,
  input  logic [11:0]           pixel_x,
  input  logic [11:0]           pixel_y,
  input  logic [15:0]           pixel_sx,
  input  logic [15:0]           pixel_sy,
  input  logic [11:0]           pixel_angle,
  input  logic [7:0]            pixel_weight,
  input  logic                  pixel_first,
  input  logic                  pixel_last,
  output logic                  pixel_credit,

  // Request port
  output logic                  req_valid,
  output logic [1:0]            req_group,
  output logic                  req_view_slot,
  output logic [REQ_X_BITS-1:0] req_x,
  output logic [REQ_Y_BITS-1:0] req_y,
  input  logic [GROUPS-1:0]     req_credit,

  // Returns and releases
  input  logic [LANES-1:0]      window_arrived,
  input  logic [LANES-1:0]      slot_retire,
  input  logic                  queue_pop,
  input  logic                  output_free,

  // Pixel queue entry
  output logic                  entry_valid,
  output logic [4:0]            entry_phase_x,
  output logic [4:0]            entry_phase_y,
  output logic [7:0]            entry_fold_x,
  output logic [7:0]            entry_fold_y,
  output logic [8:0]            entry_fraction,
  output logic [7:0]            entry_weight,
  output logic [2:0]            entry_slot_0,
  output logic [2:0]            entry_slot_1,
  output logic                  entry_new_0,
  output logic                  entry_new_1,
  output logic                  entry_swap,
  output logic [11:0]           entry_x,
  output logic [11:0]           entry_y,
  output logic                  entry_first,
  output logic                  entry_last,

  output logic                  busy
);

  localparam int SLOT_BITS = $clog2(WINDOW_SLOTS);

  // ---------------------------------------------------------------------------
  // Stage 1: view pair, origins, phases and folds
  // ---------------------------------------------------------------------------

  logic        s1_valid;
  logic [2:0]  s1_view;
  logic [8:0]  s1_fraction;
  logic [7:0]  s1_weight;
  logic [8:0]  s1_origin_x;
  logic [10:0] s1_origin_y;
  logic [4:0]  s1_phase_x;
  logic [4:0]  s1_phase_y;
  logic [7:0]  s1_fold_x;
  logic [7:0]  s1_fold_y;
  logic [11:0] s1_x;
  logic [11:0] s1_y;
  logic        s1_first;
  logic        s1_last;

  logic        angle_at_max;
  logic [10:0] coarse_x;
  logic [10:0] coarse_y;
  logic signed [12:0] excess_x;
  logic signed [12:0] excess_y;
  logic [8:0]  origin_x;
  logic [10:0] origin_y;
  logic [7:0]  fold_x;
  logic [7:0]  fold_y;

  assign angle_at_max = pixel_angle >= 12'h700;

  // Only n = -1 lies below the band, since source positions are unsigned
  function automatic logic [7:0] fold_of(input logic below, input logic signed [12:0] excess);
    if (below) begin
      return 8'b10_01_00_00;
    end
    if (excess == 13'sd1) begin
      return 8'b11_11_10_01;
    end
    if (excess == 13'sd2) begin
      return 8'b11_11_11_10;
    end
    if (excess > 13'sd2) begin
      return 8'b11_11_11_11;
    end
    return 8'b11_10_01_00;
  endfunction

  assign coarse_x = pixel_sx[15:5];
  assign coarse_y = pixel_sy[15:5];
  assign excess_x = signed'({2'b00, coarse_x}) - 13'sd1 - signed'({4'b0000, band_x_limit});
  assign excess_y = signed'({2'b00, coarse_y}) - 13'sd1 - signed'({2'b00, band_y_limit});

  always_comb begin
    origin_x = 9'(coarse_x - 11'd1);
    if (coarse_x == 11'd0) begin
      origin_x = 9'd0;
    end else if (excess_x > 13'sd0) begin
      origin_x = band_x_limit;
    end
    origin_y = coarse_y - 11'd1;
    if (coarse_y == 11'd0) begin
      origin_y = 11'd0;
    end else if (excess_y > 13'sd0) begin
      origin_y = band_y_limit;
    end
  end

  assign fold_x = fold_of(coarse_x == 11'd0, excess_x);
  assign fold_y = fold_of(coarse_y == 11'd0, excess_y);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_view     <= angle_at_max ? 3'd6 : pixel_angle[10:8];
    s1_fraction <= angle_at_max ? 9'd256 : {1'b0, pixel_angle[7:0]};
    s1_weight   <= pixel_weight;
    s1_origin_x <= origin_x;
    s1_origin_y <= origin_y;
    s1_phase_x  <= pixel_sx[4:0];
    s1_phase_y  <= pixel_sy[4:0];
    s1_fold_x   <= fold_x;
    s1_fold_y   <= fold_y;
    s1_x        <= pixel_x;
    s1_y        <= pixel_y;
    s1_first    <= pixel_first;
    s1_last     <= pixel_last;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: lanes and window reuse
  // ---------------------------------------------------------------------------

  // Every pixel has one window on each lane, so a lane's previous window is
  // that of the previous pixel, and the reuse test needs no feedback from the
  // admission stage. The first pixel of a frame always requests both.
  typedef struct packed {
    logic [1:0]  need;
    logic [2:0]  view_1;
    logic [2:0]  view_0;
    logic [8:0]  origin_x;
    logic [4:0]  origin_y;
    logic        swap;
    logic [8:0]  fraction;
    logic [7:0]  weight;
    logic [4:0]  phase_x;
    logic [4:0]  phase_y;
    logic [7:0]  fold_x;
    logic [7:0]  fold_y;
    logic [11:0] x;
    logic [11:0] y;
    logic        first;
    logic        last;
  } staged_t;

  logic        s2_valid;
  staged_t     s2;
  logic [2:0]  lane_view [LANES];
  logic [22:0] lane_tag  [LANES];
  logic [22:0] last_tag  [LANES];

  assign lane_view[0] = s1_view[0] ? s1_view + 3'd1 : s1_view;
  assign lane_view[1] = s1_view[0] ? s1_view : s1_view + 3'd1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tag[lane] = {lane_view[lane], s1_origin_x, s1_origin_y};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (s1_valid) begin
        last_tag[lane] <= lane_tag[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s2.need[lane] <= s1_first | (lane_tag[lane] != last_tag[lane]);
    end
    s2.view_0   <= lane_view[0];
    s2.view_1   <= lane_view[1];
    s2.origin_x <= s1_origin_x;
    s2.origin_y <= s1_origin_y[4:0];
    s2.swap     <= s1_view[0];
    s2.fraction <= s1_fraction;
    s2.weight   <= s1_weight;
    s2.phase_x  <= s1_phase_x;
    s2.phase_y  <= s1_phase_y;
    s2.fold_x   <= s1_fold_x;
    s2.fold_y   <= s1_fold_y;
    s2.x        <= s1_x;
    s2.y        <= s1_y;
    s2.first    <= s1_first;
    s2.last     <= s1_last;
  end

  // ---------------------------------------------------------------------------
  // Staging buffer
  // ---------------------------------------------------------------------------

  // Entry 0 is the head. The interpolator holds one credit per entry, so the
  // stages in front of this buffer never stall.
  localparam int STAGE_COUNT_BITS = $clog2(STAGING_SLOTS + 1);

  staged_t                     staged [STAGING_SLOTS];
  logic [STAGE_COUNT_BITS-1:0] staged_count;
  logic [STAGE_COUNT_BITS-1:0] push_index;
  staged_t                     head;
  logic                        head_valid;
  logic                        admit;

  assign head       = staged[0];
  assign head_valid = staged_count != '0;
  assign push_index = admit ? staged_count - 1'b1 : staged_count;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STAGING_SLOTS; entry++) begin
      if (s2_valid && push_index == STAGE_COUNT_BITS'(entry)) begin
        staged[entry] <= s2;
      end else if (admit && entry < STAGING_SLOTS - 1) begin
        staged[entry] <= staged[(entry + 1) % STAGING_SLOTS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_count <= '0;
      pixel_credit <= 1'b0;
    end else begin
      staged_count <= staged_count + STAGE_COUNT_BITS'(s2_valid) - STAGE_COUNT_BITS'(admit);
      pixel_credit <= admit;
    end
  end

  // ---------------------------------------------------------------------------
  // Resources
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0]    credit_in;
  logic [2:0]           credits [GROUPS];
  logic [3:0]           outstanding [LANES];
  logic [3:0]           slots_used [LANES];
  logic [SLOT_BITS-1:0] current_slot [LANES];
  logic [LANES-1:0]     held;
  logic [LANES-1:0]     last_group_high;
  logic [4:0]           queue_count;
  logic [5:0]           reserved;
  logic                 second_pending;

  logic [2:0]           head_view [LANES];
  logic [LANES-1:0]     lane_ok;
  logic [LANES-1:0]     spend_lane;
  logic [GROUPS-1:0]    spend;

  assign head_view[0] = head.view_0;
  assign head_view[1] = head.view_1;

  // A lane switches group only after every window it has requested has
  // arrived, so returns on a lane keep request order.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ok[lane] = ~head.need[lane]
                    | ((credits[{head_view[lane][1], 1'(lane)}] != 3'd0)
                     & (slots_used[lane] != 4'(WINDOW_SLOTS))
                     & ((head_view[lane][1] == last_group_high[lane]) | (outstanding[lane] == 4'd0)));
    end
  end

  assign admit = head_valid
               & (&lane_ok)
               & (queue_count != 5'(PIXEL_QUEUE_DEPTH))
               & (reserved != 6'(OUTPUT_SLOTS))
               & ~second_pending;

  assign spend_lane = {LANES{admit}} & head.need;

  always_comb begin
    spend = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (spend_lane[lane]) begin
        spend[{head_view[lane][1], 1'(lane)}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= req_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        credits[group] <= 3'(REQ_QUEUE_DEPTH);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        outstanding[lane]     <= 4'd0;
        slots_used[lane]      <= 4'd0;
        current_slot[lane]    <= SLOT_BITS'(WINDOW_SLOTS - 1);
        held[lane]            <= 1'b0;
        last_group_high[lane] <= 1'b0;
      end
      queue_count <= 5'd0;
      reserved    <= 6'd0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        credits[group] <= credits[group] + 3'(credit_in[group]) - 3'(spend[group]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        outstanding[lane] <= outstanding[lane] + 4'(spend_lane[lane]) - 4'(window_arrived[lane]);
        slots_used[lane]  <= slots_used[lane] + 4'(spend_lane[lane]) - 4'(slot_retire[lane] & held[lane]);
        if (slot_retire[lane]) begin
          held[lane] <= 1'b1;
        end
        if (spend_lane[lane]) begin
          current_slot[lane]    <= current_slot[lane] + 1'b1;
          last_group_high[lane] <= head_view[lane][1];
        end
      end
      queue_count <= queue_count + 5'(admit) - 5'(queue_pop);
      reserved    <= reserved + 6'(admit) - 6'(output_free);
    end
  end

  // ---------------------------------------------------------------------------
  // Request port register
  // ---------------------------------------------------------------------------

  // View v goes first. A pixel that needs both windows sends the second one
  // in the next cycle and holds off the next admission for that cycle.
  logic                  first_lane;
  logic                  second_lane;
  logic [1:0]            second_group;
  logic                  second_view_slot;

  assign first_lane  = head.need[head.swap] ? head.swap : ~head.swap;
  assign second_lane = ~head.swap;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid      <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      req_valid      <= (admit & (|head.need)) | second_pending;
      second_pending <= admit & (&head.need);
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      req_group        <= {head_view[first_lane][1], first_lane};
      req_view_slot    <= head_view[first_lane][2];
      req_x            <= head.origin_x;
      req_y            <= head.origin_y;
      second_group     <= {head_view[second_lane][1], second_lane};
      second_view_slot <= head_view[second_lane][2];
    end else if (second_pending) begin
      req_group        <= second_group;
      req_view_slot    <= second_view_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel queue entry
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    entry_phase_x  <= head.phase_x;
    entry_phase_y  <= head.phase_y;
    entry_fold_x   <= head.fold_x;
    entry_fold_y   <= head.fold_y;
    entry_fraction <= head.fraction;
    entry_weight   <= head.weight;
    entry_slot_0   <= current_slot[0] + SLOT_BITS'(head.need[0]);
    entry_slot_1   <= current_slot[1] + SLOT_BITS'(head.need[1]);
    entry_new_0    <= head.need[0];
    entry_new_1    <= head.need[1];
    entry_swap     <= head.swap;
    entry_x        <= head.x;
    entry_y        <= head.y;
    entry_first    <= head.first;
    entry_last     <= head.last;
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  logic credits_out;
  logic windows_out;

  always_comb begin
    credits_out = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      credits_out = credits_out | (credits[group] != 3'(REQ_QUEUE_DEPTH));
    end
    windows_out = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      windows_out = windows_out | (outstanding[lane] != 4'd0);
    end
  end

  assign busy = s1_valid | s2_valid | head_valid | req_valid | second_pending
              | (|credit_in) | credits_out | windows_out | entry_valid | pixel_credit;

endmodule
