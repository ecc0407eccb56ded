// -----------------------------------------------------------------------------
// wallowa_pkg.sv
// Shared sizes, formats and message codes
// -----------------------------------------------------------------------------
package wallowa_pkg;

  // Subsystem
  localparam int ENGINES          = 4;
  localparam int GROUPS           = 4;
  localparam int LANES            = 2;
  localparam int BANKS            = 16;

  // Window rows filtered per cycle and lane (1 or 2)
  localparam int ROWS_PER_CYCLE   = 2;

  // Pixel and store word
  localparam int COLOR_BITS       = 12;
  localparam int PIXEL_BITS       = 36;
  localparam int WORD_BITS        = 39;
  localparam int WINDOW_BITS      = 16 * PIXEL_BITS;
  localparam int BEAT_BITS        = 8 * PIXEL_BITS;
  localparam int LINEAR_BITS      = 23;
  localparam int OUT_COLOR_BITS   = 10;
  localparam int OUT_PIXEL_BITS   = 3 * OUT_COLOR_BITS;

  // Store addressing
  localparam int BLOCK_ADDR_BITS  = 13;
  localparam int WORD_ADDR_BITS   = 11;
  localparam int REQ_X_BITS       = 9;
  localparam int REQ_Y_BITS       = 5;

  // Flow control depths
  localparam int REQ_QUEUE_DEPTH  = 4;
  localparam int FILL_QUEUE_DEPTH = 2;
  localparam int PIXEL_QUEUE_DEPTH = 16;
  localparam int WINDOW_SLOTS     = 8;
  localparam int OUTPUT_SLOTS     = 32;

  // Mesh stream beat kinds, bits 63:60
  localparam logic [3:0] KIND_VERTEX  = 4'h0;
  localparam logic [3:0] KIND_FRAME   = 4'h1;
  localparam logic [3:0] KIND_BAND    = 4'h2;
  localparam logic [3:0] KIND_MATRIX  = 4'h3;
  localparam logic [3:0] KIND_STATE   = 4'h4;
  localparam logic [3:0] KIND_DITHER  = 4'h5;

  // Projector states
  localparam logic [1:0] STATE_OFF    = 2'd0;
  localparam logic [1:0] STATE_ON     = 2'd1;
  localparam logic [1:0] STATE_BLANK  = 2'd2;

  // Scan chains
  localparam int ENGINE_CHAINS    = 8;
  localparam int TOP_CHAINS       = 12;
  localparam int ALL_CHAINS       = TOP_CHAINS + ENGINES * ENGINE_CHAINS;

endpackage
