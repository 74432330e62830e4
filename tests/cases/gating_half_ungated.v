// BAD INPUT
// Four flops: two behind a clock gate (one through a buffer and an inverter), two on the free clock.
module gating_half_ungated (clk, enable, test_enable, rst_n, d, q);
  input clk;
  input enable;
  input test_enable;
  input rst_n;
  input [3:0] d;
  output [3:0] q;
  wire [3:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire inverted_clk;
  wire free_clk;

  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gated_clk));
  sg13g2_buf_2 u_buffer (.A(gated_clk), .X(buffered_clk));
  sg13g2_inv_1 u_inverter (.A(buffered_clk), .Y(inverted_clk));
  sg13g2_buf_1 u_free (.A(clk), .X(free_clk));
  sg13g2_dfrbpq_1 u_gated_0 (.CLK(gated_clk), .D(d[0]), .Q(q[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_gated_1 (.CLK(inverted_clk), .D(d[1]), .Q(q[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_free_0 (.CLK(free_clk), .D(d[2]), .Q(q[2]), .RESET_B(rst_n));
  sg13g2_sdfrbpq_1 u_free_1 (.CLK(clk), .D(d[3]), .SCD(q[2]), .SCE(test_enable), .Q(q[3]), .RESET_B(rst_n));
endmodule
