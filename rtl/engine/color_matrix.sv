// -----------------------------------------------------------------------------
// color_matrix.sv
// Three by three color-matching matrix
// -----------------------------------------------------------------------------
module color_matrix
  import wallowa_pkg::*;
#(
  parameter int TAG_BITS = 1
)(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [68:0]         in_color,
  input  logic [107:0]        matrix,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [68:0]         out_color,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int LATENCY      = 3;
  localparam int SUM_BITS     = 37;
  localparam int PRODUCT_ROWS = 18;
  localparam int PARTIAL_ROWS = 6;
  localparam int FINAL_ROWS   = PARTIAL_ROWS + 3;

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

  // Carry-save reduction of the first count rows to target rows
  function automatic logic [PRODUCT_ROWS*SUM_BITS-1:0] compress(input logic [PRODUCT_ROWS*SUM_BITS-1:0] rows,
                                                                input int count,
                                                                input int target);
    logic [SUM_BITS-1:0] level [PRODUCT_ROWS];
    logic [SUM_BITS-1:0] a;
    logic [SUM_BITS-1:0] b;
    logic [SUM_BITS-1:0] c;
    int groups;
    int next;
    for (int n = 0; n < PRODUCT_ROWS; n++) begin
      level[n] = rows[SUM_BITS*n +: SUM_BITS];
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
        level[next+1] = ((a & b) | (a & c) | (b & c)) << 1;
        next += 2;
      end
      for (int n = 3 * groups; n < count; n++) begin
        level[next] = level[n];
        next += 1;
      end
      count = next;
    end
    for (int n = 0; n < PRODUCT_ROWS; n++) begin
      rows[SUM_BITS*n +: SUM_BITS] = (n < target) ? level[n] : '0;
    end
    return rows;
  endfunction

  // ---------------------------------------------------------------------------
  // Matrix digits
  // ---------------------------------------------------------------------------

  // The matrix only changes between frames, after the pipeline has drained,
  // so its Booth digits are registered once and the extra cycle is harmless.
  logic [17:0] matrix_digits [3][3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        for (int k = 0; k < 6; k++) begin
          matrix_digits[i][j][3*k +: 3] <= booth_digit({matrix[12*(3*i+j) + 2*k +: 2],
                                                        (k == 0) ? 1'b0 : matrix[12*(3*i+j) + 2*k - 1]});
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: partial products
  // ---------------------------------------------------------------------------

  logic [PRODUCT_ROWS*SUM_BITS-1:0] terms   [3];
  logic [PRODUCT_ROWS*SUM_BITS-1:0] partial [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      terms[i] = '0;
      for (int j = 0; j < 3; j++) begin
        for (int k = 0; k < 6; k++) begin
          logic [2:0]  digit;
          logic [24:0] multiple;
          digit    = matrix_digits[i][j][3*k +: 3];
          multiple = ({25{digit[0]}} & {2'b00, in_color[23*j +: 23]})
                   | ({25{digit[1]}} & {1'b0, in_color[23*j +: 23], 1'b0});
          terms[i][SUM_BITS*(6*j + k) +: SUM_BITS] = SUM_BITS'(signed'(multiple ^ {25{digit[2]}})) << (2 * k);
        end
      end
      partial[i] = compress(terms[i], PRODUCT_ROWS, PARTIAL_ROWS);
    end
  end

  logic [SUM_BITS-1:0] partial_s1 [3][PARTIAL_ROWS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int n = 0; n < PARTIAL_ROWS; n++) begin
        partial_s1[i][n] <= partial[i][SUM_BITS*n +: SUM_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: negation bits, rounding and carry-save sum
  // ---------------------------------------------------------------------------

  // The negation bits depend on the matrix alone, so they join the sum here,
  // off the path of the products. The rounding constant 512 sits in bit 9 of
  // the first row of negation bits, which holds only even bits.
  logic [PRODUCT_ROWS*SUM_BITS-1:0] final_terms [3];
  logic [PRODUCT_ROWS*SUM_BITS-1:0] reduced     [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      final_terms[i] = '0;
      for (int n = 0; n < PARTIAL_ROWS; n++) begin
        final_terms[i][SUM_BITS*n +: SUM_BITS] = partial_s1[i][n];
      end
      for (int j = 0; j < 3; j++) begin
        for (int k = 0; k < 6; k++) begin
          final_terms[i][SUM_BITS*(PARTIAL_ROWS + j) + 2*k] = matrix_digits[i][j][3*k + 2];
        end
      end
      final_terms[i][SUM_BITS*PARTIAL_ROWS + 9] = 1'b1;
      reduced[i] = compress(final_terms[i], FINAL_ROWS, 2);
    end
  end

  logic [SUM_BITS-1:0] sum_s2   [3];
  logic [SUM_BITS-1:0] carry_s2 [3];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      sum_s2[i]   <= reduced[i][SUM_BITS-1:0];
      carry_s2[i] <= reduced[i][2*SUM_BITS-1:SUM_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: final sum and clamp
  // ---------------------------------------------------------------------------

  logic [SUM_BITS-1:0] total [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      total[i] = sum_s2[i] + carry_s2[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (total[i][SUM_BITS-1]) begin
        out_color[23*i +: 23] <= '0;
      end else if (|total[i][SUM_BITS-2:33]) begin
        out_color[23*i +: 23] <= '1;
      end else begin
        out_color[23*i +: 23] <= total[i][32:10];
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
