// -----------------------------------------------------------------------------
// wallowa_tb.sv
// Self-checking top-level testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module wallowa_tb;

  import wallowa_pkg::*;
  import wallowa_model_pkg::*;
  import wallowa_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Implementation numbers
  // ---------------------------------------------------------------------------

  // Interface, section 6: the parts are reset from the fourth edge after the one that
  // first samples rst_n low, and for one edge longer than rst_n was low
  localparam int RESET_ENTRY         = 4;
  localparam int RESET_STRETCH       = 1;

  // Interface, section 4.3: edges from a beat taken at meshN to the same beat taken by an
  // idle engine, and the beats that a channel holds while its engine waits
  localparam int MESH_CHANNEL_CYCLES = 5;
  localparam int MESH_CHANNEL_DEPTH  = 6;

  // Interface, section 4.7: from the engine edge that takes the last vertex a pixel needs to
  // its first request, the second following one cycle later, and from beat 1 of the later
  // window in the engine input register to pix_valid
  localparam int FRONT               = 18;
  localparam int BACK                = 23;

  // Interface, section 4.7, and specification, section 7.2: window latency of an idle
  // engine and group
  localparam int WINDOW_LATENCY      = 11;

  // Specification, section 11.1: pixels per cycle that the workload must sustain
  localparam real SUSTAINED_RATE     = 0.4;

  // Interface, section 7.1: a request this many cycles after the cycle that took a fill
  // beat returns that beat's data
  localparam int FILL_VISIBLE        = 13;

  localparam int STALL_LIMIT         = 3000;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------

  real    period_ns;
  logic   clk;
  logic   rst_n;
  longint cycle;
  longint cycle_limit;
  longint activity_stop;
  string  test_name;
  int     errors;

  logic                       fill_valid;
  logic                       fill_ready;
  logic [BLOCK_ADDR_BITS-1:0] fill_addr;
  logic [WINDOW_BITS-1:0]     fill_data;
  logic                       fill_parity_error;

  logic                       mesh_valid [ENGINES];
  logic                       mesh_ready [ENGINES];
  logic [63:0]                mesh_data  [ENGINES];

  logic                       pix_valid [ENGINES];
  logic                       pix_ready [ENGINES];
  logic [OUT_PIXEL_BITS-1:0]  pix_data  [ENGINES];
  logic                       pix_sof   [ENGINES];
  logic                       pix_eol   [ENGINES];

  logic                       scan_en;
  logic [ALL_CHAINS-1:0]      scan_in;
  logic [ALL_CHAINS-1:0]      scan_out;

  wallowa dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .fill_parity_error (fill_parity_error),
    .mesh0_valid       (mesh_valid[0]),
    .mesh0_ready       (mesh_ready[0]),
    .mesh0_data        (mesh_data[0]),
    .mesh1_valid       (mesh_valid[1]),
    .mesh1_ready       (mesh_ready[1]),
    .mesh1_data        (mesh_data[1]),
    .mesh2_valid       (mesh_valid[2]),
    .mesh2_ready       (mesh_ready[2]),
    .mesh2_data        (mesh_data[2]),
    .mesh3_valid       (mesh_valid[3]),
    .mesh3_ready       (mesh_ready[3]),
    .mesh3_data        (mesh_data[3]),
    .pix0_valid        (pix_valid[0]),
    .pix0_ready        (pix_ready[0]),
    .pix0_data         (pix_data[0]),
    .pix0_sof          (pix_sof[0]),
    .pix0_eol          (pix_eol[0]),
    .pix1_valid        (pix_valid[1]),
    .pix1_ready        (pix_ready[1]),
    .pix1_data         (pix_data[1]),
    .pix1_sof          (pix_sof[1]),
    .pix1_eol          (pix_eol[1]),
    .pix2_valid        (pix_valid[2]),
    .pix2_ready        (pix_ready[2]),
    .pix2_data         (pix_data[2]),
    .pix2_sof          (pix_sof[2]),
    .pix2_eol          (pix_eol[2]),
    .pix3_valid        (pix_valid[3]),
    .pix3_ready        (pix_ready[3]),
    .pix3_data         (pix_data[3]),
    .pix3_sof          (pix_sof[3]),
    .pix3_eol          (pix_eol[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  view_store   shadow;
  int          content_seed;
  bit          block_ready [8192];

  fill_item    fill_queue [$];
  logic [12:0] background_blocks [$];
  int          background_next;
  bit          background_on;
  bit          fill_presented;
  longint      fill_last_accept;

  mesh_item    mesh_queue [ENGINES][$];
  bit          mesh_presented [ENGINES];
  longint      mesh_last_accept [ENGINES];

  // Configuration as the engine will see it, in stream order
  logic [1:0]  stream_state [ENGINES];
  int          pending_band_width [ENGINES];
  int          pending_band_height [ENGINES];
  matrix_t     pending_matrix [ENGINES];
  bit          pending_dither [ENGINES];
  int          frame_count [ENGINES];

  frame_setup  expected [ENGINES][$];
  int          expected_lines [ENGINES][$];
  int          pixel_x [ENGINES];
  int          pixel_y [ENGINES];
  logic [15:0] noise_word [ENGINES];
  longint      frames_done [ENGINES];
  longint      frame_first_pixel [ENGINES];
  longint      frame_end [ENGINES];
  longint      pixel_count [ENGINES];
  longint      first_pixel [ENGINES];
  longint      last_pixel [ENGINES];
  longint      pixels_checked;
  bit          pix_held [ENGINES];
  logic [OUT_PIXEL_BITS+1:0] pix_offered [ENGINES];

  typedef enum {READY_ALWAYS, READY_PANEL, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode [ENGINES];
  int          panel_active;
  int          panel_blank;
  int          panel_offset [ENGINES];
  int          ready_percent;

  logic [31:0] reset_history;
  bit          parts_in_reset;
  bit          reset_acted;
  longint      reset_exit_edge;
  longint      last_progress;

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
    if (errors >= 10)
      $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream model
  // ---------------------------------------------------------------------------

  function automatic void reset_settings(int e);
    pending_band_width[e] = 512;
    pending_band_height[e] = 2048;
    pending_dither[e] = 0;
    pending_matrix[e] = identity_matrix();
  endfunction

  function automatic void reset_engine_model(int e);
    stream_state[e] = STATE_OFF;
    reset_settings(e);
    frame_count[e] = 0;
    expected[e].delete();
    expected_lines[e].delete();
    pixel_x[e] = 0;
    pixel_y[e] = 0;
  endfunction

  function automatic void stream_accept(int e, mesh_item item);
    beat_t beat = item.beat;
    case (beat[63:60])
      KIND_FRAME: begin
        if (stream_state[e] == STATE_ON) begin
          frame_count[e] = (frame_count[e] + 1) % 256;
          if (item.frame == null) begin
            fail($sformatf("engine %0d: frame beat without a frame description", e));
          end else begin
            if (item.frame.band_width != pending_band_width[e] ||
                item.frame.band_height != pending_band_height[e])
              fail($sformatf("engine %0d: frame built for another band", e));
            item.frame.band_width = pending_band_width[e];
            item.frame.band_height = pending_band_height[e];
            item.frame.matrix = pending_matrix[e];
            item.frame.dither_on = pending_dither[e];
            item.frame.frame_number = frame_count[e];
            if (item.lines > 0) begin
              expected[e].push_back(item.frame);
              expected_lines[e].push_back(item.lines);
            end
          end
        end
      end
      KIND_BAND: begin
        pending_band_width[e] = beat[9:0];
        pending_band_height[e] = beat[21:10];
      end
      KIND_MATRIX: begin
        if (beat[1:0] < 3) begin
          pending_matrix[e][beat[1:0]][0] = int'($signed(beat[13:2]));
          pending_matrix[e][beat[1:0]][1] = int'($signed(beat[25:14]));
          pending_matrix[e][beat[1:0]][2] = int'($signed(beat[37:26]));
        end
      end
      KIND_STATE: begin
        if (beat[1:0] != 2'd3)
          stream_state[e] = beat[1:0];
        if (beat[1:0] == STATE_OFF)
          reset_settings(e);
      end
      KIND_DITHER: begin
        pending_dither[e] = beat[0];
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Pixel check
  // ---------------------------------------------------------------------------

  function automatic void take_pixel(int e);
    frame_setup frame;
    out_pixel_t want;
    bit want_sof;
    bit want_eol;

    if (expected[e].size() == 0) begin
      fail($sformatf("engine %0d: pixel %h with no frame expected", e, pix_data[e]));
      return;
    end

    frame = expected[e][0];
    if (pixel_x[e] == 0 && pixel_y[e] == 0) begin
      noise_word[e] = lfsr_seed(frame.frame_number);
      frame_first_pixel[e] = cycle;
    end
    want = output_pixel_noise(frame, shadow, pixel_x[e], pixel_y[e], noise_word[e]);
    want_sof = pixel_x[e] == 0 && pixel_y[e] == 0;
    want_eol = pixel_x[e] == frame.width - 1;
    if (pix_data[e] !== want || pix_sof[e] !== want_sof || pix_eol[e] !== want_eol)
      fail($sformatf("engine %0d frame %0d pixel (%0d, %0d): data %h sof %b eol %b, expected %h %b %b",
                     e, frame.frame_number, pixel_x[e], pixel_y[e], pix_data[e], pix_sof[e],
                     pix_eol[e], want, want_sof, want_eol));
    noise_word[e] = lfsr_step(noise_word[e]);

    if (pixel_count[e] == 0)
      first_pixel[e] = cycle;
    last_pixel[e] = cycle;
    pixel_count[e]++;
    pixels_checked++;

    pixel_x[e]++;
    if (pixel_x[e] == frame.width) begin
      pixel_x[e] = 0;
      pixel_y[e]++;
      if (pixel_y[e] == expected_lines[e][0]) begin
        pixel_y[e] = 0;
        void'(expected[e].pop_front());
        void'(expected_lines[e].pop_front());
        frames_done[e]++;
        frame_end[e] = cycle;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port activity at each clock edge
  // ---------------------------------------------------------------------------

  function automatic bit outstanding();
    if (fill_queue.size() > 0)
      return 1;
    for (int e = 0; e < ENGINES; e++)
      if (mesh_queue[e].size() > 0 || expected[e].size() > 0)
        return 1;
    return 0;
  endfunction

  function automatic bit port_ready(int e);
    case (ready_mode[e])
      READY_ALWAYS: return 1;
      READY_PANEL:  return (cycle + 1 + panel_offset[e]) % (panel_active + panel_blank) < panel_active;
      default:      return $urandom_range(99) < ready_percent;
    endcase
  endfunction

  task automatic clock_edge();
    cycle++;

    // Reset as the parts see it
    reset_history = {reset_history[30:0], rst_n === 1'b1};
    parts_in_reset = 0;
    for (int k = RESET_ENTRY; k <= RESET_ENTRY + RESET_STRETCH; k++)
      if (!reset_history[k])
        parts_in_reset = 1;
    if (parts_in_reset) begin
      for (int e = 0; e < ENGINES; e++)
        reset_engine_model(e);
      reset_exit_edge = -1;
    end else if (reset_exit_edge < 0 && reset_acted) begin
      reset_exit_edge = cycle;
    end

    // Known control outputs once reset has acted
    if (reset_acted) begin
      if ($isunknown(fill_ready))
        fail("fill_ready unknown");
      if (fill_parity_error !== 1'b0)
        fail($sformatf("fill_parity_error is %b", fill_parity_error));
      for (int e = 0; e < ENGINES; e++) begin
        if ($isunknown(mesh_ready[e]))
          fail($sformatf("mesh%0d_ready unknown", e));
        if ($isunknown(pix_valid[e]))
          fail($sformatf("pix%0d_valid unknown", e));
      end
    end

    // No transfer into or out of logic in reset
    if (parts_in_reset && reset_acted) begin
      if (fill_valid && fill_ready === 1'b1)
        fail("fill beat taken while in reset");
      for (int e = 0; e < ENGINES; e++) begin
        if (mesh_valid[e] && mesh_ready[e] === 1'b1)
          fail($sformatf("mesh%0d beat taken while in reset", e));
        if (pix_valid[e] === 1'b1)
          fail($sformatf("pix%0d_valid high while in reset", e));
      end
    end

    // Outputs mean nothing before the first reset has acted
    if (!reset_acted) begin
      if (parts_in_reset)
        reset_acted = 1;
      return;
    end

    // Fill port
    if (fill_valid && fill_ready === 1'b1 && !parts_in_reset) begin
      shadow.fill(fill_addr, fill_data);
      fill_queue[0].taken = cycle;
      void'(fill_queue.pop_front());
      fill_presented = 0;
      fill_last_accept = cycle;
      last_progress = cycle;
    end

    // Mesh ports
    for (int e = 0; e < ENGINES; e++)
      if (mesh_valid[e] && mesh_ready[e] === 1'b1 && !parts_in_reset) begin
        mesh_item item = mesh_queue[e].pop_front();
        item.taken = cycle;
        stream_accept(e, item);
        mesh_presented[e] = 0;
        mesh_last_accept[e] = cycle;
        last_progress = cycle;
      end

    // Pixel ports, which hold an offered pixel until it is taken
    for (int e = 0; e < ENGINES; e++) begin
      if (pix_held[e] && !parts_in_reset &&
          (pix_valid[e] !== 1'b1 || {pix_data[e], pix_sof[e], pix_eol[e]} !== pix_offered[e]))
        fail($sformatf("pix%0d: offered pixel %h withdrawn or changed before it was taken",
                       e, pix_offered[e]));
      pix_held[e] = pix_valid[e] === 1'b1 && !pix_ready[e];
      pix_offered[e] = {pix_data[e], pix_sof[e], pix_eol[e]};
      if (pix_valid[e] === 1'b1 && pix_ready[e] && !parts_in_reset) begin
        take_pixel(e);
        last_progress = cycle;
      end
    end

    // Next fill beat
    if (fill_queue.size() == 0 && background_on && background_blocks.size() > 0) begin
      logic [12:0] address = background_blocks[background_next];
      logic [WINDOW_BITS-1:0] data = shadow.block_data(address);
      fill_item item = new(address, data);
      background_next = (background_next + 1) % background_blocks.size();
      fill_queue.push_back(item);
    end
    if (fill_queue.size() > 0 &&
        (fill_presented || (cycle + 1 >= fill_queue[0].not_before &&
                            cycle + 1 >= fill_last_accept + fill_queue[0].gap))) begin
      fill_presented = 1;
      fill_valid <= 1'b1;
      fill_addr <= fill_queue[0].address;
      fill_data <= fill_queue[0].data;
    end else begin
      fill_valid <= 1'b0;
    end

    // Next mesh beats
    for (int e = 0; e < ENGINES; e++) begin
      if (mesh_queue[e].size() > 0 &&
          (mesh_presented[e] || (cycle + 1 >= mesh_queue[e][0].not_before &&
                                 cycle + 1 >= mesh_last_accept[e] + mesh_queue[e][0].gap))) begin
        mesh_presented[e] = 1;
        mesh_valid[e] <= 1'b1;
        mesh_data[e] <= mesh_queue[e][0].beat;
      end else begin
        mesh_valid[e] <= 1'b0;
      end
      pix_ready[e] <= port_ready(e);
    end

    // Watchdog
    if (!outstanding())
      last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles with work outstanding", STALL_LIMIT));
      $finish;
    end
    if (cycle > cycle_limit) begin
      fail("run time limit reached");
      $finish;
    end
  endtask

  always @(posedge clk)
    clock_edge();

  // A run given +activity_stop ends at the falling edge after that cycle, where the
  // simulator's activity window closes. It then prints no verdict.
  always @(negedge clk)
    if (activity_stop > 0 && cycle >= activity_stop) begin
      $display("ACTIVITY STOP cycle %0d, %0d errors", cycle, errors);
      $finish;
    end

  // ---------------------------------------------------------------------------
  // Test steps
  // ---------------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    idle(RESET_ENTRY + RESET_STRETCH + 2);
  endtask

  task automatic send(int e, beat_t beat, int gap = 0);
    mesh_item item = new(beat, null, 0);
    item.gap = gap;
    mesh_queue[e].push_back(item);
  endtask

  task automatic start_projector(int e, int band_width, int band_height, bit dither_on);
    send(e, state_beat(STATE_ON));
    send(e, band_beat(band_width, band_height));
    send(e, dither_beat(dither_on));
  endtask

  task automatic send_matrix(int e, matrix_t m);
    for (int i = 0; i < 3; i++)
      send(e, matrix_beat(i, m[i][0], m[i][1], m[i][2]));
  endtask

  // A frame cut short after some vertices draws the cell rows whose lower vertex row is complete.
  function automatic int drawn_lines(frame_setup frame, int vertices);
    int complete_rows = vertices / frame.columns();
    int lines = 64 * (complete_rows - 1);
    if (vertices >= frame.vertex.size())
      return frame.height;
    return lines < 0 ? 0 : (lines > frame.height ? frame.height : lines);
  endfunction

  task automatic send_frame_beat(int e, frame_setup frame, int vertices = -1, int gap = 0);
    int count = vertices >= 0 ? vertices : frame.vertex.size();
    int lines = drawn_lines(frame, count);
    beat_t beat = frame_beat(frame.width, frame.height);
    frame_setup own = frame.copy();
    mesh_item item = new(beat, own, lines);
    item.gap = gap;
    mesh_queue[e].push_back(item);
  endtask

  task automatic send_vertices(int e, frame_setup frame, int first, int count, int gap = 0);
    for (int i = first; i < first + count; i++)
      send(e, frame.vertex[i], gap);
  endtask

  task automatic send_frame(int e, frame_setup frame, int gap = 0);
    send_frame_beat(e, frame, -1, gap);
    send_vertices(e, frame, 0, frame.vertex.size(), gap);
  endtask

  typedef mesh_item mesh_items_t [$];

  function automatic mesh_items_t last_items(int e, int count);
    mesh_items_t items;
    for (int i = mesh_queue[e].size() - count; i < mesh_queue[e].size(); i++)
      items.push_back(mesh_queue[e][i]);
    return items;
  endfunction

  task automatic fill_block(logic [12:0] address, logic [WINDOW_BITS-1:0] data, int gap = 0);
    fill_item item = new(address, data);
    item.gap = gap;
    fill_queue.push_back(item);
    block_ready[address] = 1;
  endtask

  // Fills every block that the frames read and that holds no content yet.
  task automatic prepare_store(frame_setup frames [$]);
    bit needed [8192] = '{default: 1'b0};
    foreach (frames[k])
      mark_blocks(frames[k], needed);
    for (int address = 0; address < 8192; address++)
      if (needed[address] && !block_ready[address])
        fill_block(address, content_block(content_seed, address));
  endtask

  task automatic wait_fill_drained();
    while (fill_queue.size() > 0)
      @(negedge clk);
    idle(FILL_VISIBLE + 2);
  endtask

  task automatic wait_engine(int e);
    while (mesh_queue[e].size() > 0 || expected[e].size() > 0)
      @(negedge clk);
  endtask

  task automatic wait_all();
    for (int e = 0; e < ENGINES; e++)
      wait_engine(e);
  endtask

  task automatic use_background_fill();
    background_blocks.delete();
    for (int address = 0; address < 8192; address++)
      if (block_ready[address])
        background_blocks.push_back(address);
    background_next = 0;
    background_on = 1;
  endtask

  task automatic stop_background_fill();
    background_on = 0;
    wait_fill_drained();
  endtask

  task automatic clear_rates();
    for (int e = 0; e < ENGINES; e++)
      pixel_count[e] = 0;
  endtask

  task automatic finish_run();
    wait_all();
    wait_fill_drained();
    idle(20);
    if (fill_parity_error !== 1'b0)
      fail("fill_parity_error set at the end of the run");
    $display("%0d pixels checked in %0d cycles", pixels_checked, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // Workload mesh of engine e at about five times magnification
  function automatic mesh_plan workload_plan(int e, real crossing, int lower);
    mesh_plan plan = new(8.0 + 24.0 * e, 0.2, 6.0 + e, 0.2,
                         lower + 1.0 - crossing / 512.0, 1.0 / 512.0, 40.0 + 20.0 * e);
    plan.sx_dy = 0.05;
    plan.sy_dx = 0.01;
    plan.weight_dx = 0.1;
    return plan;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    frame_setup frames [$];
    int lower [ENGINES] = '{0, 2, 4, 5};
    real slowest = 1.0;

    // Entries with many set bits, rows near unity gain
    matrix_t dense [ENGINES] = '{
      '{'{1365, -341,    5}, '{-171, 1109,   85}, '{  43, -213, 1195}},
      '{'{ 819,  213,   -9}, '{ 427,  683,  -87}, '{-293,  341,  975}},
      '{'{1173, -107,  -43}, '{  85,  851,   87}, '{ 171,  170,  683}},
      '{'{ 989,   91,  -55}, '{-341, 1365,    0}, '{  21,  -85, 1087}}};

    for (int e = 0; e < ENGINES; e++) begin
      start_projector(e, 512, 2048, 1);
      send_matrix(e, dense[e]);
      frames.push_back(workload_plan(e, 96.0 + 128.0 * e, lower[e]).build(512, 4, 512, 2048));
    end
    prepare_store(frames);
    wait_fill_drained();

    use_background_fill();
    clear_rates();
    for (int e = 0; e < ENGINES; e++)
      send_frame(e, frames[e]);
    wait_all();
    stop_background_fill();

    for (int e = 0; e < ENGINES; e++) begin
      real rate = real'(pixel_count[e]) / real'(last_pixel[e] - first_pixel[e]);
      $display("engine %0d: %0d pixels in %0d cycles", e, pixel_count[e],
               last_pixel[e] - first_pixel[e]);
      if (rate < slowest)
        slowest = rate;
    end
    $display("FIGURE pixels_per_cycle %0.3f", slowest);
    if (slowest < SUSTAINED_RATE)
      fail($sformatf("slowest engine draws %0.3f pixels per cycle, below %0.1f", slowest,
                     SUSTAINED_RATE));
  endtask

  // Blocks in round-robin order over the groups, so that every group keeps a fill beat queued
  function automatic void interleave_groups(ref logic [12:0] blocks [$]);
    logic [12:0] by_group [GROUPS][$];
    int longest = 0;
    foreach (blocks[k])
      by_group[blocks[k][12:10] % GROUPS].push_back(blocks[k]);
    for (int g = 0; g < GROUPS; g++)
      if (by_group[g].size() > longest)
        longest = by_group[g].size();
    blocks.delete();
    for (int k = 0; k < longest; k++)
      for (int g = 0; g < GROUPS; g++)
        if (k < by_group[g].size())
          blocks.push_back(by_group[g][k]);
  endfunction

  // The view falls by one every four pixels from x = 40 on, and the origin moves at every odd
  // x. Each crossing therefore lies between two pixels of one origin. The pixel after it needs
  // one new window, and the pixel after that needs a window of the same group at a new origin,
  // so the two requests can leave in consecutive cycles.
  function automatic frame_setup crossing_frame(int e, int k);
    frame_setup frame = new(64, 1);
    int sx = 32 * (20 + 40 * e + 8 * k) + 16;
    int sy = 32 * (6 + e) + 7 + 9 * k;
    for (int r = 0; r < 2; r++) begin
      frame.vertex.push_back(vertex_beat(sx, sy, 4032, 30 + 40 * k));
      frame.vertex.push_back(vertex_beat(sx + 1024, sy, 0, 30 + 40 * k));
    end
    return frame;
  endfunction

  task automatic run_latency();
    frame_setup frames [ENGINES][4];
    frame_setup crossing [ENGINES][2];
    frame_setup all_frames [$];
    logic [12:0] crossing_blocks [$];
    bit needed [8192] = '{default: 1'b0};
    int worst = 0;

    for (int e = 0; e < ENGINES; e++) begin
      start_projector(e, 512, 2048, 0);
      for (int v = 0; v < 4; v++) begin
        mesh_plan plan = new(20.4 + 8.0 * v + 32.0 * e, 0.0, 9.7 + e, 0.0, v + 0.5, 0.0, 16.0);
        frames[e][v] = plan.build(1, 1, 512, 2048);
        all_frames.push_back(frames[e][v]);
      end
      for (int k = 0; k < 2; k++) begin
        crossing[e][k] = crossing_frame(e, k);
        all_frames.push_back(crossing[e][k]);
        mark_blocks(crossing[e][k], needed);
      end
    end
    prepare_store(all_frames);
    wait_fill_drained();

    // The last vertex goes alone, so that the channel and the engine are idle when it comes
    for (int e = 0; e < ENGINES; e++)
      for (int v = 0; v < 4; v++) begin
        longint request;
        int latency;
        send_frame_beat(e, frames[e][v]);
        send_vertices(e, frames[e][v], 0, 3);
        send_vertices(e, frames[e][v], 3, 1, 30);
        wait_engine(e);
        request = mesh_last_accept[e] + MESH_CHANNEL_CYCLES + FRONT + 1;
        latency = int'(frame_first_pixel[e] - 1 - BACK - request);
        $display("engine %0d groups %0d and %0d: window latency %0d cycles", e, v, (v + 1) % 4,
                 latency);
        if (latency != WINDOW_LATENCY)
          fail($sformatf("engine %0d, groups %0d and %0d: window latency %0d cycles, expected %0d",
                         e, v, (v + 1) % 4, latency, WINDOW_LATENCY));
        if (latency > worst)
          worst = latency;
        idle(30);
      end
    $display("FIGURE window_latency_cycles %0d", worst);

    // View crossings, one engine at a time, first into idle groups, then with fill beats
    // queued in every group
    for (int address = 0; address < 8192; address++)
      if (needed[address])
        crossing_blocks.push_back(address);
    interleave_groups(crossing_blocks);
    for (int k = 0; k < 2; k++) begin
      if (k == 1) begin
        background_blocks = crossing_blocks;
        background_next = 0;
        background_on = 1;
        idle(29);
      end
      for (int e = 0; e < ENGINES; e++) begin
        send_frame(e, crossing[e][k]);
        wait_engine(e);
        idle(30);
      end
    end
    stop_background_fill();
  endtask

  task automatic run_reset_off();
    frame_setup frames [$];
    mesh_items_t behind [2];

    idle(100);
    for (int e = 0; e < ENGINES; e++) begin
      mesh_plan plan = new(30.0 + 10.0 * e, 0.3, 4.0 + 2.0 * e, 0.3, 2.0 * e + 0.3, 0.01, 10.0);
      if (e % 2 == 0)
        send(e, state_beat(STATE_ON));
      else
        start_projector(e, 512, 2048, 1);
      if (e < 2)
        frames.push_back(plan.build(64, 2, 512, 2048));
    end

    // Tall frames hold back vertex rows until the ring has room
    for (int e = 2; e < ENGINES; e++) begin
      mesh_plan plan = new(50.0 + 10.0 * e, 0.3, 3.0 + e, 0.07, 2.0 * e - 0.7, 0.05, 70.0);
      frames.push_back(plan.build(4, 300, 512, 2048));
    end

    // The tallest frame, one pixel wide, has 65 vertex rows and runs y across the whole band
    for (int e = 0; e < 2; e++) begin
      mesh_plan plan = new(70.3 + 90.0 * e, 0.0, 1.2 + 0.3 * e, 0.5, 4.0 * e + 1.6, 0.0, 90.0);
      frames.push_back(plan.build(1, 4095, 512, 2048));
    end
    prepare_store(frames);
    wait_fill_drained();
    for (int e = 0; e < ENGINES; e++)
      send_frame(e, frames[e]);

    // Vertex beats beyond the last row of a frame are dropped at once, so the beats behind
    // them pass long before the frame ends
    for (int e = 2; e < ENGINES; e++) begin
      for (int k = 0; k < 2 * frames[e].columns() + 1; k++)
        send(e, frames[e].vertex[k]);
      for (int k = 0; k < 2 * MESH_CHANNEL_DEPTH; k++)
        send(e, {4'h9, 60'(k)});
      behind[e - 2] = last_items(e, 2 * MESH_CHANNEL_DEPTH);
    end
    for (int e = 0; e < 2; e++)
      send_frame(e, frames[4 + e]);
    wait_all();
    for (int e = 2; e < ENGINES; e++)
      for (int k = 0; k < behind[e - 2].size(); k++)
        if (behind[e - 2][k].taken > frame_end[e])
          fail($sformatf("engine %0d: beat %0d behind the extra vertices taken after the frame end",
                         e, k));
  endtask

  task automatic run_gates();
    frame_setup frames [$];

    for (int e = 0; e < ENGINES; e++)
      start_projector(e, 512, 64, e % 2);
    for (int view = 0; view < 8; view++)
      for (int column = 2; column < 10; column++)
        fill_block(block_address(view, 4 * column, 4),
                   content_block(content_seed, block_address(view, 4 * column, 4)));
    wait_fill_drained();
    wait_all();

    for (int k = 0; k < 8; k++) begin
      int e = k % ENGINES;
      int column = 2 + k;
      logic [12:0] address = block_address(k, 4 * column, 4);
      mesh_plan plan = new(4.0 * column + 1.0 + 0.1 * k, 0.0, 5.3, 0.0,
                           k < 7 ? k + 0.5 : 7.0, 0.0, 20.0 * k);
      frame_setup frame = plan.build(1, 1, 512, 64);

      idle(60);
      fill_block(address, content_block(content_seed + 1, address));
      wait_fill_drained();
      idle(40);
      send_frame(e, frame, 25);
      wait_engine(e);
      idle(40);
    end
  endtask

  task automatic run_band_edges();
    frame_setup frames [$];
    frame_setup widest;
    mesh_plan plan;
    int sweep_pixels [ENGINES] = '{321, 450, 515, 1409};
    int sweep_lines [ENGINES]  = '{6, 6, 6, 4};
    int sweep_width [ENGINES]  = '{64, 100, 4, 512};
    int sweep_height [ENGINES] = '{4, 5, 6, 4};

    // Low edges and the right edge of a narrow band
    plan = new(0.5, 0.52, 0.5, 7.8, 1.25, 0.002, 30.0);
    plan.sy_dx = 0.01;
    frames.push_back(plan.build(128, 4, 64, 24));

    // Widest band, ring wrap in y and the last view
    plan = new(500.0, 0.2, 31.3, 1.7, 7.5, 8.4 / 64.0, 200.0);
    frames.push_back(plan.build(64, 3, 512, 2048));

    // Smallest band
    plan = new(0.0, 0.3, 0.2, 3.0, 3.7, 0.0, 0.0);
    frames.push_back(plan.build(32, 2, 4, 4));

    // High edges and the crossing into the clamped view pair
    plan = new(93.0, 0.1, 44.0, 3.5, 6.9, 0.01, 255.0);
    frames.push_back(plan.build(96, 3, 100, 50));

    // Widest frame, one line
    plan = new(3.0, 0.12, 17.0, 0.0, 4.5, -0.0009, 120.0);
    widest = plan.build(4032, 1, 512, 2048);

    start_projector(0, 64, 24, 1);
    start_projector(1, 512, 2048, 1);
    start_projector(2, 4, 4, 0);
    start_projector(3, 100, 50, 1);
    prepare_store(frames);
    wait_fill_drained();
    for (int e = 0; e < ENGINES; e++)
      send_frame(e, frames[e]);

    wait_engine(1);
    frames.delete();
    frames.push_back(widest);
    prepare_store(frames);
    wait_fill_drained();
    send_frame(1, widest);

    // Lines that end one to three pixels into a cell, while x sweeps across the whole band
    // and each line of y meets another fold
    wait_all();
    frames.delete();
    for (int e = 0; e < ENGINES; e++) begin
      plan = new(0.3 + 0.1 * e, (sweep_width[e] + 1.5) / real'(sweep_pixels[e]),
                 0.6 + 0.05 * e, 1.0, 0.4 + 1.7 * e, 0.0005, 50.0 * e);
      frames.push_back(plan.build(sweep_pixels[e], sweep_lines[e], sweep_width[e],
                                  sweep_height[e]));
      start_projector(e, sweep_width[e], sweep_height[e], e % 2);
    end
    prepare_store(frames);
    wait_fill_drained();
    for (int e = 0; e < ENGINES; e++)
      send_frame(e, frames[e]);
  endtask

  function automatic frame_setup blank_on_frame(int e, int k);
    mesh_plan plan = new(10.0 + 3.0 * k + 40.0 * e, 0.25, 3.0 + e, 0.1,
                         e + 0.2 + 0.1 * k, 0.05, 8.0 * k);
    return plan.build(8, 70, 512, 2048);
  endfunction

  task automatic blank_on_engine(int e);
    frame_setup frame [10];
    matrix_t m = '{'{900, 100, 0}, '{-50, 1100, 0}, '{20, 30, 1000}};

    for (int k = 1; k <= 9; k++)
      frame[k] = blank_on_frame(e, k);

    // Blank in mid-frame: the frame still completes
    start_projector(e, 512, 2048, 1);
    send_frame_beat(e, frame[1]);
    send_vertices(e, frame[1], 0, 4);
    send(e, state_beat(STATE_BLANK));
    send_vertices(e, frame[1], 4, 2);
    wait_engine(e);

    // Frame and vertex beats while blanked are dropped
    send_frame(e, frame[2]);
    send_vertices(e, frame[2], 0, 3);
    idle(100);
    wait_engine(e);

    // Blank then on within one frame, with beats of unknown kind between vertices
    send(e, state_beat(STATE_ON));
    send_frame_beat(e, frame[3]);
    send_vertices(e, frame[3], 0, 2);
    send(e, {4'h6, 60'h0123456789ABCDE});
    send(e, {4'hF, frame[3].vertex[2][59:0]});
    send(e, state_beat(2'd3));
    send(e, matrix_beat(3, 700, -700, 2000));
    send(e, state_beat(STATE_BLANK));
    send_vertices(e, frame[3], 2, 2);
    send(e, state_beat(STATE_ON));
    send_vertices(e, frame[3], 4, 2);
    send_frame(e, frame[4]);
    wait_engine(e);

    // Off in mid-frame resets the matrix once the frame ends
    send_matrix(e, m);
    send_frame_beat(e, frame[5]);
    send_vertices(e, frame[5], 0, 2);
    send(e, state_beat(STATE_OFF));
    send_vertices(e, frame[5], 2, 4);
    wait_engine(e);
    idle(50);
    if (e % 2 == 0)
      send(e, state_beat(STATE_ON));
    else
      start_projector(e, 512, 2048, 1);
    send_frame(e, frame[6]);

    // A frame cut short by the next frame beat
    send_frame_beat(e, frame[7], 4);
    send_vertices(e, frame[7], 0, 4);
    send_frame(e, frame[8]);
    wait_engine(e);

    // Blank and a frame beat end the frame early, and that frame beat is dropped
    send_frame_beat(e, frame[9], 4);
    send_vertices(e, frame[9], 0, 4);
    send(e, state_beat(STATE_BLANK));
    send_frame(e, frame[9]);
    wait_engine(e);
  endtask

  task automatic run_blank_on();
    frame_setup frames [$];

    for (int e = 0; e < ENGINES; e++)
      for (int k = 1; k <= 9; k++)
        frames.push_back(blank_on_frame(e, k));
    prepare_store(frames);
    wait_fill_drained();

    fork
      blank_on_engine(0);
      begin idle(37); blank_on_engine(1); end
      begin idle(74); blank_on_engine(2); end
      begin idle(111); blank_on_engine(3); end
    join
  endtask

  task automatic run_panel();
    frame_setup frames [$];
    int lower [ENGINES] = '{1, 3, 0, 5};

    panel_active = 256;
    panel_blank = 400;
    for (int e = 0; e < ENGINES; e++) begin
      panel_offset[e] = 150 * e;
      ready_mode[e] = READY_PANEL;
      start_projector(e, 512, 2048, 1);
      frames.push_back(workload_plan(e, 64.0 * e + 40.0, lower[e]).build(256, 3, 512, 2048));
    end
    prepare_store(frames);
    wait_fill_drained();
    for (int e = 0; e < ENGINES; e++)
      send_frame(e, frames[e]);
  endtask

  task automatic run_reset_mid();
    frame_setup frames [$];
    frame_setup after [$];
    int lower [ENGINES] = '{0, 2, 4, 5};
    longint exit_edge;

    ready_percent = 70;
    for (int e = 0; e < ENGINES; e++) begin
      ready_mode[e] = READY_RANDOM;
      start_projector(e, 512, 2048, 1);
      frames.push_back(workload_plan(e, 100.0 + 50.0 * e, lower[e]).build(256, 4, 512, 2048));
      after.push_back(workload_plan(3 - e, 30.0 * e, lower[3 - e]).build(64, 2, 512, 2048));
    end
    prepare_store(frames);
    prepare_store(after);
    wait_fill_drained();
    use_background_fill();
    for (int e = 0; e < ENGINES; e++) begin
      send_frame(e, frames[e]);
      send_frame(e, frames[e]);
    end
    while (pixel_count[0] < 300)
      @(negedge clk);

    // Reset with every port busy, then an access at every port right after it
    rst_n = 1'b0;
    while (!parts_in_reset)
      @(negedge clk);
    for (int e = 0; e < ENGINES; e++) begin
      if (!mesh_presented[e])
        fail($sformatf("mesh%0d idle at reset", e));
      while (mesh_queue[e].size() > 1)
        void'(mesh_queue[e].pop_back());
      send(e, state_beat(STATE_ON));
      ready_mode[e] = READY_ALWAYS;
    end
    if (!fill_presented)
      fail("fill port idle at reset");
    idle(3);
    rst_n = 1'b1;
    reset_exit_edge = -1;
    while (reset_exit_edge < 0)
      @(negedge clk);
    exit_edge = reset_exit_edge;
    if (fill_last_accept != exit_edge)
      fail($sformatf("first fill beat after reset taken at cycle %0d, reset ended at %0d",
                     fill_last_accept, exit_edge));
    for (int e = 0; e < ENGINES; e++) begin
      if (mesh_last_accept[e] < exit_edge)
        fail($sformatf("mesh%0d: no beat taken in the first cycle after reset", e));
      else if (mesh_last_accept[e] != exit_edge && mesh_queue[e].size() > 0)
        fail($sformatf("mesh%0d: first beat after reset taken at cycle %0d, reset ended at %0d",
                       e, mesh_last_accept[e], exit_edge));
    end

    // Fresh frames after the reset
    for (int e = 0; e < ENGINES; e++) begin
      send(e, band_beat(512, 2048));
      send(e, dither_beat(1));
      send_frame(e, after[e]);
    end
    wait_all();
    stop_background_fill();

    // Reset for one edge with the ports idle. The projectors are off after it, so a frame
    // sent without an on beat draws nothing, and the next one is frame 1 again.
    idle(60);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    while (!parts_in_reset)
      @(negedge clk);
    while (reset_exit_edge < 0)
      @(negedge clk);
    for (int e = 0; e < ENGINES; e++)
      send_frame(e, after[e]);
    idle(200);
    for (int e = 0; e < ENGINES; e++) begin
      start_projector(e, 512, 2048, 1);
      send_frame(e, after[(e + 1) % ENGINES]);
    end
    wait_all();

    // One-cycle resets with every engine drawing, each at another point of the frames. Such a
    // reset gives the parts only two reset edges, so a pipeline stage that misses its reset
    // still holds a pixel afterwards.
    use_background_fill();
    for (int round = 0; round < 4; round++) begin
      longint drawn = pixel_count[round];
      for (int e = 0; e < ENGINES; e++) begin
        start_projector(e, 512, 2048, 1);
        send_frame(e, frames[(e + round) % ENGINES]);
      end
      while (pixel_count[round] < drawn + 40 + 70 * round)
        @(negedge clk);
      idle(round);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      while (!parts_in_reset)
        @(negedge clk);
      for (int e = 0; e < ENGINES; e++)
        while (mesh_queue[e].size() > (mesh_presented[e] ? 1 : 0))
          void'(mesh_queue[e].pop_back());
      while (reset_exit_edge < 0)
        @(negedge clk);
      idle(20);
    end
    for (int e = 0; e < ENGINES; e++) begin
      start_projector(e, 512, 2048, 0);
      send_frame(e, after[e]);
    end
    wait_all();
    stop_background_fill();
  endtask

  task automatic run_fill_burst();
    frame_setup frames [$];
    bit needed [8192] = '{default: 1'b0};
    logic [12:0] spare [$];
    int lower [ENGINES] = '{0, 3, 4, 3};
    longint burst_start;
    longint pixels_before [ENGINES];

    for (int e = 0; e < ENGINES; e++) begin
      mesh_plan plan = new(12.0 + 30.0 * e, 0.5, 5.0 + e, 0.3, lower[e] + 0.5, 0.0, 10.0 * e);
      start_projector(e, 512, 2048, 1);
      frames.push_back(plan.build(256, 4, 512, 2048));
    end
    prepare_store(frames);
    wait_fill_drained();
    foreach (frames[k])
      mark_blocks(frames[k], needed);
    for (int column = 100; column < 128; column++)
      for (int view = 0; view < 8; view += 4)
        spare.push_back(block_address(view, 4 * column, 20));

    for (int e = 0; e < ENGINES; e++)
      send_frame(e, frames[e]);
    idle(150);

    // 128 beats into group 0, half rewriting blocks in use and half into blocks no window reads
    burst_start = cycle;
    for (int e = 0; e < ENGINES; e++)
      pixels_before[e] = pixel_count[e];
    for (int k = 0; k < 128; k++) begin
      logic [12:0] address;
      if (k % 2 == 0) begin
        do
          address = $urandom_range(8191);
        while (!needed[address] || address[12:10] % 4 != 0);
        fill_block(address, shadow.block_data(address));
      end else begin
        address = spare[(k / 2) % spare.size()];
        fill_block(address, content_block(content_seed + k, address));
      end
    end
    while (fill_queue.size() > 0)
      @(negedge clk);
    $display("fill burst of 128 beats took %0d cycles", cycle - burst_start);
    for (int e = 0; e < ENGINES; e++)
      if (expected[e].size() > 0 && pixel_count[e] == pixels_before[e])
        fail($sformatf("engine %0d drew no pixel during the fill burst", e));
  endtask

  task automatic run_frame_change();
    frame_setup frames [$];
    frame_setup first [2];
    frame_setup second [2];
    frame_setup flat [2];
    matrix_t m = '{'{1100, -60, 0}, '{0, 980, 40}, '{-30, 0, 1050}};
    matrix_t extreme = '{'{2047, 2047, 2047}, '{-2048, 300, 0}, '{0, -1500, 2047}};
    logic [12:0] flat_blocks [$];
    mesh_items_t waiting [2];
    longint first_end [2];
    frame_setup tiny [4];

    // Next frame beat right behind the last vertex, with a new matrix
    for (int e = 0; e < 2; e++) begin
      mesh_plan plan_a = new(20.0 + 50.0 * e, 0.3, 7.0, 0.2, 2.0 * e + 0.4, 0.004, 15.0);
      mesh_plan plan_b = new(90.0 + 50.0 * e, -0.2, 12.0, 0.3, 2.0 * e + 1.3, -0.004, 90.0);
      first[e] = plan_a.build(64, 2, 512, 2048);
      second[e] = plan_b.build(192, 2, 512, 2048);
      frames.push_back(first[e]);
      frames.push_back(second[e]);
    end

    // Flat field on the views of engines 2 and 3
    for (int e = 2; e < 4; e++) begin
      mesh_plan plan = new(80.5 + 8.0 * e, 0.0, 9.5, 0.0, 2.0 * e + 0.5, 0.0, 0.0);
      flat[e - 2] = plan.build(32, 2, 512, 2048);
    end
    foreach (flat[k]) begin
      bit needed [8192] = '{default: 1'b0};
      mark_blocks(flat[k], needed);
      for (int address = 0; address < 8192; address++)
        if (needed[address]) begin
          flat_blocks.push_back(address);
          fill_block(address, flat_block(180, 11));
        end
    end
    prepare_store(frames);
    wait_fill_drained();

    for (int e = 0; e < 4; e++)
      start_projector(e, 512, 2048, e < 2);
    for (int e = 0; e < 2; e++) begin
      send_frame(e, first[e]);
      send_matrix(e, e == 0 ? m : extreme);
      send_frame(e, second[e]);
      waiting[e] = last_items(e, second[e].vertex.size() + 1);
    end
    for (int e = 2; e < 4; e++)
      send_frame(e, flat[e - 2]);
    fork
      while (frames_done[0] == 0) @(negedge clk);
      while (frames_done[1] == 0) @(negedge clk);
    join
    first_end[0] = frame_end[0];
    first_end[1] = frame_end[1];
    for (int e = 2; e < 4; e++)
      wait_engine(e);

    // New gray level in the same blocks, then the same mesh again
    foreach (flat_blocks[k])
      fill_block(flat_blocks[k], flat_block(90, 12));
    wait_fill_drained();
    for (int e = 2; e < 4; e++)
      send_frame(e, flat[e - 2]);
    wait_all();

    // One-pixel frames back to back until the frame number wraps
    frames.delete();
    for (int k = 0; k < 4; k++) begin
      mesh_plan plan = new(30.0 + 9.3 * k, 0.0, 20.0 + 1.1 * k, 0.0, 1.5 * k + 0.2, 0.0, 40.0 * k);
      tiny[k] = plan.build(1, 1, 512, 2048);
      frames.push_back(tiny[k]);
    end
    prepare_store(frames);
    wait_fill_drained();
    for (int e = 2; e < 4; e++) begin
      send(e, dither_beat(1));
      for (int n = 0; n < 260; n++)
        send_frame(e, tiny[(n + e) % 4]);
    end
    wait_all();

    // Only the mesh channel may hold beats of the waiting frame
    for (int e = 0; e < 2; e++) begin
      int early = 0;
      for (int k = 0; k < waiting[e].size(); k++)
        if (waiting[e][k].taken <= first_end[e])
          early++;
      if (early > MESH_CHANNEL_DEPTH)
        fail($sformatf("engine %0d: %0d beats of the next frame taken before the last pixel",
                       e, early));
    end
  endtask

  task automatic run_fill_visibility();
    frame_setup frames [$];
    frame_setup probe [2];
    frame_setup load [ENGINES];
    logic [12:0] target [2];
    logic [12:0] neutral [$];
    bit needed [8192] = '{default: 1'b0};

    // Engine 0 reads a block of group 0, the others load group 0 in the second pass
    for (int k = 0; k < 2; k++) begin
      mesh_plan plan = new(41.2 + 8.0 * k, 0.0, 13.6, 0.0, 0.5, 0.0, 0.0);
      probe[k] = plan.build(1, 1, 512, 2048);
      frames.push_back(probe[k]);
      target[k] = block_address(0, 40 + 8 * k, 12);
    end
    for (int e = 1; e < ENGINES; e++) begin
      mesh_plan plan = new(100.0 + 20.0 * e, 1.5, 3.0 + 4.0 * e, 0.5, 3.5, 0.0, 5.0);
      load[e] = plan.build(128, 2, 512, 2048);
      frames.push_back(load[e]);
      mark_blocks(load[e], needed);
    end
    for (int address = 0; address < 8192; address++)
      if (needed[address] && address[12:10] % 4 == 0)
        neutral.push_back(address);
    for (int e = 0; e < ENGINES; e++)
      start_projector(e, 512, 2048, 0);
    prepare_store(frames);
    wait_fill_drained();

    for (int k = 0; k < 2; k++) begin
      longint fill_edge;
      longint vertex_edge;
      int lead;
      logic [WINDOW_BITS-1:0] data;
      fill_item item;

      if (k == 1) begin
        for (int e = 1; e < ENGINES; e++)
          send_frame(e, load[e]);
        idle(60);
      end
      send_frame_beat(0, probe[k]);
      send_vertices(0, probe[k], 0, 3);
      while (mesh_queue[0].size() > 0)
        @(negedge clk);
      idle(30);

      // The first request, view 0 in group 0, comes exactly FILL_VISIBLE cycles after the
      // cycle that takes the fill beat. In the second pass two beats ahead of it fill the
      // write queue of group 0.
      lead = MESH_CHANNEL_CYCLES + FRONT + 1 - FILL_VISIBLE;
      fill_edge = cycle + 3 + 2 * k + (lead > 0 ? lead : 0);
      vertex_edge = fill_edge - lead;
      for (int j = 2 * k; j > 0; j--) begin
        data = shadow.block_data(neutral[j]);
        item = new(neutral[j], data);
        item.not_before = fill_edge - j;
        fill_queue.push_back(item);
      end
      data = content_block(content_seed + 7 + k, target[k]);
      item = new(target[k], data);
      item.not_before = fill_edge;
      fill_queue.push_back(item);
      send(0, probe[k].vertex[3]);
      mesh_queue[0][0].not_before = vertex_edge;

      wait_engine(0);
      if (item.taken != fill_edge || mesh_last_accept[0] != vertex_edge)
        fail($sformatf("fill taken at %0d and vertex at %0d, planned %0d and %0d",
                       item.taken, mesh_last_accept[0], fill_edge, vertex_edge));
    end

    // Two beats to one block in consecutive cycles, the later one stays
    fill_block(target[0], content_block(content_seed + 20, target[0]));
    fill_block(target[0], content_block(content_seed + 21, target[0]));
    wait_fill_drained();
    send_frame(0, probe[0]);
    wait_all();
  endtask

  task automatic run_lane_skew();
    frame_setup frames [$];
    frame_setup skewed;
    mesh_plan plan;
    frame_setup minified;
    frame_setup crossing;
    frame_setup loads [ENGINES];
    real knots [5] = '{10.0, 74.0, 82.0, 146.0, 150.0};
    logic [12:0] group0 [$];

    // Engine 0 reads views 0 and 1, the others hammer group 0 through views 3 and 4
    plan = new(0.0, 0.0, 6.2, 0.1, 0.5, 0.0, 50.0);
    skewed = plan.build(256, 2, 512, 2048);
    for (int r = 0; r < skewed.rows(); r++)
      for (int c = 0; c < skewed.columns(); c++)
        skewed.vertex[r * skewed.columns() + c] =
          vertex_beat(int'(32.0 * (knots[c] + 0.3 * r)), int'(32.0 * (6.2 + 6.4 * r)),
                      128 + 2 * c, 50);
    frames.push_back(skewed);
    for (int e = 1; e < ENGINES; e++) begin
      plan = new(20.0 * e, 1.5, 3.0 + 4.0 * e, 0.5, 3.5, 0.0, 5.0);
      loads[e] = plan.build(256, 2, 512, 2048);
      frames.push_back(loads[e]);
    end
    for (int e = 0; e < ENGINES; e++)
      start_projector(e, 512, 2048, 1);
    prepare_store(frames);
    wait_fill_drained();

    for (int address = 0; address < 8192; address++)
      if (block_ready[address] && address[12:10] % 4 == 0)
        group0.push_back(address);
    background_blocks = group0;
    background_next = 0;
    background_on = 1;
    for (int e = 1; e < ENGINES; e++)
      send_frame(e, frames[e]);
    idle(40);
    send_frame(0, skewed);
    wait_all();

    // Engine 0 minifies by 4.5 with no window reuse on either lane, so that the window buffer
    // of lane 1 fills while group 0 holds lane 0 back. Engine 1 crosses from views 0 and 1 to
    // views 1 and 2 in mid-line, so that lane 0 leaves the loaded group 0 for the idle group 2.
    plan = new(10.3, 4.5, 20.6, 0.7, 0.5, 0.0, 90.0);
    minified = plan.build(96, 2, 512, 2048);
    plan = new(200.0, 0.21, 12.3, 0.2, 0.75, 0.5 / 128.0, 60.0);
    crossing = plan.build(128, 3, 512, 2048);
    frames.delete();
    frames.push_back(minified);
    frames.push_back(crossing);
    background_on = 0;
    prepare_store(frames);
    wait_fill_drained();
    group0.delete();
    for (int address = 0; address < 8192; address++)
      if (block_ready[address] && address[12:10] % 4 == 0)
        group0.push_back(address);
    background_blocks = group0;
    background_next = 0;
    background_on = 1;
    for (int e = 2; e < ENGINES; e++)
      send_frame(e, loads[e]);
    idle(40);
    send_frame(0, minified);
    send_frame(1, crossing);
    wait_all();
    stop_background_fill();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int e = 0; e < ENGINES; e++) begin
      mesh_valid[e] = 1'b0;
      mesh_data[e] = '0;
      pix_ready[e] = 1'b1;
      ready_mode[e] = READY_ALWAYS;
      panel_offset[e] = 0;
      pix_held[e] = 0;
      mesh_presented[e] = 0;
      mesh_last_accept[e] = 0;
      noise_word[e] = '0;
      frames_done[e] = 0;
      frame_first_pixel[e] = -1;
      frame_end[e] = -1;
      pixel_count[e] = 0;
      first_pixel[e] = 0;
      last_pixel[e] = 0;
      reset_engine_model(e);
    end
    for (int address = 0; address < 8192; address++)
      block_ready[address] = 0;
    background_next = 0;
    panel_active = 1;
    panel_blank = 0;
    ready_percent = 100;
    cycle = 0;
    errors = 0;
    pixels_checked = 0;
    shadow = new;
    content_seed = 11;
    background_on = 0;
    fill_presented = 0;
    fill_last_accept = 0;
    reset_history = '1;
    parts_in_reset = 1;
    reset_acted = 0;
    reset_exit_edge = -1;
    last_progress = 0;
    cycle_limit = 200000;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.678;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("activity_stop=%d", activity_stop))
      activity_stop = 0;

    if (self_check() != 0) begin
      fail("reference model self-check");
      $finish;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    apply_reset(8);

    case (test_name)
      "workload":        run_workload();
      "latency":         run_latency();
      "reset_off":       run_reset_off();
      "gates":           run_gates();
      "band_edges":      run_band_edges();
      "blank_on":        run_blank_on();
      "panel":           run_panel();
      "reset_mid":       run_reset_mid();
      "fill_burst":      run_fill_burst();
      "frame_change":    run_frame_change();
      "fill_visibility": run_fill_visibility();
      "lane_skew":       run_lane_skew();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
