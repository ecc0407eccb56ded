// -----------------------------------------------------------------------------
// kernel_table.sv
// Bicubic coefficients with edge folding
// -----------------------------------------------------------------------------
module kernel_table
  import wallowa_pkg::*;
(
  input  logic [4:0]  phase,
  input  logic [7:0]  fold,
  output logic [39:0] coeff
);

  localparam int LATENCY = 0;

  // ---------------------------------------------------------------------------
  // Coefficient table
  // ---------------------------------------------------------------------------

  // Each phase holds the four taps and the four partial sums that folding can
  // form, so that a fold is a selection and needs no adder.
  function automatic logic [79:0] kernel_row(input int q);
    int k0;
    int k1;
    int k2;
    int k3;
    int k01;
    int k012;
    int k23;
    int k123;
    k0   = (-q * q * q + 64 * q * q - 1024 * q + 128) >>> 8;
    k2   = (-3 * q * q * q + 128 * q * q + 1024 * q + 128) >>> 8;
    k3   = (q * q * q - 32 * q * q + 128) >>> 8;
    k1   = 256 - k0 - k2 - k3;
    k01  = k0 + k1;
    k012 = k0 + k1 + k2;
    k23  = k2 + k3;
    k123 = k1 + k2 + k3;
    return {k123[9:0], k23[9:0], k012[9:0], k01[9:0], k3[9:0], k2[9:0], k1[9:0], k0[9:0]};
  endfunction

  function automatic logic [32*80-1:0] kernel_rom();
    logic [32*80-1:0] rom;
    for (int q = 0; q < 32; q++) begin
      rom[80*q +: 80] = kernel_row(q);
    end
    return rom;
  endfunction

  localparam logic [32*80-1:0] KERNEL = kernel_rom();

  logic [9:0] k0;
  logic [9:0] k1;
  logic [9:0] k2;
  logic [9:0] k3;
  logic [9:0] k01;
  logic [9:0] k012;
  logic [9:0] k23;
  logic [9:0] k123;

  assign {k123, k23, k012, k01, k3, k2, k1, k0} = KERNEL[80*phase +: 80];

  // ---------------------------------------------------------------------------
  // Folding
  // ---------------------------------------------------------------------------

  // A clamped window is contiguous and monotonic, so the first and last tap
  // name the fold: (0,1,2,3) inside the band, (0,0,1,2) to (0,0,0,0) at the
  // low edge and (1,2,3,3) to (3,3,3,3) at the high edge.
  logic [1:0] first;
  logic [1:0] last;
  logic       interior;
  logic       low_one;
  logic       low_two;
  logic       low_three;
  logic       high_one;
  logic       high_two;
  logic       high_three;

  assign first      = fold[1:0];
  assign last       = fold[7:6];
  assign interior   = (first == 2'd0) && (last == 2'd3);
  assign low_one    = (first == 2'd0) && (last == 2'd2);
  assign low_two    = (first == 2'd0) && (last == 2'd1);
  assign low_three  = (first == 2'd0) && (last == 2'd0);
  assign high_one   = (first == 2'd1);
  assign high_two   = (first == 2'd2);
  assign high_three = (first == 2'd3);

  logic [9:0] folded [4];

  always_comb begin
    folded[0] = ({10{interior}}   & k0)
              | ({10{low_one}}    & k01)
              | ({10{low_two}}    & k012)
              | ({10{low_three}}  & 10'd256);
    folded[1] = ({10{interior}}   & k1)
              | ({10{low_one}}    & k2)
              | ({10{low_two}}    & k3)
              | ({10{high_one}}   & k0);
    folded[2] = ({10{interior}}   & k2)
              | ({10{low_one}}    & k3)
              | ({10{high_one}}   & k1)
              | ({10{high_two}}   & k0);
    folded[3] = ({10{interior}}   & k3)
              | ({10{high_one}}   & k23)
              | ({10{high_two}}   & k123)
              | ({10{high_three}} & 10'd256);
  end

  assign coeff = {folded[3], folded[2], folded[1], folded[0]};

endmodule
