// -----------------------------------------------------------------------------
// mesh_channel.sv
// Credit-based mesh stream from south edge to engine
// -----------------------------------------------------------------------------
module mesh_channel
  import wallowa_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_ahead_n,
  input  logic        scan_en,

  // South edge port
  input  logic        south_valid,
  output logic        south_ready,
  input  logic [63:0] south_data,

  // Engine mesh port
  output logic        mesh_valid,
  input  logic        mesh_ready,
  output logic [63:0] mesh_data
);

  // Six cycles from a take at the port to the reuse of its credit
  localparam int         FIFO_DEPTH = 6;
  localparam logic [2:0] ALL_FREE   = 3'(FIFO_DEPTH);

  logic                  gate_enable_next;
  logic                  gate_enable;
  logic                  gated_clk;

  logic                  take;
  logic                  port_valid;
  logic [63:0]           port_data;
  logic [2:0]            credits;
  logic [2:0]            credits_next;

  logic                  station_valid;
  logic [63:0]           station_data;
  logic                  station_credit;

  logic [63:0]           entries [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] write_select;
  logic [FIFO_DEPTH-1:0] read_select;
  logic [2:0]            occupancy;
  logic [2:0]            occupancy_next;
  logic                  pop;
  logic                  pop_credit;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The gate clocks the FIFO at the engine end. The port register and the
  // station stay on the ungated clock, because the port valid has no earlier
  // source and a gate that opened for it would be clocked a subtree ahead of
  // the port. The enable is registered beside the gate from the FIFO's state
  // after this edge and the station bit that arrives with it.
  assign gate_enable_next = (rst_n & (port_valid | pop)) | (occupancy_next != 3'd0)
                          | ~rst_ahead_n;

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
  // Port register and credit counter, south edge
  // ---------------------------------------------------------------------------

  assign take = south_valid & south_ready;

  always_comb begin
    credits_next = credits;
    if (take && !station_credit) begin
      credits_next = credits - 3'd1;
    end
    if (station_credit && !take) begin
      credits_next = credits + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      credits    <= ALL_FREE;
    end else begin
      port_valid <= take;
      credits    <= credits_next;
    end
  end

  // The data register loads whenever ready is high, valid or not, so the
  // valid input does not drive the 64-bit load enable.
  always_ff @(posedge clk) begin
    if (south_ready) begin
      port_data <= south_data;
    end
  end

  // Ready follows the stage ahead, so it is low in exactly the cycles that end
  // in a reset edge of this channel. In the last of them the credits are being
  // restored, and ready rises for the first cycle after reset.
  always_ff @(posedge clk) begin
    if (!rst_ahead_n) begin
      south_ready <= 1'b0;
    end else if (!rst_n) begin
      south_ready <= 1'b1;
    end else begin
      south_ready <= credits_next != 3'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Station, midway
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid  <= 1'b0;
      station_credit <= 1'b0;
    end else begin
      station_valid  <= port_valid;
      station_credit <= pop_credit;
    end
  end

  always_ff @(posedge clk) begin
    station_data <= port_data;
  end

  // ---------------------------------------------------------------------------
  // FIFO, engine end
  // ---------------------------------------------------------------------------

  assign mesh_valid = occupancy != 3'd0;
  assign pop        = mesh_valid & mesh_ready;

  // One-hot pointers keep the read an AND-OR of the six entries
  always_comb begin
    mesh_data = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (read_select[entry]) begin
        mesh_data = mesh_data | entries[entry];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (station_valid && write_select[entry]) begin
        entries[entry] <= station_data;
      end
    end
  end

  always_comb begin
    occupancy_next = occupancy;
    if (station_valid && !pop) begin
      occupancy_next = occupancy + 3'd1;
    end
    if (pop && !station_valid) begin
      occupancy_next = occupancy - 3'd1;
    end
    if (!rst_n) begin
      occupancy_next = 3'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_select <= FIFO_DEPTH'(1);
      read_select  <= FIFO_DEPTH'(1);
      pop_credit   <= 1'b0;
    end else begin
      if (station_valid) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
      pop_credit <= pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    occupancy <= occupancy_next;
  end

  // ---------------------------------------------------------------------------
  // Gate enable check
  // ---------------------------------------------------------------------------

  // After an edge that the gate passed, the registered enable equals what the
  // FIFO needs in this cycle
  assert property (@(posedge clk) $past(gate_enable) |->
                   gate_enable == (station_valid | mesh_valid | pop_credit | ~rst_n))
    else $error("GATE ENABLE %m differs from the FIFO bits");

endmodule
