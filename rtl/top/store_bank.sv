// -----------------------------------------------------------------------------
// store_bank.sv
// One view store bank and its input register
// -----------------------------------------------------------------------------
module store_bank
  import wallowa_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Access from the grant register
  input  logic                                access,
  input  logic                                write,
  input  logic                                view_slot,
  input  logic [REQ_X_BITS-3:0]               column,
  input  logic [REQ_X_BITS-3:0]               next_column,
  input  logic [REQ_Y_BITS-3:0]               row,
  input  logic [REQ_Y_BITS-3:0]               next_row,
  input  logic [1:0]                          column_phase,
  input  logic [1:0]                          row_phase,
  input  logic [$clog2(FILL_QUEUE_DEPTH)-1:0] data_slot,

  // Fill write queue slice of this bank
  input  logic                                fill_valid,
  input  logic [$clog2(FILL_QUEUE_DEPTH)-1:0] fill_slot,
  input  logic [WORD_BITS-1:0]                fill_data,

  output logic [WORD_BITS-1:0]                read_data
);

  localparam int         FILL_SLOT_BITS = $clog2(FILL_QUEUE_DEPTH);
  localparam logic [1:0] BANK_COLUMN    = 2'(BANK % 4);
  localparam logic [1:0] BANK_ROW       = 2'(BANK / 4);

  logic [WORD_BITS-1:0]      fill_entry [FILL_QUEUE_DEPTH];
  logic                      chip_enable;
  logic                      write_enable;
  logic [WORD_ADDR_BITS-1:0] word_address;
  logic [FILL_SLOT_BITS-1:0] write_slot;
  logic [REQ_X_BITS-3:0]     bank_column;
  logic [REQ_Y_BITS-3:0]     bank_row;

  // ---------------------------------------------------------------------------
  // Fill data
  // ---------------------------------------------------------------------------

  // The slots drive the macro data pins through the slot select of the bank
  // input register. A granted slot is read at the second edge after its
  // grant, and the fill port can refill it no earlier than the third, because
  // the credit for it leaves with the grant.
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_entry[fill_slot] <= fill_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank word
  // ---------------------------------------------------------------------------

  // Bank columns left of x0 mod 4 hold the next block column, and bank rows
  // above y0 mod 4 the next ring row.
  assign bank_column = (BANK_COLUMN < column_phase) ? next_column : column;
  assign bank_row    = (BANK_ROW < row_phase) ? next_row : row;

  // ---------------------------------------------------------------------------
  // Bank input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable <= 1'b0;
    end else begin
      chip_enable <= access;
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= write;
    word_address <= {view_slot, bank_row, bank_column};
    write_slot   <= data_slot;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // Chip enable is held low while scan_en is high, so that scan shift never
  // writes the array.
  sram_2048x39 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable & ~scan_en),
    .write_enable (write_enable),
    .address      (word_address),
    .write_data   (fill_entry[write_slot]),
    .read_data    (read_data)
  );

endmodule
