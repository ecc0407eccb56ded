// -----------------------------------------------------------------------------
// pixel_output.sv
// Output buffer and pixel port
// -----------------------------------------------------------------------------
module pixel_output
  import wallowa_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      reset_ahead_n,

  // Dithered pixels
  input  logic                      in_valid,
  input  logic [OUT_PIXEL_BITS-1:0] in_pixel,
  input  logic                      in_first,
  input  logic                      in_last,

  // Pixel port
  output logic                      pix_valid,
  input  logic                      pix_ready,
  output logic [OUT_PIXEL_BITS-1:0] pix_data,
  output logic                      pix_sof,
  output logic                      pix_eol,

  // Flow control
  input  logic                      pixel_enter,
  output logic                      output_free,
  output logic                      pipeline_empty,

  output logic                      busy
);

  localparam int DEPTH      = OUTPUT_SLOTS;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS  = OUT_PIXEL_BITS + 2;

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------

  // Every pixel in the pipeline holds a reserved entry, so writes never find
  // the buffer full.
  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS:0]   count;
  logic                  filled;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entries[write_pointer] <= {in_last, in_first, in_pixel};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  // pix_ready comes late from the transmitter, so it only selects between
  // values that are formed without it.
  logic                  load;
  logic                  pop;
  logic [INDEX_BITS:0]   count_kept;
  logic [INDEX_BITS:0]   count_popped;

  assign filled       = count != '0;
  assign load         = ~pix_valid | pix_ready;
  assign pop          = load & filled;
  assign count_kept   = count + (INDEX_BITS+1)'(in_valid);
  assign count_popped = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      count        <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= pop ? count_popped : count_kept;
    end
  end

  // The valid drops one cycle ahead of the engine reset, so that no pixel is
  // handed over at an edge that resets the engine.
  always_ff @(posedge clk) begin
    if (!reset_n || !reset_ahead_n) begin
      pix_valid <= 1'b0;
    end else if (load) begin
      pix_valid <= filled;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {pix_eol, pix_sof, pix_data} <= entries[read_pointer];
    end
  end

  // ---------------------------------------------------------------------------
  // Pixels in flight
  // ---------------------------------------------------------------------------

  // Counted from the interpolator to the port, for the end of a frame
  logic [6:0] in_flight;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_free <= 1'b0;
      in_flight   <= 7'd0;
    end else begin
      output_free <= pix_valid & pix_ready;
      in_flight   <= in_flight + 7'(pixel_enter) - 7'(output_free);
    end
  end

  assign pipeline_empty = (in_flight == 7'd0) & ~pixel_enter;
  assign busy           = (in_flight != 7'd0) | pixel_enter | output_free;

endmodule
