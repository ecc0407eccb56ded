// -----------------------------------------------------------------------------
// output_dither.sv
// Ordered and random dither to 10 bits
// -----------------------------------------------------------------------------
module output_dither
  import wallowa_pkg::*;
#(
  parameter int TAG_BITS = 1
)(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [68:0]         in_color,
  input  logic [11:0]         in_x,
  input  logic [11:0]         in_y,
  input  logic [7:0]          in_frame,
  input  logic                in_first,
  input  logic                enable,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [29:0]         out_pixel,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int LATENCY = 1;

  // Ordered-dither matrix, entry (row, column) at bits 16 row + 4 column
  localparam logic [63:0] PATTERN = {4'd5,  4'd13, 4'd7,  4'd15,
                                     4'd9,  4'd1,  4'd11, 4'd3,
                                     4'd6,  4'd14, 4'd4,  4'd12,
                                     4'd10, 4'd2,  4'd8,  4'd0};

  // ---------------------------------------------------------------------------
  // Noise word
  // ---------------------------------------------------------------------------

  logic [15:0] lfsr;
  logic [15:0] random;
  logic [1:0]  row;
  logic [1:0]  column;
  logic [12:0] noise;

  assign random = in_first ? {in_frame, 8'h5A} : lfsr;
  assign row    = in_y[1:0] + in_frame[1:0];
  assign column = in_x[1:0] + in_frame[1:0];
  assign noise  = enable ? {PATTERN[4*{row, column} +: 4], random[8:0]} : '0;

  // The register holds the word for the next pixel, one step past the last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'h005A;
    end else if (in_valid) begin
      lfsr <= {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};
    end
  end

  // ---------------------------------------------------------------------------
  // Truncation
  // ---------------------------------------------------------------------------

  logic [23:0] dithered [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      dithered[c] = 24'(in_color[23*c +: 23]) + 24'(noise);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      out_pixel[10*c +: 10] <= dithered[c][23] ? 10'd1023 : dithered[c][22:13];
    end
    out_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
