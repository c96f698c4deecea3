// Engine stand-in whose input register is clocked through six buffers
module vamos_engine (core_clk, rst_n, d_in, q_out);
  input core_clk;
  input rst_n;
  input d_in;
  output q_out;
  wire [6:0] late_clk;
  assign late_clk[0] = core_clk;
  sg13g2_buf_1 clock_0 (.A(late_clk[0]), .X(late_clk[1]));
  sg13g2_buf_1 clock_1 (.A(late_clk[1]), .X(late_clk[2]));
  sg13g2_buf_1 clock_2 (.A(late_clk[2]), .X(late_clk[3]));
  sg13g2_buf_1 clock_3 (.A(late_clk[3]), .X(late_clk[4]));
  sg13g2_buf_1 clock_4 (.A(late_clk[4]), .X(late_clk[5]));
  sg13g2_buf_1 clock_5 (.A(late_clk[5]), .X(late_clk[6]));
  sg13g2_dfrbpq_1 capture (.CLK(late_clk[6]), .D(d_in), .RESET_B(rst_n), .Q(q_out));
endmodule
