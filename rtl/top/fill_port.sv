// -----------------------------------------------------------------------------
// fill_port.sv
// Fill input, parity generation, credits and column stations
// -----------------------------------------------------------------------------
module fill_port
  import wallowa_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   rst_ahead_n,
  input  logic                                   scan_en,

  // Top fill port
  input  logic                                   fill_valid,
  output logic                                   fill_ready,
  input  logic [BLOCK_ADDR_BITS-1:0]             fill_addr,
  input  logic [WINDOW_BITS-1:0]                 fill_data,
  output logic                                   fill_parity_error,

  // Column stations to the groups
  output logic [GROUPS-1:0]                      group_fill_valid,
  output logic [GROUPS-1:0][WORD_ADDR_BITS-1:0]  group_fill_word,
  output logic [GROUPS-1:0][BANKS*WORD_BITS-1:0] group_fill_data,
  input  logic [GROUPS-1:0]                      group_fill_credit,
  input  logic [GROUPS-1:0]                      group_parity_error
);

  localparam int CREDIT_BITS = $clog2(FILL_QUEUE_DEPTH + 1);

  logic                               input_valid;
  logic                               input_load;
  logic [BLOCK_ADDR_BITS-1:0]         input_addr;
  logic [1:0]                         input_group;
  logic                               space;
  logic                               accept;
  logic                               pass;
  logic [GROUPS-1:0]                  pass_group;
  logic                               space_next;
  logic                               space_after_accept;
  logic                               space_after_hold;
  logic [GROUPS-1:0][CREDIT_BITS-1:0] credits;
  logic [GROUPS-1:0][CREDIT_BITS-1:0] next_credits;
  logic [GROUPS-1:0]                  credit_return;
  logic [WORD_ADDR_BITS-1:0]          word_address;
  logic [BANKS*WORD_BITS-1:0]         input_words;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // Ready is low in every cycle in which this stage or the stage ahead of it
  // is in reset, so no beat is taken that the reset would discard.
  assign input_group = input_addr[BLOCK_ADDR_BITS-2 -: 2];
  assign pass        = input_valid & (credits[input_group] != '0);
  assign fill_ready  = rst_n & rst_ahead_n & space;
  assign accept      = fill_valid & fill_ready;

  for (genvar g = 0; g < GROUPS; g++) begin : g_pass
    assign pass_group[g] = pass & (input_group == 2'(g));
  end

  // ---------------------------------------------------------------------------
  // Write credits and space
  // ---------------------------------------------------------------------------

  // Each group's grant register sits in its hub, about 550 um from here for
  // the outer groups, so the returned credit is registered at the column
  // station first. A credit can therefore be spent again five cycles after it
  // was last spent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= group_fill_credit;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      next_credits[g] = credits[g] + CREDIT_BITS'(credit_return[g])
                                   - CREDIT_BITS'(pass_group[g]);
    end
  end

  // Space is kept as a register, so that fill_ready leaves the block one
  // gate after a flop, because the port has less than half the cycle inside.
  // Both outcomes of the handshake are formed first, and fill_valid only
  // chooses between them.
  assign space_after_accept = next_credits[fill_addr[BLOCK_ADDR_BITS-2 -: 2]] != '0;
  assign space_after_hold   = ~input_valid | pass | (next_credits[input_group] != '0);
  assign space_next         = accept ? space_after_accept : space_after_hold;

  // input_load is a copy of space that drives only the load enable of the
  // input register, so the fill_ready flop keeps a light load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      credits     <= {GROUPS{CREDIT_BITS'(FILL_QUEUE_DEPTH)}};
      space       <= 1'b1;
      input_load  <= 1'b1;
    end else begin
      input_valid <= accept | (input_valid & ~pass);
      credits     <= next_credits;
      space       <= space_next;
      input_load  <= space_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill input register
  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Parity generation
  // ---------------------------------------------------------------------------

  // Parity is formed ahead of the input register, so that the hop to the
  // column stations carries no logic.
  logic [BANKS*WORD_BITS-1:0] port_words;

  // Block pixel (i, j) goes to bank 4 j + i, which is its place in the beat
  for (genvar b = 0; b < BANKS; b++) begin : g_parity
    logic [PIXEL_BITS-1:0] pixel;

    assign pixel = fill_data[PIXEL_BITS*b +: PIXEL_BITS];
    assign port_words[WORD_BITS*b +: WORD_BITS] = {^pixel[2*COLOR_BITS +: COLOR_BITS],
                                                   ^pixel[COLOR_BITS +: COLOR_BITS],
                                                   ^pixel[0 +: COLOR_BITS],
                                                   pixel};
  end

  // The register loads in every cycle in which it holds no beat that must
  // stay, whether or not a beat is offered, so fill_valid drives only the
  // control bits.
  always_ff @(posedge clk) begin
    if (input_load) begin
      input_addr <= fill_addr;
      input_words  <= port_words;
    end
  end

  // View v is in group v mod 4 at slot v div 4
  assign word_address = {input_addr[BLOCK_ADDR_BITS-1], input_addr[WORD_ADDR_BITS-2:0]};

  // ---------------------------------------------------------------------------
  // Column stations
  // ---------------------------------------------------------------------------

  // One station per group, placed in the south strip under its column, so
  // the hop from here and the hop up to the banks each stay near 400 um.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_fill_valid <= '0;
    end else begin
      group_fill_valid <= pass_group;
    end
  end

  // The word and data of a station are clocked only when a beat passes to
  // its group. The input register follows the port while it is empty, and an
  // ungated station would copy every change.
  for (genvar g = 0; g < GROUPS; g++) begin : g_station
    logic                       station_clk;
    logic [WORD_ADDR_BITS-1:0]  station_word;
    logic [BANKS*WORD_BITS-1:0] station_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pass_group[g]),
      .test_enable (scan_en),
      .gated_clk   (station_clk)
    );

    always_ff @(posedge station_clk) begin
      station_word <= word_address;
      station_data <= input_words;
    end

    assign group_fill_word[g] = station_word;
    assign group_fill_data[g] = station_data;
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
