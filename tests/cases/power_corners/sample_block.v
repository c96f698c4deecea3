module sample_block (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire stored;
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(stored));
  sg13g2_inv_1 u_invert (.A(stored), .Y(q));
endmodule
