// -----------------------------------------------------------------------------
// filter_step_check.sv
// Filter step stays below two after a reset
// -----------------------------------------------------------------------------
module filter_step_check (
  input logic       clk,
  input logic       reset_n,
  input logic [1:0] filter_step
);

  // The filter step register has no reset of its own. It follows the
  // sequencer one clock after the reset edge, so the check starts there.
  logic [1:0] since_reset = 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      since_reset <= 2'd1;
    end else if (since_reset == 2'd1) begin
      since_reset <= 2'd2;
    end
  end

  always_comb begin
    if (since_reset == 2'd2) begin
      assert (filter_step[1] == 1'b0);
    end
  end

endmodule

bind pixel_queue filter_step_check u_filter_step_check (.*);
