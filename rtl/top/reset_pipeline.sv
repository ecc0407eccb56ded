// -----------------------------------------------------------------------------
// reset_pipeline.sv
// Reset distribution with equal depth to every unit
// -----------------------------------------------------------------------------
module reset_pipeline
  import wallowa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Fill port
  output logic                          fill_rst_ahead_n,
  output logic                          fill_rst_n,

  // South stage, two stages ahead of the units
  output logic [ENGINES-1:0]            south_rst_n,

  // Column stage, one stage ahead of the units and the engine reset
  output logic [ENGINES-1:0]            column_rst_n,

  // Unit stages
  output logic [GROUPS-1:0]             group_rst_n,
  output logic [ENGINES-1:0][LANES-1:0] lane_rst_n,
  output logic [ENGINES-1:0]            mesh_rst_n,
  output logic [ENGINES-1:0]            request_rst_n
);

  logic                 port_rst_n;
  logic                 center_rst_n;
  logic                 stretched_rst_n;
  logic                 fill_south_rst_n;

  // ---------------------------------------------------------------------------
  // South center
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    port_rst_n   <= rst_n;
    center_rst_n <= port_rst_n;
  end

  // A reset of one cycle at the port is stretched to two. A unit whose gate
  // opens on the stage ahead alone then still sees at least one reset edge.
  assign stretched_rst_n = port_rst_n & center_rst_n;

  // ---------------------------------------------------------------------------
  // South strip, under each column and at the fill port
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    south_rst_n      <= {ENGINES{stretched_rst_n}};
    fill_south_rst_n <= stretched_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Hub channel of each column
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    column_rst_n     <= south_rst_n;
    fill_rst_ahead_n <= fill_south_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Unit stages
  // ---------------------------------------------------------------------------

  // One register per unit, placed at the unit. The engines register
  // column_rst_n once inside, which makes their stage the same as these.
  always_ff @(posedge clk) begin
    fill_rst_n <= fill_rst_ahead_n;
    for (int column = 0; column < ENGINES; column++) begin
      group_rst_n[column]   <= column_rst_n[column];
      lane_rst_n[column]    <= {LANES{column_rst_n[column]}};
      mesh_rst_n[column]    <= column_rst_n[column];
      request_rst_n[column] <= column_rst_n[column];
    end
  end

endmodule
