// -----------------------------------------------------------------------------
// store_group.sv
// View store group of sixteen banks
// -----------------------------------------------------------------------------
module store_group
  import wallowa_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_ahead_n,
  input  logic                          rst_south_n,
  input  logic                          scan_en,

  // Requests from the request stations
  input  logic [ENGINES-1:0]            req_valid,
  input  logic [ENGINES-1:0]            req_view_slot,
  input  logic [ENGINES*REQ_X_BITS-1:0] req_x,
  input  logic [ENGINES*REQ_Y_BITS-1:0] req_y,
  output logic [ENGINES-1:0]            credit,

  // Fill distribution
  input  logic                          fill_valid,
  input  logic [WORD_ADDR_BITS-1:0]     fill_word,
  input  logic [BANKS*WORD_BITS-1:0]    fill_data,
  output logic                          fill_credit,

  // Lane launch
  output logic [ENGINES-1:0]            launch_valid,
  output logic [ENGINES*BEAT_BITS-1:0]  launch_data,
  output logic [ENGINES-1:0]            launch_ahead,

  output logic                          parity_error
);

  localparam int FILL_SLOT_BITS = $clog2(FILL_QUEUE_DEPTH);

  logic                            gate_enable_next;
  logic                            gate_enable;
  logic                            gate_open;
  logic                            group_clk;

  logic                            queued;
  logic                            queued_next;
  logic [FILL_SLOT_BITS-1:0]       fill_write_slot;
  logic [ENGINES:0]                select;
  logic [ENGINES-1:0]              head_view_slot;
  logic [ENGINES*REQ_X_BITS-1:0]   head_x;
  logic [ENGINES*REQ_Y_BITS-1:0]   head_y;
  logic [WORD_ADDR_BITS-1:0]       head_fill_word;

  logic [ENGINES-1:0]              grant_engine;
  logic                            grant_write;
  logic [FILL_SLOT_BITS-1:0]       grant_fill_slot;
  logic                            grant_view_slot;
  logic [REQ_X_BITS-3:0]           grant_column;
  logic [REQ_X_BITS-3:0]           grant_next_column;
  logic [REQ_Y_BITS-3:0]           grant_row;
  logic [REQ_Y_BITS-3:0]           grant_next_row;
  logic [1:0]                      grant_column_phase;
  logic [1:0]                      grant_row_phase;

  logic [ENGINES-1:0]              bank_engine;
  logic [1:0]                      bank_column_phase;
  logic [1:0]                      bank_row_phase;

  logic [ENGINES-1:0]              sram_engine;
  logic [1:0]                      sram_column_phase;
  logic [1:0]                      sram_row_phase;
  logic [BANKS*WORD_BITS-1:0]      read_data;

  logic [ENGINES-1:0]              data_engine;
  logic [ENGINES-1:0]              window_engine;
  logic [WINDOW_BITS-1:0]          window_data;
  logic [ENGINES-1:0]              hold_engine;
  logic [ENGINES-1:0]              busy;
  logic [ENGINES-1:0]              busy_next;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The stage bits and resets reach the gate from a register beside it,
  // loaded with their values after this edge, because the gate is clocked a
  // subtree ahead of the registers that drive them. The request and fill
  // station bits have no earlier source within a cycle of the hub, so they
  // stay direct and open the gate for a first arrival. The group's own reset
  // stands beside the stage ahead, because the stage ahead alone would miss
  // the last reset edge.
  assign busy_next = select[ENGINES-1:0] | grant_engine | bank_engine | sram_engine
                   | data_engine | window_engine | hold_engine;

  assign gate_enable_next = queued_next
                          | (rst_n & (select[ENGINES] | grant_write | (|busy_next)))
                          | ~rst_south_n | ~rst_ahead_n;

  always_ff @(posedge clk) begin
    gate_enable <= gate_enable_next;
  end

  assign gate_open = gate_enable | (|req_valid) | fill_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // ---------------------------------------------------------------------------
  // Queues and grant, cycles 2 and 3
  // ---------------------------------------------------------------------------

  group_arbiter u_arbiter (
    .clk             (group_clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_view_slot   (req_view_slot),
    .req_x           (req_x),
    .req_y           (req_y),
    .fill_valid      (fill_valid),
    .fill_word       (fill_word),
    .fill_write_slot (fill_write_slot),
    .head_view_slot  (head_view_slot),
    .head_x          (head_x),
    .head_y          (head_y),
    .head_fill_word  (head_fill_word),
    .queued          (queued),
    .queued_next     (queued_next),
    .select          (select),
    .grant_engine    (grant_engine),
    .grant_write     (grant_write),
    .grant_fill_slot (grant_fill_slot)
  );

  bank_address u_bank_address (
    .clk            (group_clk),
    .select         (select),
    .head_view_slot (head_view_slot),
    .head_x         (head_x),
    .head_y         (head_y),
    .head_fill_word (head_fill_word),
    .view_slot      (grant_view_slot),
    .column         (grant_column),
    .next_column    (grant_next_column),
    .row            (grant_row),
    .next_row       (grant_next_row),
    .column_phase   (grant_column_phase),
    .row_phase      (grant_row_phase)
  );

  // The grant register doubles as the credit pulse
  assign credit      = grant_engine;
  assign fill_credit = grant_write;

  // ---------------------------------------------------------------------------
  // Banks, cycles 4 and 5
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    store_bank #(.BANK(b)) u_bank (
      .clk          (group_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .access       (grant_write | (|grant_engine)),
      .write        (grant_write),
      .view_slot    (grant_view_slot),
      .column       (grant_column),
      .next_column  (grant_next_column),
      .row          (grant_row),
      .next_row     (grant_next_row),
      .column_phase (grant_column_phase),
      .row_phase    (grant_row_phase),
      .data_slot    (grant_fill_slot),
      .fill_valid   (fill_valid),
      .fill_slot    (fill_write_slot),
      .fill_data    (fill_data[WORD_BITS*b +: WORD_BITS]),
      .read_data    (read_data[WORD_BITS*b +: WORD_BITS])
    );
  end

  always_ff @(posedge group_clk) begin
    if (!rst_n) begin
      bank_engine <= '0;
      sram_engine <= '0;
    end else begin
      bank_engine <= grant_engine;
      sram_engine <= bank_engine;
    end
  end

  always_ff @(posedge group_clk) begin
    bank_column_phase <= grant_column_phase;
    bank_row_phase    <= grant_row_phase;
    sram_column_phase <= bank_column_phase;
    sram_row_phase    <= bank_row_phase;
  end

  // ---------------------------------------------------------------------------
  // Read data and window, cycles 6 and 7
  // ---------------------------------------------------------------------------

  window_rotate u_rotate (
    .clk           (group_clk),
    .rst_n         (rst_n),
    .read_engine   (sram_engine),
    .column_phase  (sram_column_phase),
    .row_phase     (sram_row_phase),
    .read_data     (read_data),
    .data_engine   (data_engine),
    .parity_error  (parity_error),
    .window_engine (window_engine),
    .window_data   (window_data)
  );

  // ---------------------------------------------------------------------------
  // Lane launch, cycles 8 and 9
  // ---------------------------------------------------------------------------

  return_crossbar u_crossbar (
    .clk           (group_clk),
    .rst_n         (rst_n),
    .data_engine   (data_engine),
    .window_engine (window_engine),
    .window_data   (window_data),
    .hold_engine   (hold_engine),
    .launch_valid  (launch_valid),
    .launch_data   (launch_data),
    .launch_ahead  (launch_ahead)
  );

  // Windows between grant and launch, by engine
  assign busy = grant_engine | bank_engine | sram_engine | data_engine
              | window_engine | launch_valid;

  // ---------------------------------------------------------------------------
  // Gate enable checks
  // ---------------------------------------------------------------------------

  // After an edge that the gate passed, the registered enable equals the
  // enable formed from the stage bits and resets of this cycle. A write in
  // its bank input stage is the grant of the cycle before.
  assert property (@(posedge clk) $past(gate_open) |->
                   gate_enable == (queued | grant_write | $past(rst_n & grant_write) | (|busy)
                                   | ~rst_ahead_n | ~rst_n))
    else $error("GATE ENABLE %m differs from the stage bits");

  // Every beat in a launch register was announced a cycle earlier, which is
  // what opens the lane gate in time
  assert property (@(posedge clk) $past(gate_open) && $past(gate_open, 2) |->
                   (launch_valid & ~$past(launch_ahead | launch_valid)) == '0)
    else $error("GATE ENABLE %m launch not announced");

endmodule
