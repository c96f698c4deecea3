`timescale 1ns/1ps

// solver at its own ports, with the MAC array and the coefficient store as the engine has
// them, against the bit-accurate model's weights and schedule (tests/cases/solver). Each case
// loads R, p and a tap pattern into the store, starts one solve and checks the store ports in
// every cycle against the model's schedule, the weight stream, the cycles from start to done,
// the weights in words 210 to 229, and that words 230 to 249 are untouched. While idle the
// solver must drive zeros on the store and the lanes.
module solver_tb;

  localparam real PERIOD_NS = 7.142;
  localparam int  LANES = 7;
  localparam int  SIZE = 20;
  localparam int  INPUT_WORDS = 230;
  localparam int  CASE_WORDS = INPUT_WORDS + 2 + SIZE + 1;
  localparam int  TAP_BASE = 230;
  localparam int  TAP_WORDS = 20;
  localparam int  WEIGHT_BASE = 210;
  localparam int  TIMEOUT = 4000;
  localparam int  ENABLE_TAIL = 4;

  localparam string CASES [8] = '{"burst_5db", "burst_12db", "burst_20db", "burst_40db",
                                  "any_input_0", "any_input_1", "any_input_2", "zero_cross"};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        done;
  logic [4:0]  shift_a = '0;
  logic [4:0]  shift_b = '0;
  logic        solver_read;
  logic [7:0]  solver_read_address;
  logic        solver_write;
  logic [7:0]  solver_write_address;
  logic [31:0] solver_write_data;
  logic [LANES-1:0][11:0] operand_a;
  logic [LANES-1:0][11:0] operand_b;
  logic [LANES-1:0]       operand_valid;
  logic [LANES-1:0]       accumulate_clear;
  logic [LANES-1:0][23:0] product;
  logic [LANES-1:0][31:0] accumulator;
  logic        weight_valid;
  logic [4:0]  weight_index;
  logic [11:0] weight;

  logic        load_write = 1'b0;
  logic [7:0]  load_address = '0;
  logic [31:0] load_data = '0;
  logic        check_read = 1'b0;
  logic [7:0]  check_address = '0;
  logic        store_write;
  logic [7:0]  store_write_address;
  logic [31:0] store_write_data;
  logic        store_read;
  logic [7:0]  store_read_address;
  logic [31:0] store_read_data;

  logic [31:0] vectors [CASE_WORDS];
  logic [17:0] port_trace [TIMEOUT];
  logic        dut_busy = 1'b0;
  logic        clock_enable;
  logic        solve_open = 1'b0;
  int          enable_tail = 0;
  string       case_folder = "tests/cases/solver";
  int          errors = 0;
  int          cases_run = 0;

  always #(PERIOD_NS / 2.0) clk = !clk;

  // clock enable as engine_control drives it
  // It is open while rst_n is low and from the cycle of start through four cycles after done.
  always @(posedge clk) begin
    if (start) begin
      solve_open <= 1'b1;
    end else if (done) begin
      solve_open <= 1'b0;
    end
    if (!rst_n || done) begin
      enable_tail <= ENABLE_TAIL;
    end else if (enable_tail != 0) begin
      enable_tail <= enable_tail - 1;
    end
  end

  assign clock_enable = !rst_n || start || solve_open || enable_tail != 0;

  solver #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .clock_enable        (clock_enable),
    .start               (start),
    .done                (done),
    .shift_a             (shift_a),
    .shift_b             (shift_b),
    .store_read          (solver_read),
    .store_read_address  (solver_read_address),
    .store_read_data     (store_read_data),
    .store_write         (solver_write),
    .store_write_address (solver_write_address),
    .store_write_data    (solver_write_data),
    .operand_a           (operand_a),
    .operand_b           (operand_b),
    .operand_valid       (operand_valid),
    .accumulate_clear    (accumulate_clear),
    .product             (product),
    .accumulator         (accumulator),
    .weight_valid        (weight_valid),
    .weight_index        (weight_index),
    .weight              (weight)
  );

  mac_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .operand_valid    (operand_valid),
    .accumulate_clear (accumulate_clear),
    .product          (product),
    .accumulator      (accumulator),
    .capture          (1'b0),
    .shift            (1'b0),
    .chain_out        ()
  );

  // store ports as the engine drives them
  assign store_write = load_write || solver_write || weight_valid;
  assign store_write_address = weight_valid ? 8'(WEIGHT_BASE) + 8'(weight_index) : load_address | solver_write_address;
  assign store_write_data = weight_valid ? {{20{weight[11]}}, weight} : load_data | solver_write_data;
  assign store_read = check_read || solver_read;
  assign store_read_address = check_address | solver_read_address;

  dual_256x32 u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (store_write),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read_enable   (store_read),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  function automatic logic [31:0] tap_word(input int index);
    return 32'h5a00_0000 + 32'(index * 4099);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 8) begin
      $display("solver: at %0t %s", $time, message);
    end
  endtask

  // idle outputs
  always @(posedge clk) begin
    if (rst_n && !dut_busy && (solver_read || solver_write || solver_read_address != 0 ||
                               solver_write_address != 0 || solver_write_data != 0 ||
                               operand_a != 0 || operand_b != 0 || operand_valid != 0)) begin
      fail("the solver drives its store or lane outputs while idle");
    end
  end

  task automatic run_case(input string name);
    string path;
    int    cycles;
    int    expected_cycles;
    int    received;
    logic [11:0] expected [SIZE];
    logic [31:0] word;

    path = {case_folder, "/", name, ".hex"};
    for (int index = 0; index < CASE_WORDS; index++) begin
      vectors[index] = 'x;
    end
    $readmemh(path, vectors);
    if ($isunknown(vectors[CASE_WORDS-1])) begin
      fail({"cannot read ", path});
      return;
    end
    for (int index = 0; index < SIZE; index++) begin
      expected[index] = vectors[INPUT_WORDS + 2 + index][11:0];
    end
    expected_cycles = vectors[CASE_WORDS-1];

    // load R, p and the taps
    for (int index = 0; index < INPUT_WORDS + TAP_WORDS; index++) begin
      @(negedge clk);
      load_write = 1'b1;
      load_address = 8'(index);
      load_data = (index < INPUT_WORDS) ? vectors[index] : tap_word(index - INPUT_WORDS);
    end
    @(negedge clk);
    load_write = 1'b0;
    load_address = '0;
    load_data = '0;
    shift_a = vectors[INPUT_WORDS][4:0];
    shift_b = vectors[INPUT_WORDS + 1][4:0];
    start = 1'b1;
    dut_busy = 1'b1;
    @(negedge clk);
    start = 1'b0;
    shift_a = 5'h1f ^ shift_a;
    shift_b = 5'h1f ^ shift_b;

    // solve and weight stream
    // The store ports must follow the model's schedule in every cycle.
    cycles = 1;
    received = 0;
    while (!done && cycles < TIMEOUT) begin
      if ({solver_write, 1'b0, solver_read, solver_read_address, solver_write_address} !==
          {port_trace[cycles][17], 1'b0, port_trace[cycles][16:0]}) begin
        fail($sformatf("%s: cycle %0d: store ports read %0b %0d write %0b %0d, the schedule has read %0b %0d write %0b %0d",
                       name, cycles, solver_read, solver_read_address, solver_write, solver_write_address,
                       port_trace[cycles][16], port_trace[cycles][15:8], port_trace[cycles][17],
                       port_trace[cycles][7:0]));
      end
      if (weight_valid) begin
        if (weight_index != 5'(received)) begin
          fail($sformatf("%s: weight index %0d where %0d is due", name, weight_index, received));
        end else if (weight !== expected[received]) begin
          fail($sformatf("%s: weight %0d is %03x, the model gives %03x", name, received, weight,
                         expected[received]));
        end
        received++;
      end
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      fail($sformatf("%s: no done within %0d cycles", name, TIMEOUT));
    end
    if (received != SIZE) begin
      fail($sformatf("%s: %0d weights on the stream", name, received));
    end
    if (cycles != expected_cycles) begin
      fail($sformatf("%s: %0d cycles from start to done, the schedule gives %0d", name, cycles,
                     expected_cycles));
    end
    @(negedge clk);
    dut_busy = 1'b0;

    // weights in the store, taps untouched
    for (int index = WEIGHT_BASE; index < TAP_BASE + TAP_WORDS; index++) begin
      check_read = 1'b1;
      check_address = 8'(index);
      @(negedge clk);
      check_read = 1'b0;
      check_address = '0;
      @(negedge clk);
      word = store_read_data;
      if (index < TAP_BASE && word !== {{20{expected[index-WEIGHT_BASE][11]}}, expected[index-WEIGHT_BASE]}) begin
        fail($sformatf("%s: store word %0d holds %08x after the solve", name, index, word));
      end
      if (index >= TAP_BASE && word !== tap_word(index - TAP_BASE)) begin
        fail($sformatf("%s: tap word %0d changed to %08x", name, index, word));
      end
    end
    cases_run++;
    $display("solver_tb: %s done in %0d cycles", name, cycles);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_folder));
    for (int index = 0; index < TIMEOUT; index++) begin
      port_trace[index] = '0;
    end
    $readmemh({case_folder, "/ports.hex"}, port_trace);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    foreach (CASES[index]) begin
      run_case(CASES[index]);
    end
    if (errors == 0 && cases_run == $size(CASES)) begin
      $display("UNIT PASS solver: %0d cases, store ports, weights, cycles and store words equal the model", cases_run);
    end else begin
      $display("UNIT FAIL solver: %0d errors in %0d cases", errors, cases_run);
      $error("solver: %0d errors", errors);
    end
    $finish;
  end

endmodule
