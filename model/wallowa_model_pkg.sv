// -----------------------------------------------------------------------------
// wallowa_model_pkg.sv
// Bit-exact reference model of the warp arithmetic
// -----------------------------------------------------------------------------
package wallowa_model_pkg;

  import wallowa_pkg::*;

  typedef logic [PIXEL_BITS-1:0]      pixel_t;
  typedef logic [WORD_BITS-1:0]       word_t;
  typedef logic [WINDOW_BITS-1:0]     window_t;
  typedef logic [OUT_PIXEL_BITS-1:0]  out_pixel_t;
  typedef logic [63:0]                beat_t;

  typedef int     quad_t   [4];
  typedef longint color_t  [3];
  typedef int     matrix_t [3][3];

  localparam longint LINEAR_MAX   = (longint'(1) << LINEAR_BITS) - 1;
  localparam int     BANK_WORDS   = 2048;
  localparam int     BAND_COLUMNS = 512;

  localparam int DITHER_PATTERN [4][4] = '{
    '{ 0,  8,  2, 10},
    '{12,  4, 14,  6},
    '{ 3, 11,  1,  9},
    '{15,  7, 13,  5}
  };

  // ---------------------------------------------------------------------------
  // Mesh stream beats
  // ---------------------------------------------------------------------------

  function automatic beat_t vertex_beat(int sx, int sy, int angle, int weight);
    beat_t beat = '0;
    beat[15:0]  = sx[15:0];
    beat[31:16] = sy[15:0];
    beat[43:32] = angle[11:0];
    beat[51:44] = weight[7:0];
    beat[63:60] = KIND_VERTEX;
    return beat;
  endfunction

  function automatic beat_t frame_beat(int width, int height);
    beat_t beat = '0;
    beat[11:0]  = width[11:0];
    beat[23:12] = height[11:0];
    beat[63:60] = KIND_FRAME;
    return beat;
  endfunction

  function automatic beat_t band_beat(int width, int height);
    beat_t beat = '0;
    beat[9:0]   = width[9:0];
    beat[21:10] = height[11:0];
    beat[63:60] = KIND_BAND;
    return beat;
  endfunction

  function automatic beat_t matrix_beat(int row, int m0, int m1, int m2);
    beat_t beat = '0;
    beat[1:0]   = row[1:0];
    beat[13:2]  = m0[11:0];
    beat[25:14] = m1[11:0];
    beat[37:26] = m2[11:0];
    beat[63:60] = KIND_MATRIX;
    return beat;
  endfunction

  function automatic beat_t state_beat(logic [1:0] state);
    beat_t beat = '0;
    beat[1:0]   = state;
    beat[63:60] = KIND_STATE;
    return beat;
  endfunction

  function automatic beat_t dither_beat(bit enable);
    beat_t beat = '0;
    beat[0]     = enable;
    beat[63:60] = KIND_DITHER;
    return beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Source pixels and store words
  // ---------------------------------------------------------------------------

  function automatic pixel_t make_pixel(int red_sig, int red_exp, int green_sig, int green_exp,
                                        int blue_sig, int blue_exp);
    return {blue_exp[3:0], blue_sig[7:0], green_exp[3:0], green_sig[7:0],
            red_exp[3:0], red_sig[7:0]};
  endfunction

  function automatic longint linear_value(pixel_t pixel, int color);
    logic [11:0] field = pixel[12*color +: 12];
    return longint'(field[7:0]) << field[11:8];
  endfunction

  function automatic logic [2:0] color_parity(pixel_t pixel);
    logic [2:0] parity;
    for (int c = 0; c < 3; c++)
      parity[c] = ^pixel[12*c +: 12];
    return parity;
  endfunction

  function automatic word_t store_word(pixel_t pixel);
    return {color_parity(pixel), pixel};
  endfunction

  function automatic bit word_parity_ok(word_t word);
    return word[38:36] == color_parity(word[35:0]);
  endfunction

  function automatic pixel_t window_pixel(window_t window, int i, int j);
    return window[PIXEL_BITS*(4*j + i) +: PIXEL_BITS];
  endfunction

  // ---------------------------------------------------------------------------
  // Store addressing
  // ---------------------------------------------------------------------------

  function automatic logic [12:0] block_address(int view, int x, int y);
    return {view[2:0], 3'((y / 4) % 8), 7'(x / 4)};
  endfunction

  function automatic int store_group(int view);
    return view % GROUPS;
  endfunction

  function automatic int view_slot(int view);
    return view / GROUPS;
  endfunction

  function automatic int store_bank(int x, int y);
    return 4 * (y % 4) + (x % 4);
  endfunction

  function automatic int word_address(int slot, int block_row, int block_column);
    return slot * 1024 + (block_row % 8) * 128 + block_column;
  endfunction

  // Bank b of a fill beat takes block pixel (b mod 4, b div 4).
  function automatic word_t fill_bank_word(logic [WINDOW_BITS-1:0] data, int bank);
    return store_word(data[PIXEL_BITS*bank +: PIXEL_BITS]);
  endfunction

  function automatic int fill_word_address(logic [12:0] address);
    return word_address(address[12:10] / 4, address[9:7], address[6:0]);
  endfunction

  function automatic int window_word_address(int slot, int x0, int y0, int bank);
    int bx = bank % 4;
    int by = bank / 4;
    int column = x0 / 4 + (bx < x0 % 4 ? 1 : 0);
    int row = ((y0 / 4) % 8 + (by < y0 % 4 ? 1 : 0)) % 8;
    return word_address(slot, row, column);
  endfunction

  class view_store;

    word_t bank_word [GROUPS][BANKS][BANK_WORDS];

    function void fill(logic [12:0] address, logic [WINDOW_BITS-1:0] data);
      int group = address[12:10] % GROUPS;
      int location = fill_word_address(address);
      for (int b = 0; b < BANKS; b++)
        bank_word[group][b][location] = fill_bank_word(data, b);
    endfunction

    // Reads every bank once, then rotates the bank outputs into window order.
    function window_t read_window(int view, int x0, int y0, output bit parity_ok);
      word_t bank_out [BANKS];
      window_t window;
      int group = store_group(view);
      parity_ok = 1;
      for (int b = 0; b < BANKS; b++) begin
        bank_out[b] = bank_word[group][b][window_word_address(view_slot(view), x0, y0, b)];
        if (!word_parity_ok(bank_out[b]))
          parity_ok = 0;
      end
      for (int j = 0; j < 4; j++)
        for (int i = 0; i < 4; i++)
          window[PIXEL_BITS*(4*j + i) +: PIXEL_BITS] =
            bank_out[store_bank(x0 + i, y0 + j)][PIXEL_BITS-1:0];
      return window;
    endfunction

    function logic [WINDOW_BITS-1:0] block_data(logic [12:0] address);
      logic [WINDOW_BITS-1:0] data;
      int group = address[12:10] % GROUPS;
      int location = fill_word_address(address);
      for (int b = 0; b < BANKS; b++)
        data[PIXEL_BITS*b +: PIXEL_BITS] = bank_word[group][b][location][PIXEL_BITS-1:0];
      return data;
    endfunction

    function pixel_t source_pixel(int view, int x, int y);
      int location = word_address(view_slot(view), (y / 4) % 8, x / 4);
      return bank_word[store_group(view)][store_bank(x, y)][location][PIXEL_BITS-1:0];
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Mesh interpolation
  // ---------------------------------------------------------------------------

  function automatic int vertex_columns(int width);
    return (width + 63) / 64 + 1;
  endfunction

  function automatic int vertex_rows(int height);
    return (height + 63) / 64 + 1;
  endfunction

  function automatic int interpolate(int f00, int f10, int f01, int f11, int fx, int fy);
    longint sum = longint'(f00) * (64 - fx) * (64 - fy) + longint'(f10) * fx * (64 - fy)
                + longint'(f01) * (64 - fx) * fy + longint'(f11) * fx * fy + 2048;
    return int'(sum >> 12);
  endfunction

  typedef struct {
    int sx;
    int sy;
    int angle;
    int weight;
  } sample_t;

  function automatic sample_t interpolate_vertices(beat_t v00, beat_t v10, beat_t v01, beat_t v11,
                                                   int fx, int fy);
    sample_t sample;
    sample.sx     = interpolate(v00[15:0],  v10[15:0],  v01[15:0],  v11[15:0],  fx, fy);
    sample.sy     = interpolate(v00[31:16], v10[31:16], v01[31:16], v11[31:16], fx, fy);
    sample.angle  = interpolate(v00[43:32], v10[43:32], v01[43:32], v11[43:32], fx, fy);
    sample.weight = interpolate(v00[51:44], v10[51:44], v01[51:44], v11[51:44], fx, fy);
    return sample;
  endfunction

  // ---------------------------------------------------------------------------
  // Views, origins and phases
  // ---------------------------------------------------------------------------

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int lower_view(int angle);
    int clamped = angle < 'h700 ? angle : 'h700;
    int view = clamped >> 8;
    return view < 6 ? view : 6;
  endfunction

  function automatic int angle_fraction(int angle);
    int clamped = angle < 'h700 ? angle : 'h700;
    return clamped - 256 * lower_view(angle);
  endfunction

  function automatic int natural_origin(int position);
    return (position >> 5) - 1;
  endfunction

  function automatic int phase(int position);
    return position % 32;
  endfunction

  function automatic int window_origin(int position, int band_size);
    return clamp(natural_origin(position), 0, band_size - 4);
  endfunction

  // ---------------------------------------------------------------------------
  // Kernel and folding
  // ---------------------------------------------------------------------------

  function automatic quad_t kernel(int q);
    quad_t k;
    k[0] = (-q*q*q + 64*q*q - 1024*q + 128) >>> 8;
    k[2] = (-3*q*q*q + 128*q*q + 1024*q + 128) >>> 8;
    k[3] = (q*q*q - 32*q*q + 128) >>> 8;
    k[1] = 256 - k[0] - k[2] - k[3];
    return k;
  endfunction

  function automatic quad_t fold(quad_t k, int natural, int band_size, int origin);
    quad_t e = '{0, 0, 0, 0};
    for (int tap = 0; tap < 4; tap++) begin
      int index = clamp(natural + tap, 0, band_size - 1) - origin;
      e[index] = e[index] + k[tap];
    end
    return e;
  endfunction

  function automatic quad_t axis_coefficients(int position, int band_size);
    return fold(kernel(phase(position)), natural_origin(position), band_size,
                window_origin(position, band_size));
  endfunction

  // ---------------------------------------------------------------------------
  // Filter, blend, matrix
  // ---------------------------------------------------------------------------

  function automatic color_t filter(window_t window, quad_t ex, quad_t ey);
    color_t v;
    for (int c = 0; c < 3; c++) begin
      longint vs = 0;
      for (int j = 0; j < 4; j++) begin
        longint hs = 0;
        longint hr;
        for (int i = 0; i < 4; i++)
          hs += longint'(ex[i]) * linear_value(window_pixel(window, i, j), c);
        hr = (hs + 128) >>> 8;
        vs += longint'(ey[j]) * hr;
      end
      v[c] = (vs + 128) >>> 8;
      if (v[c] < 0)
        v[c] = 0;
      if (v[c] > LINEAR_MAX)
        v[c] = LINEAR_MAX;
    end
    return v;
  endfunction

  function automatic longint reciprocal(int weight);
    return ((longint'(1) << 24) + 128 + weight) / (256 + 2 * weight);
  endfunction

  function automatic color_t blend(color_t va, color_t vb, int fraction, int weight);
    color_t b;
    longint wa = 256 - fraction + weight;
    longint wb = fraction + weight;
    for (int c = 0; c < 3; c++) begin
      b[c] = ((wa * va[c] + wb * vb[c]) * reciprocal(weight) + (longint'(1) << 23)) >>> 24;
      if (b[c] > LINEAR_MAX)
        b[c] = LINEAR_MAX;
    end
    return b;
  endfunction

  function automatic matrix_t identity_matrix();
    return '{'{1024, 0, 0}, '{0, 1024, 0}, '{0, 0, 1024}};
  endfunction

  function automatic color_t apply_matrix(matrix_t m, color_t b);
    color_t result;
    for (int i = 0; i < 3; i++) begin
      longint sum = 512;
      for (int j = 0; j < 3; j++)
        sum += longint'(m[i][j]) * b[j];
      result[i] = sum >>> 10;
      if (result[i] < 0)
        result[i] = 0;
      if (result[i] > LINEAR_MAX)
        result[i] = LINEAR_MAX;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Dither
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] lfsr_step(logic [15:0] word);
    return {word[14:0], word[15] ^ word[13] ^ word[12] ^ word[10]};
  endfunction

  function automatic logic [15:0] lfsr_seed(int frame_number);
    return {frame_number[7:0], 8'h5A};
  endfunction

  function automatic logic [15:0] lfsr_at(int frame_number, int index);
    logic [15:0] word = lfsr_seed(frame_number);
    repeat (index)
      word = lfsr_step(word);
    return word;
  endfunction

  function automatic int dither_noise(int x, int y, int frame_number, logic [15:0] lfsr);
    int t = frame_number % 4;
    return 512 * DITHER_PATTERN[(y + t) % 4][(x + t) % 4] + int'(lfsr[8:0]);
  endfunction

  function automatic out_pixel_t dither(color_t c, int noise);
    out_pixel_t pixel;
    for (int i = 0; i < 3; i++) begin
      longint d = (c[i] + noise) >> 13;
      pixel[10*i +: 10] = d > 1023 ? 10'd1023 : 10'(d);
    end
    return pixel;
  endfunction

  // ---------------------------------------------------------------------------
  // Frames and output pixels
  // ---------------------------------------------------------------------------

  class frame_setup;
    int      width;
    int      height;
    int      band_width;
    int      band_height;
    matrix_t matrix;
    bit      dither_on;
    int      frame_number;
    beat_t   vertex [$];

    function new(int width, int height);
      this.width = width;
      this.height = height;
      band_width = BAND_COLUMNS;
      band_height = 2048;
      matrix = identity_matrix();
    endfunction

    function frame_setup copy();
      frame_setup twin = new(width, height);
      twin.band_width = band_width;
      twin.band_height = band_height;
      twin.matrix = matrix;
      twin.dither_on = dither_on;
      twin.frame_number = frame_number;
      twin.vertex = vertex;
      return twin;
    endfunction

    function int columns();
      return vertex_columns(width);
    endfunction

    function int rows();
      return vertex_rows(height);
    endfunction

    function beat_t vertex_at(int c, int r);
      return vertex[r * columns() + c];
    endfunction

    function sample_t sample(int x, int y);
      int cx = x / 64;
      int cy = y / 64;
      return interpolate_vertices(vertex_at(cx, cy), vertex_at(cx + 1, cy),
                                  vertex_at(cx, cy + 1), vertex_at(cx + 1, cy + 1),
                                  x % 64, y % 64);
    endfunction
  endclass

  typedef struct {
    int view;
    int fraction;
    int x0;
    int y0;
  } window_request_t;

  function automatic window_request_t pixel_request(frame_setup frame, int x, int y);
    window_request_t request;
    sample_t s = frame.sample(x, y);
    request.view = lower_view(s.angle);
    request.fraction = angle_fraction(s.angle);
    request.x0 = window_origin(s.sx, frame.band_width);
    request.y0 = window_origin(s.sy, frame.band_height);
    return request;
  endfunction

  function automatic color_t blended_pixel(frame_setup frame, view_store store, int x, int y,
                                           output bit parity_ok);
    sample_t s = frame.sample(x, y);
    window_request_t request = pixel_request(frame, x, y);
    quad_t ex = axis_coefficients(s.sx, frame.band_width);
    quad_t ey = axis_coefficients(s.sy, frame.band_height);
    bit ok_a, ok_b;
    window_t window_a = store.read_window(request.view, request.x0, request.y0, ok_a);
    window_t window_b = store.read_window(request.view + 1, request.x0, request.y0, ok_b);
    parity_ok = ok_a && ok_b;
    return blend(filter(window_a, ex, ey), filter(window_b, ex, ey), request.fraction, s.weight);
  endfunction

  function automatic out_pixel_t output_pixel_noise(frame_setup frame, view_store store,
                                                    int x, int y, logic [15:0] lfsr);
    bit parity_ok;
    color_t c = apply_matrix(frame.matrix, blended_pixel(frame, store, x, y, parity_ok));
    int noise = frame.dither_on ? dither_noise(x, y, frame.frame_number, lfsr) : 0;
    return dither(c, noise);
  endfunction

  function automatic out_pixel_t output_pixel(frame_setup frame, view_store store, int x, int y);
    return output_pixel_noise(frame, store, x, y,
                              lfsr_at(frame.frame_number, y * frame.width + x));
  endfunction

  // ---------------------------------------------------------------------------
  // Hand-worked checks
  // ---------------------------------------------------------------------------

  function automatic int check_value(string name, longint seen, longint expected);
    if (seen == expected)
      return 0;
    $display("MODEL %s: %0d, expected %0d", name, seen, expected);
    return 1;
  endfunction

  function automatic int self_check();
    int errors = 0;
    quad_t k;
    color_t c;
    out_pixel_t d;
    frame_setup frame;
    view_store store;

    // Kernel at phases 0, 8 and 16
    k = kernel(0);
    errors += check_value("K[0][0]", k[0], 0);
    errors += check_value("K[0][1]", k[1], 256);
    errors += check_value("K[0][2]", k[2], 0);
    errors += check_value("K[0][3]", k[3], 0);
    k = kernel(8);
    errors += check_value("K[8][0]", k[0], -18);
    errors += check_value("K[8][1]", k[1], 222);
    errors += check_value("K[8][2]", k[2], 58);
    errors += check_value("K[8][3]", k[3], -6);
    k = kernel(16);
    errors += check_value("K[16][0]", k[0], -16);
    errors += check_value("K[16][1]", k[1], 144);

    // Folding at the low and high band edges
    k = axis_coefficients(8, 64);
    errors += check_value("fold low 0", k[0], -18 + 222);
    errors += check_value("fold low 3", k[3], 0);
    k = axis_coefficients(63 * 32 + 8, 64);
    errors += check_value("fold high 2", k[2], -18);
    errors += check_value("fold high 3", k[3], 222 + 58 - 6);
    errors += check_value("origin low", window_origin(16, 64), 0);
    errors += check_value("origin high", window_origin(63 * 32, 64), 60);

    // View pair and fraction
    errors += check_value("view 7.5", lower_view('h780), 6);
    errors += check_value("fraction 7.5", angle_fraction('h780), 256);
    errors += check_value("view 15.9", lower_view('hFE6), 6);
    errors += check_value("fraction 2.25", angle_fraction('h240), 64);

    // Reciprocal table
    errors += check_value("Rc(0)", reciprocal(0), 65536);
    errors += check_value("Rc(255)", reciprocal(255), 21902);

    // Identity matrix and plain truncation
    c = apply_matrix(identity_matrix(), '{8191, 8192, LINEAR_MAX});
    errors += check_value("matrix red", c[0], 8191);
    errors += check_value("matrix blue", c[2], LINEAR_MAX);
    d = dither(c, 0);
    errors += check_value("dither red", d[9:0], 0);
    errors += check_value("dither green", d[19:10], 1);
    errors += check_value("dither blue", d[29:20], 1023);

    // Shift register from the seed of frame 1
    errors += check_value("lfsr 1", lfsr_at(1, 1), 'h02B4);
    errors += check_value("lfsr 3", lfsr_at(1, 3), 'h0AD1);

    // Flat image of 204 << 10 gives 25 everywhere with dither off
    store = new;
    for (int view = 0; view < 8; view++)
      for (int column = 0; column < 4; column++)
        store.fill(block_address(view, 4 * column, 0), {16{make_pixel(204, 10, 204, 10, 204, 10)}});
    frame = new(100, 40);
    frame.band_width = 16;
    frame.band_height = 4;
    for (int r = 0; r < frame.rows(); r++)
      for (int col = 0; col < frame.columns(); col++)
        frame.vertex.push_back(vertex_beat(col * 150 + r * 7, r * 41, col * 900 + r * 60,
                                           col * 120 + r * 9));
    for (int y = 0; y < 40; y += 13)
      for (int x = 0; x < 100; x += 11) begin
        d = output_pixel(frame, store, x, y);
        errors += check_value("flat", d, {10'd25, 10'd25, 10'd25});
      end

    return errors;
  endfunction

endpackage
