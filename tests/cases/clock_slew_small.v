// Small clock tree for the clock slew check: a root buffer, a clock gate with a buffer behind it,
// a clock mux and six flops.
module clock_slew_small (clk, test_clk, test_mode, enable, rst_n, d, q);
  input clk;
  input test_clk;
  input test_mode;
  input enable;
  input rst_n;
  input [5:0] d;
  output [5:0] q;
  wire [5:0] q;
  wire root_clk;
  wire gated_clk;
  wire leaf_clk;
  wire mux_clk;

  sg13g2_buf_4 u_root (.A(clk), .X(root_clk));
  sg13g2_slgcp_1 u_gate (.CLK(root_clk), .GATE(enable), .SCE(test_mode), .GCLK(gated_clk));
  sg13g2_buf_2 u_leaf (.A(gated_clk), .X(leaf_clk));
  sg13g2_mux2_1 u_mux (.A0(root_clk), .A1(test_clk), .S(test_mode), .X(mux_clk));
  sg13g2_dfrbpq_1 u_flop_0 (.CLK(root_clk), .D(d[0]), .Q(q[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_1 (.CLK(root_clk), .D(d[1]), .Q(q[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_2 (.CLK(leaf_clk), .D(d[2]), .Q(q[2]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_3 (.CLK(leaf_clk), .D(d[3]), .Q(q[3]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_4 (.CLK(mux_clk), .D(d[4]), .Q(q[4]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_flop_5 (.CLK(mux_clk), .D(d[5]), .Q(q[5]), .RESET_B(rst_n));
endmodule
