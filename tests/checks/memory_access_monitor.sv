// Enables of one memory macro, bound to both macro types. The engine's burst monitor judges
// them against the schedule; the one-port macro's read in a write cycle is judged here, in
// any state, since the wrapper never drives both.
module memory_access_monitor #(
  parameter int PORTS = 1
) (
  input logic clk_a,
  input logic men_a,
  input logic wen_a,
  input logic ren_a,
  input logic clk_b,
  input logic men_b,
  input logic wen_b,
  input logic ren_b
);

  import bench_monitor_pkg::*;

  string path;
  int    engine;
  int    memory;
  int    collisions = 0;

  initial begin
    path = $sformatf("%m");
    engine = engine_of(path);
    memory = memory_of(path);
    if (engine < 0) begin
      reorder_found++;
    end else if (memory < 0) begin
      $error("MEMORY %s: a macro that the schedule does not name", path);
    end else begin
      memory_found[engine][memory]++;
    end
  end

  always @(posedge clk_a) begin
    if (engine >= 0 && memory >= 0) begin
      port_a[engine][memory] = {men_a, wen_a, ren_a};
    end
    if (PORTS == 1 && men_a === 1'b1 && wen_a === 1'b1 && ren_a === 1'b1) begin
      collisions++;
      $error("MEMORY %s: read in a write cycle", path);
    end
    if (PORTS == 2 && men_a === 1'b1 && ren_a === 1'b1) begin
      $error("MEMORY %s: read on the write port", path);
    end
  end

  always @(posedge clk_b) begin
    if (PORTS == 2 && engine >= 0 && memory >= 0) begin
      port_b[engine][memory] = {men_b, wen_b, ren_b};
    end
    if (PORTS == 2 && men_b === 1'b1 && wen_b === 1'b1) begin
      $error("MEMORY %s: write on the read port", path);
    end
  end

endmodule
