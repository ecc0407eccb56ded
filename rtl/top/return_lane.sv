// -----------------------------------------------------------------------------
// return_lane.sv
// Lane merge station between two groups and an engine
// -----------------------------------------------------------------------------
module return_lane
  import wallowa_pkg::*;
#(
  parameter int ENGINE = 0,
  parameter int LANE   = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_ahead_n,
  input  logic                      scan_en,

  // Launch registers for this engine, source 0 in group LANE, 1 in LANE + 2
  input  logic [1:0]                launch_valid,
  input  logic [1:0][BEAT_BITS-1:0] launch_data,
  input  logic [1:0]                busy,

  // Engine return port
  output logic                      ret_valid,
  output logic [BEAT_BITS-1:0]      ret_data
);

  // Source nearer the engine column, source 0 when both are one column away
  localparam int LOW_DISTANCE  = LANE > ENGINE ? LANE - ENGINE : ENGINE - LANE;
  localparam int HIGH_DISTANCE = LANE + 2 > ENGINE ? LANE + 2 - ENGINE : ENGINE - LANE - 2;
  localparam int NEAR          = HIGH_DISTANCE < LOW_DISTANCE ? 1 : 0;
  localparam int FAR           = 1 - NEAR;

  logic enable;
  logic gated_clk;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The unit's own reset is in the enable as well as the stage ahead, so the
  // last reset edge also reaches the station.
  assign enable = ret_valid | (|launch_valid) | (|busy) | ~rst_ahead_n | ~rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Merge station
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= |launch_valid;
    end
  end

  // The near valid drives the wide select. The far beat spends most of the
  // cycle on the wire and then passes only a mux data input.
  always_ff @(posedge gated_clk) begin
    ret_data <= launch_valid[NEAR] ? launch_data[NEAR] : launch_data[FAR];
  end

  // ---------------------------------------------------------------------------
  // Merge check
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The lane reset is a register of the reset pipeline, so it can power up
  // high beside two full launch registers. The check therefore waits until
  // the lane has seen its reset once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Engines drain a lane before switching its group
  merge_exclusive : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(launch_valid[0] && launch_valid[1]));
`endif

endmodule
