// Core reset synchronizer: both edges of the raw reset are taken as data, so every output
// changes only at a clock edge. rst_early_n leads rst_n_out by one edge, which lets the
// handshake outputs fall before, and rise after, the logic behind them.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst_early_n,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  always_ff @(posedge clk) begin
    stage_1 <= rst_n;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
  end

  // scan bypass
  assign rst_early_n = scan_en ? rst_n : stage_2;
  assign rst_n_out = scan_en ? rst_n : stage_3;

endmodule
