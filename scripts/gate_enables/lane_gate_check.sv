// -----------------------------------------------------------------------------
// lane_gate_check.sv
// Lane gate enable against the frozen lane
// -----------------------------------------------------------------------------
module lane_gate_check
  import wallowa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_in,
  input  logic [1:0]                launch_valid,
  input  logic [1:0]                launch_ahead,
  input  logic [1:0]                busy,
  input  logic [1:0][BEAT_BITS-1:0] launch_data
);

  logic                 rst_ahead_n = 1'b0;
  logic                 rst_n       = 1'b0;
  logic [2:0]           cycles      = '0;
  logic [1:0]           past_ahead  = '0;
  logic [1:0]           past_valid  = '0;

  logic                 frozen_valid;
  logic [BEAT_BITS-1:0] frozen_data;
  logic                 lane_valid;
  logic [BEAT_BITS-1:0] lane_data;

  // Reset pipeline stages and history
  always_ff @(posedge clk) begin
    rst_ahead_n <= rst_in;
    rst_n       <= rst_ahead_n;
    past_ahead  <= launch_ahead;
    past_valid  <= launch_valid;
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  frozen_return_lane #(.ENGINE(0), .LANE(0)) u_frozen (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_ahead_n  (rst_ahead_n),
    .scan_en      (1'b0),
    .launch_valid (launch_valid),
    .launch_data  (launch_data),
    .busy         (busy),
    .ret_valid    (frozen_valid),
    .ret_data     (frozen_data)
  );

  return_lane #(.ENGINE(0), .LANE(0)) u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_ahead_n  (rst_ahead_n),
    .scan_en      (1'b0),
    .launch_valid (launch_valid),
    .launch_data  (launch_data),
    .launch_ahead (launch_ahead),
    .ret_valid    (lane_valid),
    .ret_data     (lane_data)
  );

  // The groups announce each launch a cycle ahead (group_gate_check), and
  // their busy bits cover the launch registers.
  always @(posedge clk) begin
    if (cycles < 3'd2) begin
      assume (!rst_in);
    end
    assume ((launch_valid & ~past_ahead & ~past_valid) == '0);
    assume ((launch_valid & ~busy) == '0);
  end

  always @(posedge clk) begin
    if (cycles >= 3'd4) begin
      assert (!((lane_valid || (|launch_valid) || !rst_n) && !u_lane.gate_enable));
      assert (lane_valid == frozen_valid);
      assert (!lane_valid || lane_data == frozen_data);
    end
  end

endmodule
