// -----------------------------------------------------------------------------
// bank_address.sv
// Block words and phases of the granted access
// -----------------------------------------------------------------------------
module bank_address
  import wallowa_pkg::*;
(
  input  logic                          clk,

  // Grant select and queue heads
  input  logic [ENGINES:0]              select,
  input  logic [ENGINES-1:0]            head_view_slot,
  input  logic [ENGINES*REQ_X_BITS-1:0] head_x,
  input  logic [ENGINES*REQ_Y_BITS-1:0] head_y,
  input  logic [WORD_ADDR_BITS-1:0]     head_fill_word,

  // Grant register
  output logic                          view_slot,
  output logic [REQ_X_BITS-3:0]         column,
  output logic [REQ_X_BITS-3:0]         next_column,
  output logic [REQ_Y_BITS-3:0]         row,
  output logic [REQ_Y_BITS-3:0]         next_row,
  output logic [1:0]                    column_phase,
  output logic [1:0]                    row_phase
);

  localparam int COLUMN_BITS = REQ_X_BITS - 2;
  localparam int ROW_BITS    = REQ_Y_BITS - 2;

  logic [ENGINES:0]                  source_view_slot;
  logic [ENGINES:0][COLUMN_BITS-1:0] source_column;
  logic [ENGINES:0][COLUMN_BITS-1:0] source_next_column;
  logic [ENGINES:0][ROW_BITS-1:0]    source_row;
  logic [ENGINES:0][ROW_BITS-1:0]    source_next_row;
  logic [ENGINES:0][1:0]             source_column_phase;
  logic [ENGINES:0][1:0]             source_row_phase;
  logic                              granted_view_slot;
  logic [COLUMN_BITS-1:0]            granted_column;
  logic [COLUMN_BITS-1:0]            granted_next_column;
  logic [ROW_BITS-1:0]               granted_row;
  logic [ROW_BITS-1:0]               granted_next_row;
  logic [1:0]                        granted_column_phase;
  logic [1:0]                        granted_row_phase;

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  // Successors are formed at every queue head, in parallel with arbitration
  for (genvar e = 0; e < ENGINES; e++) begin : g_head
    logic [REQ_X_BITS-1:0] x;
    logic [REQ_Y_BITS-1:0] y;

    assign x = head_x[REQ_X_BITS*e +: REQ_X_BITS];
    assign y = head_y[REQ_Y_BITS*e +: REQ_Y_BITS];

    assign source_view_slot[e]    = head_view_slot[e];
    assign source_column[e]       = x[REQ_X_BITS-1:2];
    assign source_next_column[e]  = x[REQ_X_BITS-1:2] + 1'b1;
    assign source_row[e]          = y[REQ_Y_BITS-1:2];
    assign source_next_row[e]     = y[REQ_Y_BITS-1:2] + 1'b1;
    assign source_column_phase[e] = x[1:0];
    assign source_row_phase[e]    = y[1:0];
  end

  // A fill writes every bank at one word, which phases of zero give
  assign source_view_slot[ENGINES]    = head_fill_word[WORD_ADDR_BITS-1];
  assign source_column[ENGINES]       = head_fill_word[COLUMN_BITS-1:0];
  assign source_next_column[ENGINES]  = head_fill_word[COLUMN_BITS-1:0];
  assign source_row[ENGINES]          = head_fill_word[COLUMN_BITS +: ROW_BITS];
  assign source_next_row[ENGINES]     = head_fill_word[COLUMN_BITS +: ROW_BITS];
  assign source_column_phase[ENGINES] = 2'd0;
  assign source_row_phase[ENGINES]    = 2'd0;

  // ---------------------------------------------------------------------------
  // Grant register
  // ---------------------------------------------------------------------------

  always_comb begin
    granted_view_slot    = |(select & source_view_slot);
    granted_column       = '0;
    granted_next_column  = '0;
    granted_row          = '0;
    granted_next_row     = '0;
    granted_column_phase = '0;
    granted_row_phase    = '0;
    for (int i = 0; i <= ENGINES; i++) begin
      granted_column       = granted_column | ({COLUMN_BITS{select[i]}} & source_column[i]);
      granted_next_column  = granted_next_column | ({COLUMN_BITS{select[i]}} & source_next_column[i]);
      granted_row          = granted_row | ({ROW_BITS{select[i]}} & source_row[i]);
      granted_next_row     = granted_next_row | ({ROW_BITS{select[i]}} & source_next_row[i]);
      granted_column_phase = granted_column_phase | ({2{select[i]}} & source_column_phase[i]);
      granted_row_phase    = granted_row_phase | ({2{select[i]}} & source_row_phase[i]);
    end
  end

  always_ff @(posedge clk) begin
    view_slot    <= granted_view_slot;
    column       <= granted_column;
    next_column  <= granted_next_column;
    row          <= granted_row;
    next_row     <= granted_next_row;
    column_phase <= granted_column_phase;
    row_phase    <= granted_row_phase;
  end

endmodule
