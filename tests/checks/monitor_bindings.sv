// Monitors bound by module name, so that they stand in the RTL, the netlists and the mutants
bind vamos_engine engine_burst_monitor u_burst_monitor (
  .clk        (core_clk),
  .rst_n      (rst_n),
  .busy       (status_busy),
  .soft_ready (soft_ready),
  .scan_en    (scan_en)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist memory_access_monitor #(
  .PORTS (1)
) u_access_monitor (
  .clk_a (A_CLK),
  .men_a (A_MEN),
  .wen_a (A_WEN),
  .ren_a (A_REN),
  .clk_b (1'b0),
  .men_b (1'b0),
  .wen_b (1'b0),
  .ren_b (1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist memory_access_monitor #(
  .PORTS (2)
) u_access_monitor (
  .clk_a (A_CLK),
  .men_a (A_MEN),
  .wen_a (A_WEN),
  .ren_a (A_REN),
  .clk_b (B_CLK),
  .men_b (B_MEN),
  .wen_b (B_WEN),
  .ren_b (B_REN)
);

bind sg13g2_slgcp_1 gated_edge_monitor u_edge_monitor (
  .clk         (CLK),
  .gate        (GATE),
  .test_enable (SCE),
  .gated_clk   (GCLK)
);
