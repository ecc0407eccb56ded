// -----------------------------------------------------------------------------
// chains.v
// Two short scan chains of kit cells
// -----------------------------------------------------------------------------
module scan_pair (clk,
    rst_n,
    scan_en,
    load,
    scan_in,
    scan_out,
    total);
 input clk;
 input rst_n;
 input scan_en;
 input load;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output total;

 wire clk_root;
 wire clk_gated;
 wire enable_buffered;
 wire load_enable;
 wire in_0;
 wire link_0a;
 wire link_0b;
 wire link_0b_n;
 wire link_0c;
 wire link_1a;
 wire link_1b;
 wire link_1c;
 wire d_0a;
 wire d_0b;
 wire d_0c;
 wire d_1a;
 wire d_1b;
 wire d_1c;

 // clock and enable
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_SL u_gate (.CLK(clk_root),
    .ENA(load_enable),
    .GCLK(clk_gated),
    .SE(enable_buffered));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_buffered));
 AND2x2_ASAP7_75t_R load_and (.A(load),
    .B(rst_n),
    .Y(load_enable));

 // chain 0, ungated, an inverter after its second flop
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(in_0));
 SDFHx1_ASAP7_75t_R f0a (.CLK(clk_root),
    .D(d_0a),
    .QN(link_0a),
    .SE(enable_buffered),
    .SI(in_0));
 SDFHx1_ASAP7_75t_L f0b (.CLK(clk_root),
    .D(d_0b),
    .QN(link_0b),
    .SE(enable_buffered),
    .SI(link_0a));
 INVx1_ASAP7_75t_R chain_inv (.A(link_0b),
    .Y(link_0b_n));
 SDFHx1_ASAP7_75t_SL f0c (.CLK(clk_root),
    .D(d_0c),
    .QN(link_0c),
    .SE(enable_buffered),
    .SI(link_0b_n));
 BUFx2_ASAP7_75t_R output0 (.A(link_0c),
    .Y(scan_out[0]));

 // chain 1, behind the clock gate
 SDFHx1_ASAP7_75t_R f1a (.CLK(clk_gated),
    .D(d_1a),
    .QN(link_1a),
    .SE(enable_buffered),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R f1b (.CLK(clk_gated),
    .D(d_1b),
    .QN(link_1b),
    .SE(enable_buffered),
    .SI(link_1a));
 SDFHx1_ASAP7_75t_R f1c (.CLK(clk_gated),
    .D(d_1c),
    .QN(link_1c),
    .SE(enable_buffered),
    .SI(link_1b));
 BUFx2_ASAP7_75t_R output1 (.A(link_1c),
    .Y(scan_out[1]));

 // function
 AND2x2_ASAP7_75t_R reset_0a (.A(link_1c),
    .B(rst_n),
    .Y(d_0a));
 XOR2x2_ASAP7_75t_R sum_0b (.A(link_0a),
    .B(link_1a),
    .Y(d_0b));
 AND2x2_ASAP7_75t_R reset_0c (.A(link_0b),
    .B(rst_n),
    .Y(d_0c));
 NAND2x1_ASAP7_75t_R sum_1a (.A(link_0c),
    .B(load),
    .Y(d_1a));
 INVx1_ASAP7_75t_L hold_1b (.A(link_1a),
    .Y(d_1b));
 OR2x2_ASAP7_75t_R sum_1c (.A(link_1b),
    .B(link_0c),
    .Y(d_1c));
 XNOR2x2_ASAP7_75t_R total_xnor (.A(link_0c),
    .B(link_1c),
    .Y(total));
endmodule
