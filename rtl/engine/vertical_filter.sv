// -----------------------------------------------------------------------------
// vertical_filter.sv
// Four-tap column filter over the window rows
// -----------------------------------------------------------------------------
module vertical_filter
  import wallowa_pkg::*;
#(
  parameter int TAG_BITS = 1
)(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          in_valid,
  input  logic [1:0]                    in_step,
  input  logic [ROWS_PER_CYCLE*75-1:0]  in_rows,
  input  logic [4:0]                    in_phase,
  input  logic [7:0]                    in_fold,
  input  logic [TAG_BITS-1:0]           in_tag,

  output logic                          out_valid,
  output logic [68:0]                   out_color,
  output logic [TAG_BITS-1:0]           out_tag
);

  localparam int LATENCY      = 4;
  localparam int STEPS        = 4 / ROWS_PER_CYCLE;
  localparam int SUM_BITS     = 35;
  localparam int PRODUCT_ROWS = 6 * ROWS_PER_CYCLE;
  localparam int PARTIAL_ROWS = 4;
  localparam int MAX_ROWS     = PRODUCT_ROWS;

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
  function automatic logic [MAX_ROWS*SUM_BITS-1:0] compress(input logic [MAX_ROWS*SUM_BITS-1:0] rows,
                                                            input int count,
                                                            input int target);
    logic [SUM_BITS-1:0] level [MAX_ROWS];
    logic [SUM_BITS-1:0] a;
    logic [SUM_BITS-1:0] b;
    logic [SUM_BITS-1:0] c;
    int groups;
    int next;
    for (int n = 0; n < MAX_ROWS; n++) begin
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
    for (int n = 0; n < MAX_ROWS; n++) begin
      rows[SUM_BITS*n +: SUM_BITS] = (n < target) ? level[n] : '0;
    end
    return rows;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: row coefficients
  // ---------------------------------------------------------------------------

  logic [39:0]                  coeff;
  logic [14:0]                  digits_s1 [ROWS_PER_CYCLE];
  logic [ROWS_PER_CYCLE*75-1:0] rows_s1;
  logic                         valid_s1;
  logic                         first_s1;
  logic                         last_s1;
  logic [TAG_BITS-1:0]          tag_s1;

  kernel_table u_kernel (
    .phase (in_phase),
    .fold  (in_fold),
    .coeff (coeff)
  );

  // Every step looks its own coefficients up, so phase and fold must be held
  // for all steps of a window. The tag is only taken with the last step.
  logic [1:0] first_row;
  logic [9:0] weight [ROWS_PER_CYCLE];

  assign first_row = 2'(ROWS_PER_CYCLE * in_step);

  always_comb begin
    for (int r = 0; r < ROWS_PER_CYCLE; r++) begin
      weight[r] = coeff[10*(32'(first_row) + r) +: 10];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS_PER_CYCLE; r++) begin
      for (int i = 0; i < 5; i++) begin
        digits_s1[r][3*i +: 3] <= booth_digit({weight[r][2*i +: 2], (i == 0) ? 1'b0 : weight[r][2*i - 1]});
      end
    end
    rows_s1  <= in_rows;
    first_s1 <= (in_step == 2'd0);
    last_s1  <= (in_step == 2'(STEPS - 1));
    tag_s1   <= in_tag;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: partial products
  // ---------------------------------------------------------------------------

  logic [MAX_ROWS*SUM_BITS-1:0] terms   [3];
  logic [MAX_ROWS*SUM_BITS-1:0] partial [3];
  logic                         valid_s2;
  logic                         first_s2;
  logic                         last_s2;
  logic [TAG_BITS-1:0]          tag_s2;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      terms[c] = '0;
      for (int r = 0; r < ROWS_PER_CYCLE; r++) begin
        for (int i = 0; i < 5; i++) begin
          logic [2:0]  digit;
          logic [25:0] multiple;
          digit    = digits_s1[r][3*i +: 3];
          multiple = ({26{digit[0]}} & 26'(signed'(rows_s1[75*r + 25*c +: 25])))
                   | ({26{digit[1]}} & {rows_s1[75*r + 25*c +: 25], 1'b0});
          terms[c][SUM_BITS*(6*r + i) +: SUM_BITS] = SUM_BITS'(signed'(multiple ^ {26{digit[2]}})) << (2 * i);
          terms[c][SUM_BITS*(6*r + 5) + 2*i]       = digit[2];
        end
      end
      partial[c] = compress(terms[c], PRODUCT_ROWS, PARTIAL_ROWS);
    end
  end

  logic [SUM_BITS-1:0] partial_s2 [3][PARTIAL_ROWS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int n = 0; n < PARTIAL_ROWS; n++) begin
        partial_s2[c][n] <= partial[c][SUM_BITS*n +: SUM_BITS];
      end
    end
    first_s2 <= first_s1;
    last_s2  <= last_s1;
    tag_s2   <= tag_s1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: running carry-save sum
  // ---------------------------------------------------------------------------

  logic [SUM_BITS-1:0]          acc_sum   [3];
  logic [SUM_BITS-1:0]          acc_carry [3];
  logic [MAX_ROWS*SUM_BITS-1:0] running   [3];
  logic [MAX_ROWS*SUM_BITS-1:0] reduced   [3];
  logic                         valid_s3;
  logic                         last_s3;
  logic [TAG_BITS-1:0]          tag_s3;

  // The first step of a window starts the sum with the rounding constant
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      running[c] = '0;
      for (int n = 0; n < PARTIAL_ROWS; n++) begin
        running[c][SUM_BITS*n +: SUM_BITS] = partial_s2[c][n];
      end
      if (first_s2) begin
        running[c][SUM_BITS*PARTIAL_ROWS +: SUM_BITS] = SUM_BITS'(128);
      end else begin
        running[c][SUM_BITS*PARTIAL_ROWS +: SUM_BITS]       = acc_sum[c];
        running[c][SUM_BITS*(PARTIAL_ROWS + 1) +: SUM_BITS] = acc_carry[c];
      end
      reduced[c] = compress(running[c], PARTIAL_ROWS + 2, 2);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      for (int c = 0; c < 3; c++) begin
        acc_sum[c]   <= reduced[c][SUM_BITS-1:0];
        acc_carry[c] <= reduced[c][2*SUM_BITS-1:SUM_BITS];
      end
    end
    last_s3 <= last_s2;
    tag_s3  <= tag_s2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: final sum and clamp
  // ---------------------------------------------------------------------------

  logic [SUM_BITS-1:0] total [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      total[c] = acc_sum[c] + acc_carry[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (total[c][SUM_BITS-1]) begin
        out_color[23*c +: 23] <= '0;
      end else if (|total[c][SUM_BITS-2:31]) begin
        out_color[23*c +: 23] <= '1;
      end else begin
        out_color[23*c +: 23] <= total[c][30:8];
      end
    end
    out_tag <= tag_s3;
  end

  // ---------------------------------------------------------------------------
  // Valid
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1  <= 1'b0;
      valid_s2  <= 1'b0;
      valid_s3  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_s1  <= in_valid;
      valid_s2  <= valid_s1;
      valid_s3  <= valid_s2;
      out_valid <= valid_s3 && last_s3;
    end
  end

endmodule
