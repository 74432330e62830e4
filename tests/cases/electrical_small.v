// Small design for the electrical check: a flop drives an sg13g2_buf_1, whose net feeds four flops.
module electrical_small (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output [3:0] q;
  wire [3:0] q;
  wire source_q;
  wire heavy;

  sg13g2_dfrbpq_1 u_source (.CLK(clk), .D(d), .Q(source_q), .RESET_B(rst_n));
  sg13g2_buf_1 u_drive (.A(source_q), .X(heavy));
  sg13g2_dfrbpq_1 u_load_0 (.CLK(clk), .D(heavy), .Q(q[0]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_load_1 (.CLK(clk), .D(heavy), .Q(q[1]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_load_2 (.CLK(clk), .D(heavy), .Q(q[2]), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 u_load_3 (.CLK(clk), .D(heavy), .Q(q[3]), .RESET_B(rst_n));
endmodule
