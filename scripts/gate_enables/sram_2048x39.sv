// -----------------------------------------------------------------------------
// sram_2048x39.sv
// Store macro stand-in for the gate enable proofs
// -----------------------------------------------------------------------------
module sram_2048x39 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  // No enable term depends on read data
  assign read_data = '0;

endmodule
