// -----------------------------------------------------------------------------
// return_crossbar.sv
// Beat hold and lane launch registers
// -----------------------------------------------------------------------------
module return_crossbar
  import wallowa_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Read data and window registers
  input  logic [ENGINES-1:0]             data_engine,
  input  logic [ENGINES-1:0]             window_engine,
  input  logic [WINDOW_BITS-1:0]         window_data,

  // Beat 1 hold
  output logic [ENGINES-1:0]             hold_engine,

  // Lane launch registers
  output logic [ENGINES-1:0]             launch_valid,
  output logic [ENGINES*BEAT_BITS-1:0]   launch_data,
  output logic [ENGINES-1:0]             launch_ahead
);

  logic [BEAT_BITS-1:0] hold_beat;

  // ---------------------------------------------------------------------------
  // Beat 1 hold
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_engine <= '0;
    end else begin
      hold_engine <= window_engine;
    end
  end

  // The window register changes only after a read, so the hold register
  // needs no enable.
  always_ff @(posedge clk) begin
    hold_beat <= window_data[BEAT_BITS +: BEAT_BITS];
  end

  // ---------------------------------------------------------------------------
  // Launch
  // ---------------------------------------------------------------------------

  // Beat 1 of one window and beat 0 of the next meet in one launch register
  // only if an engine is granted in consecutive cycles, which the arbiter
  // never does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= window_engine | hold_engine;
    end
  end

  // launch_ahead is set in the cycle before a beat enters the launch
  // register of its engine, and stands beside that register, so the lane
  // gate can register its enable from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_ahead <= '0;
    end else begin
      launch_ahead <= data_engine | window_engine;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (hold_engine[e]) begin
        launch_data[BEAT_BITS*e +: BEAT_BITS] <= hold_beat;
      end else if (window_engine[e]) begin
        launch_data[BEAT_BITS*e +: BEAT_BITS] <= window_data[BEAT_BITS-1:0];
      end
    end
  end

endmodule
