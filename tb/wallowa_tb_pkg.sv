// -----------------------------------------------------------------------------
// wallowa_tb_pkg.sv
// Source content, meshes and transfers for the testbench
// -----------------------------------------------------------------------------
package wallowa_tb_pkg;

  import wallowa_pkg::*;
  import wallowa_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Source content
  // ---------------------------------------------------------------------------

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Exponents stay in 7 to 15 so that the outputs cover the whole 10-bit range.
  function automatic pixel_t content_pixel(int seed, int view, int x, int ring_row);
    int unsigned significands = mix(seed * 1000003 + view * 65537 + x * 131 + ring_row * 7919 + 1);
    int unsigned exponents = mix(significands ^ 32'h5bd1e995);
    return make_pixel(significands[7:0],   7 + exponents[3:0] % 9,
                      significands[15:8],  7 + exponents[7:4] % 9,
                      significands[23:16], 7 + exponents[11:8] % 9);
  endfunction

  function automatic logic [WINDOW_BITS-1:0] content_block(int seed, logic [12:0] address);
    logic [WINDOW_BITS-1:0] data;
    int view = address[12:10];
    int block_row = address[9:7];
    int block_column = address[6:0];
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 4; i++)
        data[PIXEL_BITS*(4*j + i) +: PIXEL_BITS] =
          content_pixel(seed, view, 4*block_column + i, 4*block_row + j);
    return data;
  endfunction

  function automatic logic [WINDOW_BITS-1:0] flat_block(int significand, int exponent);
    return {16{make_pixel(significand, exponent, significand, exponent, significand, exponent)}};
  endfunction

  // ---------------------------------------------------------------------------
  // Meshes
  // ---------------------------------------------------------------------------

  function automatic int clamp_field(real value, int high);
    int rounded = int'(value);
    return rounded < 0 ? 0 : (rounded > high ? high : rounded);
  endfunction

  // Source position, view angle and weight as linear functions of the output pixel
  class mesh_plan;
    real sx0;
    real sx_dx;
    real sx_dy;
    real sy0;
    real sy_dx;
    real sy_dy;
    real angle0;
    real angle_dx;
    real angle_dy;
    real weight0;
    real weight_dx;

    function new(real sx0, real sx_dx, real sy0, real sy_dy, real angle0, real angle_dx,
                 real weight0);
      this.sx0 = sx0;
      this.sx_dx = sx_dx;
      sx_dy = 0.0;
      this.sy0 = sy0;
      sy_dx = 0.0;
      this.sy_dy = sy_dy;
      this.angle0 = angle0;
      this.angle_dx = angle_dx;
      angle_dy = 0.0;
      this.weight0 = weight0;
      weight_dx = 0.0;
    endfunction

    function beat_t vertex(int x, int y);
      return vertex_beat(clamp_field(32.0 * (sx0 + sx_dx * x + sx_dy * y), 65535),
                         clamp_field(32.0 * (sy0 + sy_dx * x + sy_dy * y), 65535),
                         clamp_field(256.0 * (angle0 + angle_dx * x + angle_dy * y), 4095),
                         clamp_field(weight0 + weight_dx * x, 255));
    endfunction

    function frame_setup build(int width, int height, int band_width, int band_height);
      frame_setup frame = new(width, height);
      frame.band_width = band_width;
      frame.band_height = band_height;
      for (int r = 0; r < frame.rows(); r++)
        for (int c = 0; c < frame.columns(); c++)
          frame.vertex.push_back(vertex(64 * c, 64 * r));
      return frame;
    endfunction
  endclass

  // Blocks that every window of a frame touches, both views
  function automatic void mark_blocks(frame_setup frame, ref bit needed [8192]);
    for (int y = 0; y < frame.height; y++)
      for (int x = 0; x < frame.width; x++) begin
        window_request_t request = pixel_request(frame, x, y);
        for (int view = request.view; view <= request.view + 1; view++)
          for (int dy = 0; dy < 4; dy += 3)
            for (int dx = 0; dx < 4; dx += 3)
              needed[block_address(view, request.x0 + dx, (request.y0 + dy) % 32)] = 1;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Port transfers
  // ---------------------------------------------------------------------------

  class mesh_item;
    beat_t      beat;
    frame_setup frame;
    int         lines;
    int         gap;
    longint     not_before;
    longint     taken;

    function new(beat_t value, frame_setup owner, int drawn);
      beat = value;
      frame = owner;
      lines = drawn;
      gap = 0;
      not_before = 0;
      taken = -1;
    endfunction
  endclass

  class fill_item;
    logic [BLOCK_ADDR_BITS-1:0] address;
    logic [WINDOW_BITS-1:0]     data;
    int                         gap;
    longint                     not_before;
    longint                     taken;

    function new(logic [BLOCK_ADDR_BITS-1:0] block, logic [WINDOW_BITS-1:0] content);
      address = block;
      data = content;
      gap = 0;
      not_before = 0;
      taken = -1;
    endfunction
  endclass

endpackage
