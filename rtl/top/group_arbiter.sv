// -----------------------------------------------------------------------------
// group_arbiter.sv
// Request and fill queues with round-robin grant
// -----------------------------------------------------------------------------
module group_arbiter
  import wallowa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Requests from the request stations
  input  logic [ENGINES-1:0]                  req_valid,
  input  logic [ENGINES-1:0]                  req_view_slot,
  input  logic [ENGINES*REQ_X_BITS-1:0]       req_x,
  input  logic [ENGINES*REQ_Y_BITS-1:0]       req_y,

  // Fill words
  input  logic                                fill_valid,
  input  logic [WORD_ADDR_BITS-1:0]           fill_word,
  output logic [$clog2(FILL_QUEUE_DEPTH)-1:0] fill_write_slot,

  // Queue heads
  output logic [ENGINES-1:0]                  head_view_slot,
  output logic [ENGINES*REQ_X_BITS-1:0]       head_x,
  output logic [ENGINES*REQ_Y_BITS-1:0]       head_y,
  output logic [WORD_ADDR_BITS-1:0]           head_fill_word,
  output logic                                queued,
  output logic                                queued_next,

  // Grant, one-hot select before the grant register
  output logic [ENGINES:0]                    select,
  output logic [ENGINES-1:0]                  grant_engine,
  output logic                                grant_write,
  output logic [$clog2(FILL_QUEUE_DEPTH)-1:0] grant_fill_slot
);

  localparam int ENTRY_BITS      = 1 + REQ_X_BITS + REQ_Y_BITS;
  localparam int SLOT_BITS       = $clog2(REQ_QUEUE_DEPTH);
  localparam int FILL_COUNT_BITS = $clog2(FILL_QUEUE_DEPTH + 1);
  localparam int FILL_SLOT_BITS  = $clog2(FILL_QUEUE_DEPTH);

  logic [ENGINES-1:0]         request_queued;
  logic [ENGINES-1:0]         request_queued_next;
  logic                       fill_queued;
  logic [ENGINES:0]           eligible;
  logic [ENGINES:0]           last;
  logic [ENGINES:0]           after_last;
  logic [ENGINES:0]           preferred;
  logic [WORD_ADDR_BITS-1:0]  fill_entry [FILL_QUEUE_DEPTH];
  logic [FILL_COUNT_BITS-1:0] fill_count;
  logic [FILL_SLOT_BITS-1:0]  fill_read_slot;

  // ---------------------------------------------------------------------------
  // Request queues
  // ---------------------------------------------------------------------------

  // Entries stay in place and the head is read through a one-hot pointer, so
  // a grant moves only the pointer and the fill level, never the entries.
  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    logic [ENTRY_BITS-1:0]      entry [REQ_QUEUE_DEPTH];
    logic [ENTRY_BITS-1:0]      head;
    logic [REQ_QUEUE_DEPTH-1:0] level;
    logic [SLOT_BITS-1:0]       write_slot;
    logic [REQ_QUEUE_DEPTH-1:0] read_slot;
    logic                       push;
    logic                       pop;

    assign push = req_valid[e];
    assign pop  = select[e];

    // Level bit k is set while more than k entries are held
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level      <= '0;
        write_slot <= '0;
        read_slot  <= REQ_QUEUE_DEPTH'(1);
      end else begin
        if (push && !pop) begin
          level <= {level[REQ_QUEUE_DEPTH-2:0], 1'b1};
        end else if (pop && !push) begin
          level <= {1'b0, level[REQ_QUEUE_DEPTH-1:1]};
        end
        if (push) begin
          write_slot <= write_slot + 1'b1;
        end
        if (pop) begin
          read_slot <= {read_slot[REQ_QUEUE_DEPTH-2:0], read_slot[REQ_QUEUE_DEPTH-1]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry[write_slot] <= {req_view_slot[e],
                              req_x[REQ_X_BITS*e +: REQ_X_BITS],
                              req_y[REQ_Y_BITS*e +: REQ_Y_BITS]};
      end
    end

    always_comb begin
      head = '0;
      for (int k = 0; k < REQ_QUEUE_DEPTH; k++) begin
        head = head | ({ENTRY_BITS{read_slot[k]}} & entry[k]);
      end
    end

    assign request_queued[e] = level[0];

    // Level bit 0 after this edge, for the registered gate enable
    assign request_queued_next[e] = push | (pop ? level[1] : level[0]);
    assign head_view_slot[e] = head[ENTRY_BITS-1];
    assign head_x[REQ_X_BITS*e +: REQ_X_BITS] = head[REQ_Y_BITS +: REQ_X_BITS];
    assign head_y[REQ_Y_BITS*e +: REQ_Y_BITS] = head[REQ_Y_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // Fill write queue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count      <= '0;
      fill_write_slot <= '0;
      fill_read_slot  <= '0;
    end else begin
      fill_count      <= fill_count + FILL_COUNT_BITS'(fill_valid) - FILL_COUNT_BITS'(select[ENGINES]);
      fill_write_slot <= fill_write_slot + FILL_SLOT_BITS'(fill_valid);
      fill_read_slot  <= fill_read_slot + FILL_SLOT_BITS'(select[ENGINES]);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_entry[fill_write_slot] <= fill_word;
    end
  end

  assign fill_queued    = fill_count != '0;
  assign head_fill_word = fill_entry[fill_read_slot];
  assign queued         = (|request_queued) | fill_queued;

  // Queue state after this edge, for the registered gate enable. A fill
  // entry can only be granted while one is held, so the count never wraps.
  assign queued_next = rst_n & ((|request_queued_next)
                              | (fill_valid | (fill_count != FILL_COUNT_BITS'(select[ENGINES]))));

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------

  // An engine in the grant register sits out this cycle, because its window
  // holds that engine's launch register for two cycles.
  assign eligible = {fill_queued, request_queued & ~grant_engine};

  // Requesters above the one-hot last grant
  assign after_last = ~(last | (last - 1'b1));

  assign preferred = eligible & after_last;

  // Lowest preferred requester, else lowest eligible
  for (genvar i = 0; i <= ENGINES; i++) begin : g_pick
    localparam logic [ENGINES:0] BELOW = (ENGINES+1)'((1 << i) - 1);

    assign select[i] = (preferred != '0) ? preferred[i] & ~|(preferred & BELOW)
                                         : eligible[i] & ~|(eligible & BELOW);
  end

  // Reset to the fill requester, so engine 0 is first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= {1'b1, ENGINES'(0)};
    end else if (select != '0) begin
      last <= select;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_engine <= '0;
      grant_write  <= 1'b0;
    end else begin
      grant_engine <= select[ENGINES-1:0];
      grant_write  <= select[ENGINES];
    end
  end

  always_ff @(posedge clk) begin
    grant_fill_slot <= fill_read_slot;
  end

endmodule
