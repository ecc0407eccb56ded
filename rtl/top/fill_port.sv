// -----------------------------------------------------------------------------
// fill_port.sv
// Fill input, parity generation and write credits
// -----------------------------------------------------------------------------
module fill_port
  import wallowa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_ahead_n,
  input  logic                         scan_en,

  // Top fill port
  input  logic                         fill_valid,
  output logic                         fill_ready,
  input  logic [BLOCK_ADDR_BITS-1:0]   fill_addr,
  input  logic [WINDOW_BITS-1:0]       fill_data,
  output logic                         fill_parity_error,

  // Fill distribution to the groups
  output logic [GROUPS-1:0]            group_fill_valid,
  output logic [WORD_ADDR_BITS-1:0]    group_fill_word,
  output logic [BANKS*WORD_BITS-1:0]   group_fill_data,
  input  logic [GROUPS-1:0]            group_fill_credit,
  input  logic [GROUPS-1:0]            group_parity_error
);

  localparam int CREDIT_BITS = $clog2(FILL_QUEUE_DEPTH + 1);

  logic                               input_valid;
  logic [BLOCK_ADDR_BITS-1:0]         input_addr;
  logic [WINDOW_BITS-1:0]             input_data;
  logic [1:0]                         input_group;
  logic                               space;
  logic                               accept;
  logic                               pass;
  logic                               space_after_accept;
  logic                               space_after_hold;
  logic [GROUPS-1:0][CREDIT_BITS-1:0] credits;
  logic [GROUPS-1:0][CREDIT_BITS-1:0] next_credits;
  logic [BANKS*WORD_BITS-1:0]         word_data;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // Ready is low in every cycle in which this stage or the stage ahead of it
  // is in reset, so no beat is taken that the reset would discard.
  assign input_group = input_addr[BLOCK_ADDR_BITS-2 -: 2];
  assign pass        = input_valid & (credits[input_group] != '0);
  assign fill_ready  = rst_n & rst_ahead_n & space;
  assign accept      = fill_valid & fill_ready;

  // ---------------------------------------------------------------------------
  // Write credits and space
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      next_credits[g] = credits[g] + CREDIT_BITS'(group_fill_credit[g])
                                   - CREDIT_BITS'(pass && input_group == 2'(g));
    end
  end

  // Space is kept as a register, so that fill_ready leaves the block one
  // gate after a flop, because the port has less than half the cycle inside.
  // Both outcomes of the handshake are formed first, and fill_valid only
  // chooses between them.
  assign space_after_accept = next_credits[fill_addr[BLOCK_ADDR_BITS-2 -: 2]] != '0;
  assign space_after_hold   = ~input_valid | pass | (next_credits[input_group] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      credits     <= {GROUPS{CREDIT_BITS'(FILL_QUEUE_DEPTH)}};
      space       <= 1'b1;
    end else begin
      input_valid <= accept | (input_valid & ~pass);
      credits     <= next_credits;
      space       <= accept ? space_after_accept : space_after_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (accept) begin
      input_addr <= fill_addr;
      input_data <= fill_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Parity generation
  // ---------------------------------------------------------------------------

  // Block pixel (i, j) goes to bank 4 j + i, which is its place in the beat
  for (genvar b = 0; b < BANKS; b++) begin : g_parity
    logic [PIXEL_BITS-1:0] pixel;

    assign pixel = input_data[PIXEL_BITS*b +: PIXEL_BITS];
    assign word_data[WORD_BITS*b +: WORD_BITS] = {^pixel[2*COLOR_BITS +: COLOR_BITS],
                                                  ^pixel[COLOR_BITS +: COLOR_BITS],
                                                  ^pixel[0 +: COLOR_BITS],
                                                  pixel};
  end

  // ---------------------------------------------------------------------------
  // Distribution station
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_fill_valid <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_fill_valid[g] <= pass && input_group == 2'(g);
      end
    end
  end

  // The input register changes only at a handshake, so the station follows
  // it without an enable and the bus still toggles once per beat. View v is
  // in group v mod 4 at slot v div 4.
  always_ff @(posedge clk) begin
    group_fill_word <= {input_addr[BLOCK_ADDR_BITS-1], input_addr[WORD_ADDR_BITS-2:0]};
    group_fill_data <= word_data;
  end

  // ---------------------------------------------------------------------------
  // Parity error flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_parity_error <= 1'b0;
    end else if (group_parity_error != '0) begin
      fill_parity_error <= 1'b1;
    end
  end

endmodule
