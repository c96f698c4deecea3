`timescale 1ns/1ps

// Gated clock edges of the four engines on the bench's run
module gated_clock_edges;

  localparam int ENGINES = 4;
  localparam int LANES = vamos_pkg::LANES;
  localparam int GATES = 6 + 2 * LANES;

  // engine 0
  wire [LANES-1:0] product_clock_0;
  wire [LANES-1:0] accumulator_clock_0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_0
    assign product_clock_0[lane] = vamos_canceller_tb.dut.u_engine_0.u_mac_array.g_lane[lane].product_clock;
    assign accumulator_clock_0[lane] = vamos_canceller_tb.dut.u_engine_0.u_mac_array.g_lane[lane].accumulator_clock;
  end

  gated_edge_engine #(
    .ENGINE (0),
    .LANES  (LANES)
  ) u_engine_0 (
    .clk               (vamos_canceller_tb.dut.u_engine_0.core_clk),
    .rst_n             (vamos_canceller_tb.dut.u_engine_0.rst_n),
    .scan_en           (vamos_canceller_tb.dut.u_engine_0.scan_en),
    .bench_cycle       (vamos_canceller_tb.cycle),
    .state             (vamos_canceller_tb.dut.u_engine_0.u_engine_control.state),
    .status_busy       (vamos_canceller_tb.dut.u_engine_0.status_busy),
    .estimator_clock   (vamos_canceller_tb.dut.u_engine_0.u_estimator.unit_clock),
    .solver_clock      (vamos_canceller_tb.dut.u_engine_0.u_solver.unit_clock),
    .equalizer_clock   (vamos_canceller_tb.dut.u_engine_0.u_equalizer.gated_clock),
    .canceller_clock   (vamos_canceller_tb.dut.u_engine_0.u_canceller.unit_clock),
    .tap_read_clock    (vamos_canceller_tb.dut.u_engine_0.u_canceller.tap_read_clock),
    .chain_clock       (vamos_canceller_tb.dut.u_engine_0.u_mac_array.chain_clock),
    .product_clock     (product_clock_0),
    .accumulator_clock (accumulator_clock_0),
    .operand_valid     (vamos_canceller_tb.dut.u_engine_0.u_mac_array.operand_valid),
    .product_valid     (vamos_canceller_tb.dut.u_engine_0.u_mac_array.product_valid),
    .capture           (vamos_canceller_tb.dut.u_engine_0.u_mac_array.capture),
    .shift             (vamos_canceller_tb.dut.u_engine_0.u_mac_array.shift),
    .tap_load          (vamos_canceller_tb.dut.u_engine_0.u_canceller.tap_load),
    .tap_reading       (vamos_canceller_tb.dut.u_engine_0.u_canceller.tap_reading),
    .coefficient_read  (vamos_canceller_tb.dut.u_engine_0.u_canceller.coefficient_read),
    .tap_arrival       (vamos_canceller_tb.dut.u_engine_0.u_canceller.tap_arrival)
  );

  // engine 1
  wire [LANES-1:0] product_clock_1;
  wire [LANES-1:0] accumulator_clock_1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_1
    assign product_clock_1[lane] = vamos_canceller_tb.dut.u_engine_1.u_mac_array.g_lane[lane].product_clock;
    assign accumulator_clock_1[lane] = vamos_canceller_tb.dut.u_engine_1.u_mac_array.g_lane[lane].accumulator_clock;
  end

  gated_edge_engine #(
    .ENGINE (1),
    .LANES  (LANES)
  ) u_engine_1 (
    .clk               (vamos_canceller_tb.dut.u_engine_1.core_clk),
    .rst_n             (vamos_canceller_tb.dut.u_engine_1.rst_n),
    .scan_en           (vamos_canceller_tb.dut.u_engine_1.scan_en),
    .bench_cycle       (vamos_canceller_tb.cycle),
    .state             (vamos_canceller_tb.dut.u_engine_1.u_engine_control.state),
    .status_busy       (vamos_canceller_tb.dut.u_engine_1.status_busy),
    .estimator_clock   (vamos_canceller_tb.dut.u_engine_1.u_estimator.unit_clock),
    .solver_clock      (vamos_canceller_tb.dut.u_engine_1.u_solver.unit_clock),
    .equalizer_clock   (vamos_canceller_tb.dut.u_engine_1.u_equalizer.gated_clock),
    .canceller_clock   (vamos_canceller_tb.dut.u_engine_1.u_canceller.unit_clock),
    .tap_read_clock    (vamos_canceller_tb.dut.u_engine_1.u_canceller.tap_read_clock),
    .chain_clock       (vamos_canceller_tb.dut.u_engine_1.u_mac_array.chain_clock),
    .product_clock     (product_clock_1),
    .accumulator_clock (accumulator_clock_1),
    .operand_valid     (vamos_canceller_tb.dut.u_engine_1.u_mac_array.operand_valid),
    .product_valid     (vamos_canceller_tb.dut.u_engine_1.u_mac_array.product_valid),
    .capture           (vamos_canceller_tb.dut.u_engine_1.u_mac_array.capture),
    .shift             (vamos_canceller_tb.dut.u_engine_1.u_mac_array.shift),
    .tap_load          (vamos_canceller_tb.dut.u_engine_1.u_canceller.tap_load),
    .tap_reading       (vamos_canceller_tb.dut.u_engine_1.u_canceller.tap_reading),
    .coefficient_read  (vamos_canceller_tb.dut.u_engine_1.u_canceller.coefficient_read),
    .tap_arrival       (vamos_canceller_tb.dut.u_engine_1.u_canceller.tap_arrival)
  );

  // engine 2
  wire [LANES-1:0] product_clock_2;
  wire [LANES-1:0] accumulator_clock_2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_2
    assign product_clock_2[lane] = vamos_canceller_tb.dut.u_engine_2.u_mac_array.g_lane[lane].product_clock;
    assign accumulator_clock_2[lane] = vamos_canceller_tb.dut.u_engine_2.u_mac_array.g_lane[lane].accumulator_clock;
  end

  gated_edge_engine #(
    .ENGINE (2),
    .LANES  (LANES)
  ) u_engine_2 (
    .clk               (vamos_canceller_tb.dut.u_engine_2.core_clk),
    .rst_n             (vamos_canceller_tb.dut.u_engine_2.rst_n),
    .scan_en           (vamos_canceller_tb.dut.u_engine_2.scan_en),
    .bench_cycle       (vamos_canceller_tb.cycle),
    .state             (vamos_canceller_tb.dut.u_engine_2.u_engine_control.state),
    .status_busy       (vamos_canceller_tb.dut.u_engine_2.status_busy),
    .estimator_clock   (vamos_canceller_tb.dut.u_engine_2.u_estimator.unit_clock),
    .solver_clock      (vamos_canceller_tb.dut.u_engine_2.u_solver.unit_clock),
    .equalizer_clock   (vamos_canceller_tb.dut.u_engine_2.u_equalizer.gated_clock),
    .canceller_clock   (vamos_canceller_tb.dut.u_engine_2.u_canceller.unit_clock),
    .tap_read_clock    (vamos_canceller_tb.dut.u_engine_2.u_canceller.tap_read_clock),
    .chain_clock       (vamos_canceller_tb.dut.u_engine_2.u_mac_array.chain_clock),
    .product_clock     (product_clock_2),
    .accumulator_clock (accumulator_clock_2),
    .operand_valid     (vamos_canceller_tb.dut.u_engine_2.u_mac_array.operand_valid),
    .product_valid     (vamos_canceller_tb.dut.u_engine_2.u_mac_array.product_valid),
    .capture           (vamos_canceller_tb.dut.u_engine_2.u_mac_array.capture),
    .shift             (vamos_canceller_tb.dut.u_engine_2.u_mac_array.shift),
    .tap_load          (vamos_canceller_tb.dut.u_engine_2.u_canceller.tap_load),
    .tap_reading       (vamos_canceller_tb.dut.u_engine_2.u_canceller.tap_reading),
    .coefficient_read  (vamos_canceller_tb.dut.u_engine_2.u_canceller.coefficient_read),
    .tap_arrival       (vamos_canceller_tb.dut.u_engine_2.u_canceller.tap_arrival)
  );

  // engine 3
  wire [LANES-1:0] product_clock_3;
  wire [LANES-1:0] accumulator_clock_3;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_3
    assign product_clock_3[lane] = vamos_canceller_tb.dut.u_engine_3.u_mac_array.g_lane[lane].product_clock;
    assign accumulator_clock_3[lane] = vamos_canceller_tb.dut.u_engine_3.u_mac_array.g_lane[lane].accumulator_clock;
  end

  gated_edge_engine #(
    .ENGINE (3),
    .LANES  (LANES)
  ) u_engine_3 (
    .clk               (vamos_canceller_tb.dut.u_engine_3.core_clk),
    .rst_n             (vamos_canceller_tb.dut.u_engine_3.rst_n),
    .scan_en           (vamos_canceller_tb.dut.u_engine_3.scan_en),
    .bench_cycle       (vamos_canceller_tb.cycle),
    .state             (vamos_canceller_tb.dut.u_engine_3.u_engine_control.state),
    .status_busy       (vamos_canceller_tb.dut.u_engine_3.status_busy),
    .estimator_clock   (vamos_canceller_tb.dut.u_engine_3.u_estimator.unit_clock),
    .solver_clock      (vamos_canceller_tb.dut.u_engine_3.u_solver.unit_clock),
    .equalizer_clock   (vamos_canceller_tb.dut.u_engine_3.u_equalizer.gated_clock),
    .canceller_clock   (vamos_canceller_tb.dut.u_engine_3.u_canceller.unit_clock),
    .tap_read_clock    (vamos_canceller_tb.dut.u_engine_3.u_canceller.tap_read_clock),
    .chain_clock       (vamos_canceller_tb.dut.u_engine_3.u_mac_array.chain_clock),
    .product_clock     (product_clock_3),
    .accumulator_clock (accumulator_clock_3),
    .operand_valid     (vamos_canceller_tb.dut.u_engine_3.u_mac_array.operand_valid),
    .product_valid     (vamos_canceller_tb.dut.u_engine_3.u_mac_array.product_valid),
    .capture           (vamos_canceller_tb.dut.u_engine_3.u_mac_array.capture),
    .shift             (vamos_canceller_tb.dut.u_engine_3.u_mac_array.shift),
    .tap_load          (vamos_canceller_tb.dut.u_engine_3.u_canceller.tap_load),
    .tap_reading       (vamos_canceller_tb.dut.u_engine_3.u_canceller.tap_reading),
    .coefficient_read  (vamos_canceller_tb.dut.u_engine_3.u_canceller.coefficient_read),
    .tap_arrival       (vamos_canceller_tb.dut.u_engine_3.u_canceller.tap_arrival)
  );

  // expected counts
  // With +gated_edges_expected=FILE every complete burst must give the file's counts. The file
  // has one gate a line, its name and its edges a burst, and # starts a comment. Every gate
  // must be given once, and no other name is taken.
  function automatic int read_expected(input string path, output int counts [GATES]);
    int    file;
    int    line_number = 0;
    int    problems = 0;
    int    count;
    int    found;
    string text;
    string name;
    logic  matched;
    logic  given [GATES];

    for (int gate = 0; gate < GATES; gate++) begin
      counts[gate] = -1;
      given[gate] = 1'b0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("EDGES FAIL no file %s", path);
      return 1;
    end
    while ($fgets(text, file) > 0) begin
      line_number++;
      found = $sscanf(text, "%s %d", name, count);
      if (found <= 0 || name.substr(0, 0) == "#") begin
        continue;
      end
      if (found != 2 || count < 0) begin
        $display("EDGES FAIL %s line %0d: not a gate name and a count", path, line_number);
        problems++;
        continue;
      end
      matched = 1'b0;
      for (int gate = 0; gate < GATES; gate++) begin
        if (name == u_engine_0.gate_name(gate)) begin
          if (given[gate]) begin
            $display("EDGES FAIL %s line %0d: %s given twice", path, line_number, name);
            problems++;
          end
          counts[gate] = count;
          given[gate] = 1'b1;
          matched = 1'b1;
        end
      end
      if (!matched) begin
        $display("EDGES FAIL %s line %0d: unknown gate %s", path, line_number, name);
        problems++;
      end
    end
    $fclose(file);
    for (int gate = 0; gate < GATES; gate++) begin
      if (!given[gate]) begin
        $display("EDGES FAIL %s: no count for %s", path, u_engine_0.gate_name(gate));
        problems++;
      end
    end
    return problems;
  endfunction

  // verdict
  // A run with any fault or without a complete burst gives no pass, and a run that compares
  // counts needs a complete burst on every engine. An engine's figures count only where it
  // has a complete burst.
  final begin
    int    faults;
    int    bursts;
    int    lowest;
    int    highest;
    logic  compare;
    string path;
    int    expected [GATES];
    int    complete [ENGINES];
    int    engine_lowest [ENGINES][GATES];
    int    engine_highest [ENGINES][GATES];

    faults = 0;
    bursts = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      expected[gate] = -1;
    end
    compare = $value$plusargs("gated_edges_expected=%s", path);
    if (compare) begin
      faults += read_expected(path, expected);
    end
    faults += u_engine_0.report(compare, expected, complete[0], engine_lowest[0], engine_highest[0]);
    faults += u_engine_1.report(compare, expected, complete[1], engine_lowest[1], engine_highest[1]);
    faults += u_engine_2.report(compare, expected, complete[2], engine_lowest[2], engine_highest[2]);
    faults += u_engine_3.report(compare, expected, complete[3], engine_lowest[3], engine_highest[3]);

    for (int engine = 0; engine < ENGINES; engine++) begin
      bursts += complete[engine];
    end
    for (int gate = 0; gate < GATES; gate++) begin
      lowest = -1;
      highest = -1;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (complete[engine] > 0) begin
          if (lowest < 0 || engine_lowest[engine][gate] < lowest) begin
            lowest = engine_lowest[engine][gate];
          end
          if (engine_highest[engine][gate] > highest) begin
            highest = engine_highest[engine][gate];
          end
        end
      end
      if (lowest == highest) begin
        $display("FIGURE gated_edges_%s %0d", u_engine_0.gate_name(gate), lowest);
      end else begin
        $display("FIGURE gated_edges_%s %0d to %0d", u_engine_0.gate_name(gate), lowest, highest);
      end
    end
    $display("FIGURE gated_edges_bursts %0d", bursts);
    if (bursts == 0) begin
      $display("EDGES FAIL: no complete burst in the run");
      faults++;
    end

    if (faults == 0) begin
      $display("PASS gated_clock_edges: %0d complete bursts", bursts);
    end else begin
      $display("EDGES FAIL: %0d faults", faults);
    end
  end

endmodule
