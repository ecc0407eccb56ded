// -----------------------------------------------------------------------------
// view_blend.sv
// Weighted blend of two views
// -----------------------------------------------------------------------------
module view_blend
  import wallowa_pkg::*;
#(
  parameter int TAG_BITS = 1
)(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [68:0]         in_lane0,
  input  logic [68:0]         in_lane1,
  input  logic                in_swap,
  input  logic [8:0]          in_fraction,
  input  logic [7:0]          in_weight,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [68:0]         out_color,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int LATENCY      = 5;
  localparam int BLEND_BITS   = 33;
  localparam int SCALED_BITS  = 50;
  localparam int BLEND_ROWS   = 12;
  localparam int SCALED_ROWS  = 10;
  localparam int BLEND_KEEP   = 4;
  localparam int SCALED_KEEP  = 3;

  // Radix-4 Booth digit {negative, double, single} of bits 2i+1..2i-1
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: return 3'b001;
      3'b011:         return 3'b010;
      3'b100:         return 3'b110;
      3'b101, 3'b110: return 3'b101;
      default:        return 3'b000;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Reciprocal table
  // ---------------------------------------------------------------------------

  // Rc(s) = (2^24 + 128 + s) div (256 + 2s), kept as the nine Booth digits of
  // its 18-bit form. Rc lies in 21902..65536, so the top digit is never negative.
  function automatic logic [26:0] reciprocal_digits(input int s);
    logic [17:0] value;
    logic [26:0] digits;
    value = 18'(((1 << 24) + 128 + s) / (256 + 2 * s));
    for (int i = 0; i < 9; i++) begin
      digits[3*i +: 3] = booth_digit({value[2*i +: 2], (i == 0) ? 1'b0 : value[2*i - 1]});
    end
    return digits;
  endfunction

  function automatic logic [256*27-1:0] reciprocal_rom();
    logic [256*27-1:0] rom;
    for (int s = 0; s < 256; s++) begin
      rom[27*s +: 27] = reciprocal_digits(s);
    end
    return rom;
  endfunction

  localparam logic [256*27-1:0] RECIPROCAL = reciprocal_rom();

  // Carry-save reduction of the first count rows to target rows
  function automatic logic [BLEND_ROWS*SCALED_BITS-1:0] compress(input logic [BLEND_ROWS*SCALED_BITS-1:0] rows,
                                                                 input int width,
                                                                 input int count,
                                                                 input int target);
    logic [SCALED_BITS-1:0] level [BLEND_ROWS];
    logic [SCALED_BITS-1:0] a;
    logic [SCALED_BITS-1:0] b;
    logic [SCALED_BITS-1:0] c;
    logic [SCALED_BITS-1:0] mask;
    int groups;
    int next;
    mask = SCALED_BITS'((64'd1 << width) - 1);
    for (int n = 0; n < BLEND_ROWS; n++) begin
      level[n] = rows[SCALED_BITS*n +: SCALED_BITS];
    end
    while (count > target) begin
      groups = count / 3;
      if (groups > count - target) begin
        groups = count - target;
      end
      next = 0;
      for (int g = 0; g < groups; g++) begin
        a = level[3*g];
        b = level[3*g+1];
        c = level[3*g+2];
        level[next]   = a ^ b ^ c;
        level[next+1] = (((a & b) | (a & c) | (b & c)) << 1) & mask;
        next += 2;
      end
      for (int n = 3 * groups; n < count; n++) begin
        level[next] = level[n];
        next += 1;
      end
      count = next;
    end
    for (int n = 0; n < BLEND_ROWS; n++) begin
      rows[SCALED_BITS*n +: SCALED_BITS] = (n < target) ? level[n] : '0;
    end
    return rows;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: view weights
  // ---------------------------------------------------------------------------

  // View v gets 256 - f + s and view v + 1 gets f + s. The weights follow the
  // views onto their lanes, so the lane data needs no swap.
  logic [9:0]  lower_weight;
  logic [9:0]  upper_weight;
  logic [9:0]  lane_weight [2];

  assign lower_weight   = 10'd256 - 10'(in_fraction) + 10'(in_weight);
  assign upper_weight   = 10'(in_fraction) + 10'(in_weight);
  assign lane_weight[0] = in_swap ? upper_weight : lower_weight;
  assign lane_weight[1] = in_swap ? lower_weight : upper_weight;

  logic [14:0] weight_digits_s1 [2];
  logic [68:0] lane_s1          [2];
  logic [7:0]  diffusion_s1;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 5; i++) begin
        weight_digits_s1[l][3*i +: 3] <= booth_digit({lane_weight[l][2*i +: 2], (i == 0) ? 1'b0 : lane_weight[l][2*i - 1]});
      end
    end
    lane_s1[0]   <= in_lane0;
    lane_s1[1]   <= in_lane1;
    diffusion_s1 <= in_weight;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: weighted products
  // ---------------------------------------------------------------------------

  logic [BLEND_ROWS*SCALED_BITS-1:0] blend_terms   [3];
  logic [BLEND_ROWS*SCALED_BITS-1:0] blend_partial [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      blend_terms[c] = '0;
      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < 5; i++) begin
          logic [2:0]  digit;
          logic [24:0] multiple;
          digit    = weight_digits_s1[l][3*i +: 3];
          multiple = ({25{digit[0]}} & {2'b00, lane_s1[l][23*c +: 23]})
                   | ({25{digit[1]}} & {1'b0, lane_s1[l][23*c +: 23], 1'b0});
          blend_terms[c][SCALED_BITS*(6*l + i) +: BLEND_BITS] = BLEND_BITS'(signed'(multiple ^ {25{digit[2]}})) << (2 * i);
          blend_terms[c][SCALED_BITS*(6*l + 5) + 2*i]         = digit[2];
        end
      end
      blend_partial[c] = compress(blend_terms[c], BLEND_BITS, BLEND_ROWS, BLEND_KEEP);
    end
  end

  logic [BLEND_BITS-1:0] blend_s2 [3][BLEND_KEEP];
  logic [7:0]            diffusion_s2;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int n = 0; n < BLEND_KEEP; n++) begin
        blend_s2[c][n] <= blend_partial[c][SCALED_BITS*n +: BLEND_BITS];
      end
    end
    diffusion_s2 <= diffusion_s1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: weighted sum and reciprocal digits
  // ---------------------------------------------------------------------------

  logic [BLEND_BITS-1:0] blend_sum [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      blend_sum[c] = '0;
      for (int n = 0; n < BLEND_KEEP; n++) begin
        blend_sum[c] = blend_sum[c] + blend_s2[c][n];
      end
    end
  end

  logic [BLEND_BITS-1:0] blend_s3             [3];
  logic [26:0]           reciprocal_digits_s3;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      blend_s3[c] <= blend_sum[c];
    end
    reciprocal_digits_s3 <= RECIPROCAL[27*diffusion_s2 +: 27];
  end

  // ---------------------------------------------------------------------------
  // Stage 4: reciprocal products
  // ---------------------------------------------------------------------------

  // The rounding constant 2^23 rides in the row of negation bits, which is
  // free above bit 16.
  logic [BLEND_ROWS*SCALED_BITS-1:0] scaled_terms   [3];
  logic [BLEND_ROWS*SCALED_BITS-1:0] scaled_partial [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scaled_terms[c] = '0;
      for (int i = 0; i < 9; i++) begin
        logic [2:0]  digit;
        logic [34:0] multiple;
        digit    = reciprocal_digits_s3[3*i +: 3];
        multiple = ({35{digit[0]}} & {2'b00, blend_s3[c]})
                 | ({35{digit[1]}} & {1'b0, blend_s3[c], 1'b0});
        scaled_terms[c][SCALED_BITS*i +: SCALED_BITS] = SCALED_BITS'(signed'(multiple ^ {35{digit[2]}})) << (2 * i);
        scaled_terms[c][SCALED_BITS*9 + 2*i]          = digit[2];
      end
      scaled_terms[c][SCALED_BITS*9 + 23] = 1'b1;
      scaled_partial[c] = compress(scaled_terms[c], SCALED_BITS, SCALED_ROWS, SCALED_KEEP);
    end
  end

  logic [SCALED_BITS-1:0] scaled_s4 [3][SCALED_KEEP];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int n = 0; n < SCALED_KEEP; n++) begin
        scaled_s4[c][n] <= scaled_partial[c][SCALED_BITS*n +: SCALED_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: normalized result
  // ---------------------------------------------------------------------------

  logic [SCALED_BITS-1:0] scaled_sum [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scaled_sum[c] = '0;
      for (int n = 0; n < SCALED_KEEP; n++) begin
        scaled_sum[c] = scaled_sum[c] + scaled_s4[c][n];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (|scaled_sum[c][SCALED_BITS-1:47]) begin
        out_color[23*c +: 23] <= '1;
      end else begin
        out_color[23*c +: 23] <= scaled_sum[c][46:24];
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
