// -----------------------------------------------------------------------------
// pixel_queue.sv
// Pixels awaiting windows and the filter sequencer
// -----------------------------------------------------------------------------
module pixel_queue
  import wallowa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // Entry from the requester
  input  logic                    entry_valid,
  input  logic [4:0]              entry_phase_x,
  input  logic [4:0]              entry_phase_y,
  input  logic [7:0]              entry_fold_x,
  input  logic [7:0]              entry_fold_y,
  input  logic [8:0]              entry_fraction,
  input  logic [7:0]              entry_weight,
  input  logic [2:0]              entry_slot_0,
  input  logic [2:0]              entry_slot_1,
  input  logic                    entry_new_0,
  input  logic                    entry_new_1,
  input  logic                    entry_swap,
  input  logic [11:0]             entry_x,
  input  logic [11:0]             entry_y,
  input  logic                    entry_first,
  input  logic                    entry_last,
  output logic                    queue_pop,

  // Window slots
  input  logic [WINDOW_SLOTS-1:0] slot_full_0,
  input  logic [WINDOW_SLOTS-1:0] slot_full_1,
  output logic [LANES-1:0]        slot_retire,
  output logic [2:0]              retire_slot_0,
  output logic [2:0]              retire_slot_1,
  output logic [2:0]              read_slot_0,
  output logic [2:0]              read_slot_1,
  output logic [1:0]              read_step,

  // Filter inputs, aligned with the window rows
  output logic                    filter_valid,
  output logic [1:0]              filter_step,
  output logic [4:0]              filter_phase_x,
  output logic [7:0]              filter_fold_x,
  output logic [4:0]              filter_phase_y,
  output logic [7:0]              filter_fold_y,
  output logic [8:0]              filter_fraction,
  output logic [7:0]              filter_weight,
  output logic                    filter_swap,
  output logic [11:0]             filter_x,
  output logic [11:0]             filter_y,
  output logic                    filter_first,
  output logic                    filter_last,

  output logic                    busy
);

  localparam int         DEPTH      = PIXEL_QUEUE_DEPTH;
  localparam int         INDEX_BITS = $clog2(DEPTH);
  localparam logic [1:0] LAST_STEP  = 2'(4 / ROWS_PER_CYCLE - 1);

  typedef struct packed {
    logic [4:0]  phase_x;
    logic [4:0]  phase_y;
    logic [7:0]  fold_x;
    logic [7:0]  fold_y;
    logic [8:0]  fraction;
    logic [7:0]  weight;
    logic [2:0]  slot_0;
    logic [2:0]  slot_1;
    logic        new_0;
    logic        new_1;
    logic        swap;
    logic [11:0] x;
    logic [11:0] y;
    logic        first;
    logic        last;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  entry_t                entries [DEPTH];
  entry_t                incoming;
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS:0]   count;
  entry_t                head;
  logic                  head_valid;
  logic                  issue;

  assign incoming = '{
    phase_x:  entry_phase_x,
    phase_y:  entry_phase_y,
    fold_x:   entry_fold_x,
    fold_y:   entry_fold_y,
    fraction: entry_fraction,
    weight:   entry_weight,
    slot_0:   entry_slot_0,
    slot_1:   entry_slot_1,
    new_0:    entry_new_0,
    new_1:    entry_new_1,
    swap:     entry_swap,
    x:        entry_x,
    y:        entry_y,
    first:    entry_first,
    last:     entry_last
  };

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      entries[write_pointer] <= incoming;
    end
  end

  // The head register mirrors the oldest entry and is invalid for the cycle
  // after an issue, while it reloads.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
      queue_pop     <= 1'b0;
    end else begin
      if (entry_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count      <= count + (INDEX_BITS+1)'(entry_valid) - (INDEX_BITS+1)'(issue);
      head_valid <= (count != '0) & ~issue;
      queue_pop  <= issue;
    end
  end

  always_ff @(posedge clk) begin
    head <= entries[read_pointer];
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // A pixel issues when both of its windows are complete in the buffer, and
  // its steps follow back to back on both lanes.
  entry_t     current;
  logic       current_valid;
  logic [1:0] current_step;
  logic       current_done;

  assign current_done = current_step == LAST_STEP;
  assign issue        = head_valid
                      & slot_full_0[head.slot_0]
                      & slot_full_1[head.slot_1]
                      & (~current_valid | current_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      current_step  <= 2'd0;
    end else if (issue) begin
      current_valid <= 1'b1;
      current_step  <= 2'd0;
    end else if (current_valid && !current_done) begin
      current_step  <= current_step + 2'd1;
    end else begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      current <= head;
    end
  end

  assign read_slot_0 = current.slot_0;
  assign read_slot_1 = current.slot_1;
  assign read_step   = current_step;

  // The last read of a pixel with a new window frees the window before it
  assign slot_retire[0] = current_valid & current_done & current.new_0;
  assign slot_retire[1] = current_valid & current_done & current.new_1;
  assign retire_slot_0  = current.slot_0 - 3'd1;
  assign retire_slot_1  = current.slot_1 - 3'd1;

  // ---------------------------------------------------------------------------
  // Filter register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    filter_step     <= current_step;
    filter_phase_x  <= current.phase_x;
    filter_fold_x   <= current.fold_x;
    filter_phase_y  <= current.phase_y;
    filter_fold_y   <= current.fold_y;
    filter_fraction <= current.fraction;
    filter_weight   <= current.weight;
    filter_swap     <= current.swap;
    filter_x        <= current.x;
    filter_y        <= current.y;
    filter_first    <= current.first;
    filter_last     <= current.last;
  end

  assign busy = (count != '0) | current_valid | filter_valid | queue_pop;

endmodule
