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
  input  logic [1:0]                launch_ahead,

  // Engine return port
  output logic                      ret_valid,
  output logic [BEAT_BITS-1:0]      ret_data
);

  // Source nearer the engine column, source 0 when both are one column away
  localparam int LOW_DISTANCE  = LANE > ENGINE ? LANE - ENGINE : ENGINE - LANE;
  localparam int HIGH_DISTANCE = LANE + 2 > ENGINE ? LANE + 2 - ENGINE : ENGINE - LANE - 2;
  localparam int NEAR          = HIGH_DISTANCE < LOW_DISTANCE ? 1 : 0;
  localparam int FAR           = 1 - NEAR;

  logic gate_enable_next;
  logic gate_enable;
  logic gated_clk;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The enable is registered beside the gate, which is clocked a subtree
  // ahead of the station. launch_ahead announces a beat one cycle before it
  // is in a launch register, and a launch register holds it one cycle before
  // the station does, so the registered enable is open for every edge that
  // takes or clears a beat. The unit's own reset is in it as well as the
  // stage ahead, so the last reset edge also reaches the station.
  assign gate_enable_next = (|launch_ahead) | (|launch_valid) | ~rst_ahead_n | ~rst_n;

  always_ff @(posedge clk) begin
    gate_enable <= gate_enable_next;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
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
  // Gate enable check
  // ---------------------------------------------------------------------------

  // After an edge that the gate passed, a beat in the station and the unit's
  // reset each find the gate open
  assert property (@(posedge clk) $past(gate_enable) && (ret_valid || !rst_n) |-> gate_enable)
    else $error("GATE ENABLE %m closed for a beat or reset");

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
