// -----------------------------------------------------------------------------
// group_gate_check.sv
// Group gate enable against the frozen enable
// -----------------------------------------------------------------------------
module group_gate_check
  import wallowa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_in,
  input  logic [ENGINES-1:0]            req_valid,
  input  logic [ENGINES-1:0]            req_view_slot,
  input  logic [ENGINES*REQ_X_BITS-1:0] req_x,
  input  logic [ENGINES*REQ_Y_BITS-1:0] req_y,
  input  logic                          fill_valid,
  input  logic [WORD_ADDR_BITS-1:0]     fill_word,
  input  logic [BANKS*WORD_BITS-1:0]    fill_data
);

  logic                           rst_south_n = 1'b0;
  logic                           rst_ahead_n = 1'b0;
  logic                           rst_n       = 1'b0;
  logic [2:0]                     cycles      = '0;
  logic [2:0]                     fill_outstanding;
  logic                           bank_write;
  logic [ENGINES-1:0]             past_launch;

  logic [ENGINES-1:0]             credit;
  logic                           fill_credit;
  logic [ENGINES-1:0]             launch_valid;
  logic [ENGINES*BEAT_BITS-1:0]   launch_data;
  logic [ENGINES-1:0]             launch_ahead;
  logic                           parity_error;

  // Reset pipeline stages, the fill port's credits and the frozen bank write bit
  always_ff @(posedge clk) begin
    rst_south_n <= rst_in;
    rst_ahead_n <= rst_south_n;
    rst_n       <= rst_ahead_n;
    bank_write  <= rst_n & u_group.grant_write;
    past_launch <= launch_ahead | launch_valid;
    if (!rst_n) begin
      fill_outstanding <= '0;
    end else begin
      fill_outstanding <= fill_outstanding + 3'(fill_valid) - 3'(fill_credit);
    end
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  store_group #(.GROUP(0)) u_group (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_ahead_n   (rst_ahead_n),
    .rst_south_n   (rst_south_n),
    .scan_en       (1'b0),
    .req_valid     (req_valid),
    .req_view_slot (req_view_slot),
    .req_x         (req_x),
    .req_y         (req_y),
    .credit        (credit),
    .fill_valid    (fill_valid),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .launch_valid  (launch_valid),
    .launch_data   (launch_data),
    .launch_ahead  (launch_ahead),
    .parity_error  (parity_error)
  );

  // The stations are reset with the group, and the fill port holds two credits
  always @(posedge clk) begin
    if (cycles < 3'd3) begin
      assume (!rst_in);
    end
    if (!rst_n) begin
      assume (req_valid == '0 && !fill_valid);
    end
    assume (fill_outstanding + 3'(fill_valid) - 3'(fill_credit) <= 3'd2);
  end

  always @(posedge clk) begin
    if (cycles >= 3'd6) begin
      assert (u_group.gate_enable == (u_group.queued | u_group.grant_write | bank_write
                                      | (|u_group.busy) | ~rst_ahead_n | ~rst_n));
      assert ((launch_valid & ~past_launch) == '0);
    end
  end

endmodule
