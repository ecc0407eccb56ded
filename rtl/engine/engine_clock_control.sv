// -----------------------------------------------------------------------------
// engine_clock_control.sv
// Engine reset register and root clock gate
// -----------------------------------------------------------------------------
module engine_clock_control (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Activity
  input  logic state_on_next,
  input  logic frame_active_next,
  input  logic interpolator_busy,
  input  logic store_busy,
  input  logic requester_busy,
  input  logic window_busy,
  input  logic queue_busy,
  input  logic output_busy,

  output logic reset_n,
  output logic gated_clk
);

  // ---------------------------------------------------------------------------
  // Reset port register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Root gate
  // ---------------------------------------------------------------------------

  // The enable is registered, so it acts one edge late. The decoder terms are
  // therefore taken as next state, and the reset term is the port value, one
  // stage ahead of reset_n. A gated unit goes busy only through the decoder or
  // through its own busy neighbours, so no transfer meets a closed gate.
  logic enable;

  always_ff @(posedge clk) begin
    enable <= ~rst_n
            | state_on_next
            | frame_active_next
            | interpolator_busy
            | store_busy
            | requester_busy
            | window_busy
            | queue_busy
            | output_busy;
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
