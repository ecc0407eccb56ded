// -----------------------------------------------------------------------------
// window_buffer.sv
// Return lane input registers and window slots
// -----------------------------------------------------------------------------
module window_buffer
  import wallowa_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // Return lanes
  input  logic                          ret0_valid,
  input  logic [BEAT_BITS-1:0]          ret0_data,
  input  logic                          ret1_valid,
  input  logic [BEAT_BITS-1:0]          ret1_data,
  output logic [LANES-1:0]              window_arrived,

  // Slot state
  output logic [WINDOW_SLOTS-1:0]       slot_full_0,
  output logic [WINDOW_SLOTS-1:0]       slot_full_1,
  input  logic [LANES-1:0]              retire_valid,
  input  logic [2:0]                    retire_slot_0,
  input  logic [2:0]                    retire_slot_1,

  // Filter reads
  input  logic [2:0]                    read_slot_0,
  input  logic [2:0]                    read_slot_1,
  input  logic [1:0]                    read_step,
  output logic [ROWS_PER_CYCLE*144-1:0] read_rows_0,
  output logic [ROWS_PER_CYCLE*144-1:0] read_rows_1,

  output logic                          busy
);

  localparam int ROW_BITS = 4 * PIXEL_BITS;

  logic [LANES-1:0]     in_valid;
  logic [BEAT_BITS-1:0] in_data [LANES];
  logic                 in_second [LANES];

  logic [WINDOW_SLOTS-1:0]        full [LANES];
  logic [2:0]                     retire_slot [LANES];
  logic [2:0]                     read_slot [LANES];
  logic [ROWS_PER_CYCLE*144-1:0]  read_rows [LANES];

  assign retire_slot[0] = retire_slot_0;
  assign retire_slot[1] = retire_slot_1;
  assign read_slot[0]   = read_slot_0;
  assign read_slot[1]   = read_slot_1;
  assign slot_full_0    = full[0];
  assign slot_full_1    = full[1];
  assign read_rows_0    = read_rows[0];
  assign read_rows_1    = read_rows[1];

  // ---------------------------------------------------------------------------
  // Engine input registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= {ret1_valid, ret0_valid};
    end
  end

  always_ff @(posedge clk) begin
    in_data[0] <= ret0_data;
    in_data[1] <= ret1_data;
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  // Windows on a lane arrive in request order, beat 0 before beat 1, so a
  // write position that steps with every beat places them. It is one-hot
  // over the half slots to keep the gate enables short.
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slots
    logic [2*WINDOW_SLOTS-1:0] write_position;
    wire  [ROW_BITS-1:0]       rows [WINDOW_SLOTS][4];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        in_second[lane] <= 1'b0;
        write_position  <= (2*WINDOW_SLOTS)'(1);
        full[lane]      <= '0;
      end else begin
        if (in_valid[lane]) begin
          in_second[lane] <= ~in_second[lane];
          write_position  <= {write_position[2*WINDOW_SLOTS-2:0], write_position[2*WINDOW_SLOTS-1]};
        end
        for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
          if (in_valid[lane] && write_position[2*slot+1]) begin
            full[lane][slot] <= 1'b1;
          end else if (retire_valid[lane] && retire_slot[lane] == 3'(slot)) begin
            full[lane][slot] <= 1'b0;
          end
        end
      end
    end

    // Each half slot has its own gate, which replaces a load multiplexer on
    // every one of its 288 bits. The data registers have no reset.
    for (genvar slot = 0; slot < WINDOW_SLOTS; slot++) begin : slot_write
      for (genvar half = 0; half < 2; half++) begin : half_write
        logic                write;
        logic                write_clk;
        logic [ROW_BITS-1:0] even_row;
        logic [ROW_BITS-1:0] odd_row;

        assign write = in_valid[lane] & write_position[2*slot+half];

        clock_gate u_write_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (scan_en),
          .gated_clk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
          even_row <= in_data[lane][0 +: ROW_BITS];
          odd_row  <= in_data[lane][ROW_BITS +: ROW_BITS];
        end

        assign rows[slot][2*half]   = even_row;
        assign rows[slot][2*half+1] = odd_row;
      end
    end

    always_ff @(posedge clk) begin
      for (int row = 0; row < ROWS_PER_CYCLE; row++) begin
        read_rows[lane][ROW_BITS*row +: ROW_BITS] <= rows[read_slot[lane]][2'(ROWS_PER_CYCLE * read_step + row)];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      window_arrived[lane] = in_valid[lane] & in_second[lane];
    end
  end

  assign busy = |in_valid;

endmodule
