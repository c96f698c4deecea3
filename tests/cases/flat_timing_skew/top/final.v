// Top stand-in whose register drives the engine's input directly
module vamos_canceller (core_clk, rst_n, d, q);
  input core_clk;
  input rst_n;
  input d;
  output q;
  wire launched;
  sg13g2_dfrbpq_1 launch (.CLK(core_clk), .D(d), .RESET_B(rst_n), .Q(launched));
  vamos_engine u_engine_0 (.core_clk(core_clk), .rst_n(rst_n), .d_in(launched), .q_out(q));
endmodule
