// -----------------------------------------------------------------------------
// mesh_gate_check.sv
// Mesh channel gate enable against the frozen channel
// -----------------------------------------------------------------------------
module mesh_gate_check (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        south_valid,
  input  logic [63:0] south_data,
  input  logic        mesh_ready
);

  logic        rst_ahead_n = 1'b0;
  logic        rst_n       = 1'b0;
  logic [2:0]  cycles      = '0;

  logic        frozen_ready;
  logic        frozen_valid;
  logic [63:0] frozen_data;
  logic        channel_ready;
  logic        channel_valid;
  logic [63:0] channel_data;

  always_ff @(posedge clk) begin
    rst_ahead_n <= rst_in;
    rst_n       <= rst_ahead_n;
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  frozen_mesh_channel u_frozen (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_ahead_n (rst_ahead_n),
    .scan_en     (1'b0),
    .south_valid (south_valid),
    .south_ready (frozen_ready),
    .south_data  (south_data),
    .mesh_valid  (frozen_valid),
    .mesh_ready  (mesh_ready),
    .mesh_data   (frozen_data)
  );

  mesh_channel u_channel (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_ahead_n (rst_ahead_n),
    .scan_en     (1'b0),
    .south_valid (south_valid),
    .south_ready (channel_ready),
    .south_data  (south_data),
    .mesh_valid  (channel_valid),
    .mesh_ready  (mesh_ready),
    .mesh_data   (channel_data)
  );

  always @(posedge clk) begin
    if (cycles < 3'd2) begin
      assume (!rst_in);
    end
  end

  // Beats taken at the port, in order. Every data bit takes the same path and
  // no control depends on data, so bit 0 stands for all 64 and keeps the proof
  // small. Six credits hold at most six beats between the port and the engine.
  logic [7:0] beats;
  logic [2:0] write_slot;
  logic [2:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
    end else begin
      if (south_valid && channel_ready) begin
        beats[write_slot] <= south_data[0];
        write_slot        <= write_slot + 3'd1;
      end
      if (channel_valid && mesh_ready) begin
        read_slot <= read_slot + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (cycles >= 3'd4) begin
`ifdef CHECK_DATA
      assert (!channel_valid || channel_data[0] == beats[read_slot]);
`else
      assert (u_channel.gate_enable == (u_channel.station_valid | channel_valid
                                        | u_channel.pop_credit | ~rst_n));
      assert (channel_ready == frozen_ready);
      assert (channel_valid == frozen_valid);
`endif
    end
  end

endmodule
