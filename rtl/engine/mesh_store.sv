// -----------------------------------------------------------------------------
// mesh_store.sv
// Four-row vertex ring with its flow rule
// -----------------------------------------------------------------------------
module mesh_store
  import wallowa_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Frame
  input  logic        frame_start,
  input  logic [6:0]  vertex_columns,
  input  logic [6:0]  vertex_rows,
  input  logic [5:0]  begun_row,

  // Vertex beats
  input  logic        vertex_valid,
  input  logic [63:0] vertex_data,
  output logic        vertex_space,
  output logic        vertices_complete,
  output logic        store_idle,
  output logic [6:0]  rows_complete,

  // Interpolator reads
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic [51:0] read_data,

  output logic        busy
);

  logic        hold_valid;
  logic        hold_row_end;
  logic [7:0]  hold_address;
  logic [63:0] hold_data;
  logic        writing;

  // ---------------------------------------------------------------------------
  // Write position
  // ---------------------------------------------------------------------------

  logic [5:0] write_column;
  logic [6:0] write_row;
  logic       row_end;

  assign row_end           = 7'(write_column) == vertex_columns - 7'd1;
  assign vertices_complete = write_row == vertex_rows;

  // Row r enters once cell row r - 3 has begun, so rows 0 to 3 enter at once
  assign vertex_space = ~hold_valid & ({1'b0, write_row} <= {2'b00, begun_row} + 8'd3);

  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      write_column <= 6'd0;
      write_row    <= 7'd0;
    end else if (vertex_valid) begin
      if (row_end) begin
        write_column <= 6'd0;
        write_row    <= write_row + 7'd1;
      end else begin
        write_column <= write_column + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write holding register
  // ---------------------------------------------------------------------------

  // Reads win the macro, so a vertex may wait here. The decoder takes no
  // further vertex while it does.
  assign writing    = hold_valid & ~read_valid;
  assign store_idle = ~hold_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      hold_valid <= 1'b0;
    end else if (vertex_valid) begin
      hold_valid <= 1'b1;
    end else if (writing) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_valid) begin
      hold_row_end <= row_end;
      hold_address <= {write_row[1:0], write_column};
      hold_data    <= vertex_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      rows_complete <= 7'd0;
    end else if (writing && hold_row_end) begin
      rows_complete <= rows_complete + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic        read_pending;
  logic [63:0] macro_data;

  sram_256x64 u_ring (
    .clk          (clk),
    .chip_enable  ((read_valid | hold_valid) & ~scan_en),
    .write_enable (writing),
    .address      (read_valid ? read_address : hold_address),
    .write_data   (hold_data),
    .read_data    (macro_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= macro_data[51:0];
  end

  assign busy = hold_valid | read_pending;

endmodule
