// -----------------------------------------------------------------------------
// mesh_interpolator.sv
// Raster walk with bilinear mesh interpolation
// -----------------------------------------------------------------------------
module mesh_interpolator
  import wallowa_pkg::*;
#(
  parameter int STAGING_SLOTS = 4
)(
  input  logic        clk,
  input  logic        reset_n,

  // Frame
  input  logic        frame_start,
  input  logic [11:0] frame_width,
  input  logic [11:0] frame_height,
  input  logic [6:0]  vertex_columns,
  input  logic [6:0]  rows_complete,
  output logic [5:0]  begun_row,
  output logic        walk_finished,
  output logic        walk_stalled,

  // Ring reads
  output logic        read_valid,
  output logic [7:0]  read_address,
  input  logic [51:0] read_data,

  // Pixel stream
  input  logic        pixel_credit,
  output logic        pixel_valid,
  output logic [11:0] pixel_x,
  output logic [11:0] pixel_y,
  output logic [15:0] pixel_sx,
  output logic [15:0] pixel_sy,
  output logic [11:0] pixel_angle,
  output logic [7:0]  pixel_weight,
  output logic        pixel_first,
  output logic        pixel_last,

  output logic        busy
);

  // Vertex fields: source x, source y, view angle, diffusion weight
  localparam int FIELDS          = 4;
  localparam int WIDTH  [FIELDS] = '{16, 16, 12, 8};
  localparam int OFFSET [FIELDS] = '{0, 16, 32, 44};

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    LOAD,
    RUN
  } walk_state_t;

  walk_state_t walk_state;
  logic [11:0] x;
  logic [11:0] y;
  logic [11:0] last_x;
  logic [11:0] last_y;
  logic [5:0]  fy;
  logic        rows_ready;
  logic        cell_end;
  logic        line_end;
  logic        frame_end;
  logic        emit;
  logic        cooldown;
  logic [2:0]  credit;

  logic        fetch_start;
  logic [5:0]  fetch_start_column;
  logic [1:0]  fetch_start_count;
  logic [5:0]  fetch_column;
  logic [1:0]  fetch_count;
  logic        fetch_bottom;

  logic        read_bottom;
  logic        data_valid_1;
  logic        data_bottom_1;
  logic        data_valid_2;
  logic        data_bottom_2;
  logic        diff_valid;
  logic        product_valid;
  logic        g_valid;
  logic [1:0]  g_count;
  logic        g_take_left;
  logic        g_take_right;
  logic        g_take_next;
  logic        next_valid;

  assign fy        = y[5:0];
  assign begun_row = y[11:6];

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------

  assign rows_ready = rows_complete >= {1'b0, y[11:6]} + 7'd2;
  assign cell_end   = x[5:0] == 6'd63;
  assign line_end   = x == last_x;
  assign frame_end  = y == last_y;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      last_x <= frame_width - 12'd1;
      last_y <= frame_height - 12'd1;
    end
  end

  // The step to the next cell swaps in the prefetched column, so the last
  // pixel of a cell waits for it.
  assign emit = (walk_state == RUN) & (credit != 3'd0) & ~cooldown
              & (~cell_end | line_end | next_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_state <= IDLE;
      x          <= 12'd0;
      y          <= 12'd0;
    end else if (frame_start) begin
      walk_state <= WAIT;
      x          <= 12'd0;
      y          <= 12'd0;
    end else begin
      case (walk_state)
        WAIT: begin
          if (rows_ready) begin
            walk_state <= LOAD;
          end
        end
        LOAD: begin
          if (g_take_right) begin
            walk_state <= RUN;
          end
        end
        RUN: begin
          if (emit) begin
            if (line_end) begin
              x          <= 12'd0;
              walk_state <= frame_end ? IDLE : WAIT;
              if (!frame_end) begin
                y <= y + 12'd1;
              end
            end else begin
              x <= x + 12'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cooldown <= 1'b0;
      credit   <= 3'(STAGING_SLOTS);
    end else begin
      cooldown <= emit;
      credit   <= credit + 3'(pixel_credit) - 3'(emit);
    end
  end

  // A walk that waits for a vertex row only moves when the ring is written,
  // which keeps the clock running anyway. A frame that ends early leaves the
  // walk waiting, so waiting must not hold the gate open.
  assign walk_stalled  = (walk_state == WAIT) & ~rows_ready;
  assign walk_finished = (walk_state == IDLE) & ~pixel_valid;
  assign busy          = ((walk_state != IDLE) & ~walk_stalled) | pixel_valid;

  // ---------------------------------------------------------------------------
  // Column fetch
  // ---------------------------------------------------------------------------

  // A line starts with columns 0, 1 and 2. Each new cell then fetches the
  // column two ahead of it, if the mesh has one.
  always_comb begin
    fetch_start        = 1'b0;
    fetch_start_column = 6'd0;
    fetch_start_count  = 2'd0;
    if (walk_state == WAIT && rows_ready) begin
      fetch_start        = 1'b1;
      fetch_start_count  = (vertex_columns >= 7'd3) ? 2'd3 : 2'd2;
    end
    if (emit && cell_end && !line_end && ({1'b0, x[11:6]} + 7'd4 <= vertex_columns)) begin
      fetch_start        = 1'b1;
      fetch_start_column = x[11:6] + 6'd3;
      fetch_start_count  = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_count  <= 2'd0;
      fetch_bottom <= 1'b0;
      read_valid   <= 1'b0;
    end else if (fetch_start) begin
      fetch_column <= fetch_start_column;
      fetch_count  <= fetch_start_count;
      fetch_bottom <= 1'b0;
      read_valid   <= 1'b0;
    end else if (fetch_count != 2'd0) begin
      read_valid   <= 1'b1;
      read_address <= {y[7:6] + 2'(fetch_bottom), fetch_column};
      read_bottom  <= fetch_bottom;
      fetch_bottom <= ~fetch_bottom;
      if (fetch_bottom) begin
        fetch_column <= fetch_column + 6'd1;
        fetch_count  <= fetch_count - 2'd1;
      end
    end else begin
      read_valid <= 1'b0;
    end
  end

  // Read data is in the store register two cycles after the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid_1  <= 1'b0;
      data_valid_2  <= 1'b0;
      diff_valid    <= 1'b0;
      product_valid <= 1'b0;
      g_valid       <= 1'b0;
    end else begin
      data_valid_1  <= read_valid;
      data_valid_2  <= data_valid_1;
      diff_valid    <= data_valid_2 & data_bottom_2;
      product_valid <= diff_valid;
      g_valid       <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_bottom_1 <= read_bottom;
    data_bottom_2 <= data_bottom_1;
  end

  // ---------------------------------------------------------------------------
  // Column results
  // ---------------------------------------------------------------------------

  assign g_take_left  = g_valid & (g_count == 2'd0);
  assign g_take_right = g_valid & (g_count == 2'd1);
  assign g_take_next  = g_valid & (g_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      g_count    <= 2'd0;
      next_valid <= 1'b0;
    end else if (walk_state == WAIT) begin
      g_count    <= 2'd0;
      next_valid <= 1'b0;
    end else begin
      if (g_valid && g_count != 2'd2) begin
        g_count <= g_count + 2'd1;
      end
      if (g_take_next) begin
        next_valid <= 1'b1;
      end else if (emit && cell_end) begin
        next_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Field arithmetic
  // ---------------------------------------------------------------------------

  // Per line, G(c) = 64 F(c, cy) + fy (F(c, cy + 1) - F(c, cy)) is formed for
  // each column, its product in two halves of fy. Along the line the sum
  // S = 64 G(cx) + fx (G(cx + 1) - G(cx)) + 2048 steps by the difference, and
  // S >> 12 is the interpolated field exactly.
  logic [51:0] field_out;

  for (genvar i = 0; i < FIELDS; i++) begin : field
    localparam int B = WIDTH[i];

    logic        [B-1:0]  vertex;
    logic        [B-1:0]  top;
    logic        [B-1:0]  top_1;
    logic        [B-1:0]  top_2;
    logic signed [B:0]    diff;
    logic signed [B+3:0]  product_low;
    logic signed [B+3:0]  product_high;
    logic        [B+5:0]  g;
    logic        [B+5:0]  g_left;
    logic        [B+5:0]  g_right;
    logic        [B+5:0]  g_next;
    logic        [B+11:0] sum;
    logic signed [B+6:0]  step;
    logic        [B-1:0]  value;

    assign vertex = read_data[OFFSET[i] +: B];

    // Each stage is read only in the cycle after it loads, so none holds
    always_ff @(posedge clk) begin
      top          <= vertex;
      diff         <= signed'({1'b0, vertex}) - signed'({1'b0, top});
      top_1        <= top;
      product_low  <= (B+4)'(diff) * (B+4)'(signed'({1'b0, fy[2:0]}));
      product_high <= (B+4)'(diff) * (B+4)'(signed'({1'b0, fy[5:3]}));
      top_2        <= top_1;
      g            <= (B+6)'({top_2, 6'd0} + (B+7)'(product_low) + ((B+7)'(product_high) <<< 3));
    end

    always_ff @(posedge clk) begin
      if (g_take_left) begin
        g_left <= g;
      end
      if (g_take_next) begin
        g_next <= g;
      end
      if (g_take_right) begin
        g_right <= g;
        sum     <= {g_left, 6'd0} + (B+12)'(2048);
        step    <= signed'({1'b0, g}) - signed'({1'b0, g_left});
      end else if (emit) begin
        sum <= sum + (B+12)'(step);
        if (cell_end) begin
          g_right <= g_next;
          step    <= signed'({1'b0, g_next}) - signed'({1'b0, g_right});
        end
      end
    end

    always_ff @(posedge clk) begin
      value <= sum[B+11:12];
    end

    assign field_out[OFFSET[i] +: B] = value;
  end

  assign pixel_sx     = field_out[15:0];
  assign pixel_sy     = field_out[31:16];
  assign pixel_angle  = field_out[43:32];
  assign pixel_weight = field_out[51:44];

  // ---------------------------------------------------------------------------
  // Pixel register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    pixel_x     <= x;
    pixel_y     <= y;
    pixel_first <= (x == 12'd0) & (y == 12'd0);
    pixel_last  <= line_end;
  end

endmodule
