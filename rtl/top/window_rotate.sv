// -----------------------------------------------------------------------------
// window_rotate.sv
// Read data register, parity check and window rotation
// -----------------------------------------------------------------------------
module window_rotate
  import wallowa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Read in the macros
  input  logic [ENGINES-1:0]         read_engine,
  input  logic [1:0]                 column_phase,
  input  logic [1:0]                 row_phase,
  input  logic [BANKS*WORD_BITS-1:0] read_data,

  // Read data register
  output logic [ENGINES-1:0]         data_engine,
  output logic                       parity_error,

  // Window register
  output logic [ENGINES-1:0]         window_engine,
  output logic [WINDOW_BITS-1:0]     window_data
);

  logic [BANKS*WORD_BITS-1:0] bank_word;
  logic [1:0]                 data_column_phase;
  logic [1:0]                 data_row_phase;
  logic [3*BANKS-1:0]         color_error;
  logic [PIXEL_BITS-1:0]      bank_pixel     [4][4];
  logic [PIXEL_BITS-1:0]      column_rotated [4][4];
  logic [WINDOW_BITS-1:0]     rotated;

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_engine <= '0;
    end else begin
      data_engine <= read_engine;
    end
  end

  // The macro output is unknown after an edge without chip enable, so the
  // register loads only in the cycle after a read.
  always_ff @(posedge clk) begin
    if (read_engine != '0) begin
      bank_word         <= read_data;
      data_column_phase <= column_phase;
      data_row_phase    <= row_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Parity check
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_parity
    for (genvar c = 0; c < 3; c++) begin : g_color
      assign color_error[3*b + c] = ^{bank_word[WORD_BITS*b + PIXEL_BITS + c],
                                      bank_word[WORD_BITS*b + COLOR_BITS*c +: COLOR_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= (data_engine != '0) & (color_error != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------

  // Bank pixels by bank row and bank column
  always_comb begin
    for (int by = 0; by < 4; by++) begin
      for (int bx = 0; bx < 4; bx++) begin
        bank_pixel[by][bx] = bank_word[WORD_BITS*(4*by + bx) +: PIXEL_BITS];
      end
    end
  end

  // Window column i comes from bank column (x0 + i) mod 4
  always_comb begin
    for (int by = 0; by < 4; by++) begin
      for (int i = 0; i < 4; i++) begin
        column_rotated[by][i] = bank_pixel[by][2'(i) + data_column_phase];
      end
    end
  end

  // Window row j comes from bank row (y0 + j) mod 4
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        rotated[PIXEL_BITS*(4*j + i) +: PIXEL_BITS] = column_rotated[2'(j) + data_row_phase][i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_engine <= '0;
    end else begin
      window_engine <= data_engine;
    end
  end

  always_ff @(posedge clk) begin
    window_data <= rotated;
  end

endmodule
