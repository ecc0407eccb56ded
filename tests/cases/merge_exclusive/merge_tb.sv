// -----------------------------------------------------------------------------
// merge_tb.sv
// Return lane merge check, good and double launches
// -----------------------------------------------------------------------------
module merge_tb;
  import wallowa_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst_n;
  logic                      rst_ahead_n;
  logic [1:0]                launch_valid;
  logic [1:0][BEAT_BITS-1:0] launch_data;
  logic [1:0]                launch_ahead;
  logic [1:0]                announced = 2'b00;
  logic                      ret_valid;
  logic [BEAT_BITS-1:0]      ret_data;

  return_lane #(
    .ENGINE (0),
    .LANE   (0)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_ahead_n  (rst_ahead_n),
    .scan_en      (1'b0),
    .launch_valid (launch_valid),
    .launch_data  (launch_data),
    .launch_ahead (launch_ahead),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data)
  );

  always #0.339 clk = ~clk;

  // A launch is announced one cycle before it reaches the launch registers
  task automatic step(input logic [1:0] valid);
    launch_ahead = valid;
    launch_valid = announced;
    launch_data  = {{(BEAT_BITS/32){$urandom}}, {(BEAT_BITS/32){$urandom}}};
    announced    = valid;
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Both launch registers full and the lane out of reset before the first
  // reset arrives, as a random power-up can leave them.
  initial begin
    rst_n       = 1'b1;
    rst_ahead_n = 1'b1;
    repeat (4) step(2'b11);

    rst_ahead_n = 1'b0;
    step(2'b00);
    rst_n = 1'b0;
    repeat (2) step(2'b00);
    rst_ahead_n = 1'b1;
    step(2'b00);
    rst_n = 1'b1;

    // Each source alone, back to back and with gaps
    for (int beat = 0; beat < 64; beat++) begin
      step(beat % 3 == 2 ? 2'b00 : 2'(1 << (beat % 2)));
    end

    // A second reset with both sources full ahead of it
    rst_n = 1'b0;
    repeat (2) step(2'b11);
    announced = 2'b00;
    rst_n     = 1'b1;
    repeat (4) step(2'b01);

    if ($test$plusargs("double")) begin
      step(2'b11);
    end
    repeat (4) step(2'b00);

    $display("BENCH PASS");
    $finish;
  end

endmodule
