module sample_top (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire first;
  wire between;
  sample_block u_block_0 (.clk(clk), .rst_n(rst_n), .d(d), .q(first));
  sg13g2_buf_1 u_buffer (.A(first), .X(between));
  sample_block u_block_1 (.clk(clk), .rst_n(rst_n), .d(between), .q(q));
endmodule
