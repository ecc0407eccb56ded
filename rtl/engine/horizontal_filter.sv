// -----------------------------------------------------------------------------
// horizontal_filter.sv
// Four-tap row filter on floating-point pixels
// -----------------------------------------------------------------------------
module horizontal_filter
  import wallowa_pkg::*;
#(
  parameter int TAG_BITS = 1
)(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          in_valid,
  input  logic [ROWS_PER_CYCLE*144-1:0] in_rows,
  input  logic [4:0]                    in_phase,
  input  logic [7:0]                    in_fold,
  input  logic [TAG_BITS-1:0]           in_tag,

  output logic                          out_valid,
  output logic [ROWS_PER_CYCLE*75-1:0]  out_rows,
  output logic [TAG_BITS-1:0]           out_tag
);

  localparam int LATENCY = 4;

  // ---------------------------------------------------------------------------
  // Stage 1: coefficients and their triples
  // ---------------------------------------------------------------------------

  logic [39:0]                   coeff;
  logic signed [9:0]             single_s1 [4];
  logic signed [11:0]            triple_s1 [4];
  logic [ROWS_PER_CYCLE*144-1:0] rows_s1;

  kernel_table u_kernel (
    .phase (in_phase),
    .fold  (in_fold),
    .coeff (coeff)
  );

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      single_s1[k] <= signed'(coeff[10*k +: 10]);
      triple_s1[k] <= 12'(signed'(coeff[10*k +: 10])) + (12'(signed'(coeff[10*k +: 10])) <<< 1);
    end
    rows_s1 <= in_rows;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: significand products
  // ---------------------------------------------------------------------------

  // Radix-8 digits of the significand select 0 to 4 times the coefficient.
  // The top digit is never negative, so the sign bits of the two lower rows
  // fit in the free low bits of the rows above them.
  function automatic logic [17:0] tap_product(input logic signed [9:0]  single,
                                              input logic signed [11:0] triple,
                                              input logic        [7:0]  significand);
    logic        [9:0]  bits;
    logic        [3:0]  window;
    logic signed [11:0] multiple;
    logic               negative [3];
    logic        [17:0] row      [3];
    bits = {1'b0, significand, 1'b0};
    for (int i = 0; i < 3; i++) begin
      window      = bits[3*i +: 4];
      negative[i] = window[3];
      case (window)
        4'b0001, 4'b0010, 4'b1101, 4'b1110: multiple = 12'(single);
        4'b0011, 4'b0100, 4'b1011, 4'b1100: multiple = 12'(single) <<< 1;
        4'b0101, 4'b0110, 4'b1001, 4'b1010: multiple = triple;
        4'b0111, 4'b1000:                   multiple = 12'(single) <<< 2;
        default:                            multiple = '0;
      endcase
      if (window == 4'b1111) begin
        negative[i] = 1'b0;
      end
      row[i] = 18'(signed'(multiple ^ {12{negative[i]}})) << (3 * i);
    end
    row[1][0] = negative[0];
    row[2][3] = negative[1];
    return row[0] + row[1] + row[2];
  endfunction

  logic signed [17:0] product_s2  [ROWS_PER_CYCLE][3][4];
  logic        [3:0]  exponent_s2 [ROWS_PER_CYCLE][3][4];

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS_PER_CYCLE; r++) begin
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 4; k++) begin
          product_s2[r][c][k]  <= tap_product(single_s1[k], triple_s1[k], rows_s1[144*r + 36*k + 12*c +: 8]);
          exponent_s2[r][c][k] <= rows_s1[144*r + 36*k + 12*c + 8 +: 4];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: exponent shift and carry-save tap sum
  // ---------------------------------------------------------------------------

  // Only the carry out of the low byte of Hs + 128 reaches Hr, so the low byte
  // is settled here and the upper bits stay in carry-save form. That carry can
  // be 2, because two bytes and the rounding constant are added.
  logic [32:0] shifted     [ROWS_PER_CYCLE][3][4];
  logic [32:0] first_sum   [ROWS_PER_CYCLE][3];
  logic [32:0] first_carry [ROWS_PER_CYCLE][3];
  logic [32:0] tap_sum     [ROWS_PER_CYCLE][3];
  logic [32:0] tap_carry   [ROWS_PER_CYCLE][3];
  logic [9:0]  low_byte    [ROWS_PER_CYCLE][3];

  always_comb begin
    for (int r = 0; r < ROWS_PER_CYCLE; r++) begin
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 4; k++) begin
          shifted[r][c][k] = 33'(product_s2[r][c][k]) << exponent_s2[r][c][k];
        end
        first_sum[r][c]   = shifted[r][c][0] ^ shifted[r][c][1] ^ shifted[r][c][2];
        first_carry[r][c] = ((shifted[r][c][0] & shifted[r][c][1])
                           | (shifted[r][c][0] & shifted[r][c][2])
                           | (shifted[r][c][1] & shifted[r][c][2])) << 1;
        tap_sum[r][c]     = first_sum[r][c] ^ first_carry[r][c] ^ shifted[r][c][3];
        tap_carry[r][c]   = ((first_sum[r][c] & first_carry[r][c])
                           | (first_sum[r][c] & shifted[r][c][3])
                           | (first_carry[r][c] & shifted[r][c][3])) << 1;
        low_byte[r][c]    = 10'(tap_sum[r][c][7:0]) + 10'(tap_carry[r][c][7:0]) + 10'd128;
      end
    end
  end

  logic [24:0] sum_s3   [ROWS_PER_CYCLE][3];
  logic [24:0] carry_s3 [ROWS_PER_CYCLE][3];
  logic [1:0]  round_s3 [ROWS_PER_CYCLE][3];

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS_PER_CYCLE; r++) begin
      for (int c = 0; c < 3; c++) begin
        sum_s3[r][c]   <= tap_sum[r][c][32:8];
        carry_s3[r][c] <= tap_carry[r][c][32:8];
        round_s3[r][c] <= low_byte[r][c][9:8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: row result
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS_PER_CYCLE; r++) begin
      for (int c = 0; c < 3; c++) begin
        out_rows[75*r + 25*c +: 25] <= sum_s3[r][c] + carry_s3[r][c] + 25'(round_s3[r][c]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Valid and tag
  // ---------------------------------------------------------------------------

  logic [LATENCY-1:0]  valid_pipe;
  logic [TAG_BITS-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int s = 1; s < LATENCY; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag   = tag_pipe[LATENCY-1];

endmodule
