// Edges of one clock gate cell, bound to the kit's gate cell. The engine's burst monitor
// judges them against the burst and its edge table.
module gated_edge_monitor (
  input logic clk,
  input logic gate,
  input logic test_enable,
  input logic gated_clk
);

  import bench_monitor_pkg::*;

  string path;
  int    engine;
  int    index;

  initial begin
    path = $sformatf("%m");
    engine = engine_of(path);
    index = gate_of(path);
    if (engine >= 0 && index >= 0) begin
      gate_found[engine][index]++;
    end
  end

  // A gated edge counts only while the clock is high, once a cycle.
  always @(gated_clk) begin
    if (engine >= 0 && index >= 0) begin
      if (gated_clk === 1'b1) begin
        if (clk === 1'b1) begin
          gate_edges[engine][index]++;
        end else begin
          gate_glitches[engine][index]++;
        end
      end else if (gated_clk !== 1'b0) begin
        gate_unknown[engine][index]++;
      end
    end
  end

endmodule
