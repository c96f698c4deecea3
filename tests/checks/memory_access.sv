`timescale 1ns/1ps

// Accesses of every memory on the bench's run, and the engines' cycles by phase
module memory_access;

  localparam int ENGINES = 4;
  localparam int UNIT_INGRESS = 1;
  localparam int UNIT_ESTIMATOR = 2;
  localparam int UNIT_SOLVER = 3;
  localparam int UNIT_EQUALIZER = 4;
  localparam int UNIT_TRACEBACK = 5;
  localparam int UNIT_CANCELLER = 6;
  localparam int UNIT_REORDER = 7;
  // engine_control's state codes
  localparam int STATES = 6;
  localparam string STATE_NAME [STATES] = '{"idle", "estimate", "solve", "equalize", "cancel", "finish"};
  // equalizer's FILTER mode
  localparam logic [1:0] MODE_FILTER = 2'd1;

  wire clk = vamos_canceller_tb.core_clk;

  function automatic logic [2:0] first_unit(input logic [6:0] issuing);
    for (int unit = 1; unit < 7; unit++) begin
      if (issuing[unit]) begin
        return 3'(unit);
      end
    end
    return 3'd0;
  endfunction

  // One engine's four memories. Each read is judged consumed when a unit takes the wrapper's
  // output register while the read's word is in it, at the point that the unit's own read
  // pipeline names for its data.
`define ENGINE_PROBES(INDEX) \
  wire rst_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.rst_n; \
  wire weak_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.weak_phase; \
  wire start_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.estimator_start && !weak_``INDEX; \
  wire selected_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.process_store; \
  wire estimator_read_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.estimator_read; \
  wire equalizer_read_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.equalizer_sample_read; \
  wire canceller_read_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.canceller_read; \
  wire trellis_read_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.trellis_enable \
                              && !vamos_canceller_tb.dut.u_engine_``INDEX.trellis_write_enable; \
  wire trellis_write_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.trellis_enable \
                               && vamos_canceller_tb.dut.u_engine_``INDEX.trellis_write_enable; \
  wire estimator_take_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.u_estimator.delay_shift_up[1] \
                                || vamos_canceller_tb.dut.u_engine_``INDEX.u_estimator.delay_shift_down[1]; \
  wire equalizer_take_``INDEX = (vamos_canceller_tb.dut.u_engine_``INDEX.u_equalizer.preload_tag_valid[2] \
                                 && !vamos_canceller_tb.dut.u_engine_``INDEX.u_equalizer.preload_tag_zero[2]) \
                                || (vamos_canceller_tb.dut.u_engine_``INDEX.u_equalizer.current_valid \
                                    && vamos_canceller_tb.dut.u_engine_``INDEX.u_equalizer.phase[1:0] == 2'd3 \
                                    && vamos_canceller_tb.dut.u_engine_``INDEX.u_equalizer.phase != 5'd19 \
                                    && !vamos_canceller_tb.dut.u_engine_``INDEX.u_equalizer.tail_zero); \
  wire canceller_take_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.u_canceller.window_valid[1]; \
  wire traceback_take_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.u_equalizer.u_traceback.read_valid[2]; \
  wire pass_take_``INDEX = estimator_take_``INDEX || equalizer_take_``INDEX; \
  wire job_take_``INDEX = weak_``INDEX ? traceback_take_``INDEX : (pass_take_``INDEX || canceller_take_``INDEX); \
  wire [6:0] job_issuing_``INDEX = weak_``INDEX ? 7'(trellis_read_``INDEX) << UNIT_TRACEBACK : \
                                   (7'(estimator_read_``INDEX) << UNIT_ESTIMATOR) \
                                   | (7'(equalizer_read_``INDEX) << UNIT_EQUALIZER) \
                                   | (7'(canceller_read_``INDEX) << UNIT_CANCELLER); \
  wire [6:0] residual_issuing_``INDEX = weak_``INDEX ? \
                                        (7'(estimator_read_``INDEX) << UNIT_ESTIMATOR) \
                                        | (7'(equalizer_read_``INDEX) << UNIT_EQUALIZER) : \
                                        7'(trellis_read_``INDEX) << UNIT_TRACEBACK; \
  wire [6:0] coefficient_issuing_``INDEX = \
    (7'(vamos_canceller_tb.dut.u_engine_``INDEX.estimator_coefficient_read) << UNIT_ESTIMATOR) \
    | (7'(vamos_canceller_tb.dut.u_engine_``INDEX.solver_read) << UNIT_SOLVER) \
    | (7'(vamos_canceller_tb.dut.u_engine_``INDEX.equalizer_weight_read) << UNIT_EQUALIZER) \
    | (7'(vamos_canceller_tb.dut.u_engine_``INDEX.canceller_coefficient_read) << UNIT_CANCELLER); \
  wire coefficient_take_``INDEX = vamos_canceller_tb.dut.u_engine_``INDEX.u_estimator.power_valid[1] \
    || vamos_canceller_tb.dut.u_engine_``INDEX.u_estimator.derived_valid[2] \
    || (vamos_canceller_tb.dut.u_engine_``INDEX.u_solver.tag_2.op != 3'd0) \
    || (vamos_canceller_tb.dut.u_engine_``INDEX.u_equalizer.mode == MODE_FILTER \
        && vamos_canceller_tb.dut.u_engine_``INDEX.u_equalizer.current_valid) \
    || vamos_canceller_tb.dut.u_engine_``INDEX.u_canceller.tap_arrival[1]; \
  wire [2:0] coefficient_writer_``INDEX = \
    vamos_canceller_tb.dut.u_engine_``INDEX.estimator_coefficient_write ? 3'(UNIT_ESTIMATOR) : 3'(UNIT_SOLVER); \
  for (genvar store = 0; store < 2; store++) begin : g_burst_``INDEX \
    wire enable = store ? vamos_canceller_tb.dut.u_engine_``INDEX.u_burst_store_1.enable \
                        : vamos_canceller_tb.dut.u_engine_``INDEX.u_burst_store_0.enable; \
    wire write_enable = store ? vamos_canceller_tb.dut.u_engine_``INDEX.u_burst_store_1.write_enable \
                              : vamos_canceller_tb.dut.u_engine_``INDEX.u_burst_store_0.write_enable; \
    wire [7:0] address = store ? vamos_canceller_tb.dut.u_engine_``INDEX.u_burst_store_1.address \
                               : vamos_canceller_tb.dut.u_engine_``INDEX.u_burst_store_0.address; \
    wire ingress = vamos_canceller_tb.dut.u_engine_``INDEX.store_ingress[store]; \
    wire mine = (selected_``INDEX == store[0]); \
    memory_probe #(.NAME(store ? "burst_store_1" : "burst_store_0"), .ENGINE(INDEX)) u_probe ( \
      .clk (clk), .rst_n (rst_``INDEX), .burst_start (start_``INDEX), \
      .enabled (2'(enable)), \
      .read (enable && !write_enable), .read_address (address), \
      .read_unit (mine && !ingress ? first_unit(job_issuing_``INDEX) : 3'd0), \
      .read_issuers (mine && !ingress ? 3'($countones(job_issuing_``INDEX)) : 3'd0), \
      .write (enable && write_enable), .write_address (address), \
      .write_unit (ingress ? 3'(UNIT_INGRESS) : 3'(UNIT_EQUALIZER)), \
      .consume (mine && job_take_``INDEX)); \
  end \
  memory_probe #(.NAME("residual_store"), .ENGINE(INDEX)) u_residual_``INDEX ( \
    .clk (clk), .rst_n (rst_``INDEX), .burst_start (start_``INDEX), \
    .enabled (2'(vamos_canceller_tb.dut.u_engine_``INDEX.residual_enable)), \
    .read (vamos_canceller_tb.dut.u_engine_``INDEX.residual_enable \
           && !vamos_canceller_tb.dut.u_engine_``INDEX.residual_write_enable), \
    .read_address (vamos_canceller_tb.dut.u_engine_``INDEX.residual_port_address), \
    .read_unit (first_unit(residual_issuing_``INDEX)), \
    .read_issuers (3'($countones(residual_issuing_``INDEX))), \
    .write (vamos_canceller_tb.dut.u_engine_``INDEX.residual_enable \
            && vamos_canceller_tb.dut.u_engine_``INDEX.residual_write_enable), \
    .write_address (vamos_canceller_tb.dut.u_engine_``INDEX.residual_port_address), \
    .write_unit (vamos_canceller_tb.dut.u_engine_``INDEX.residual_write ? 3'(UNIT_CANCELLER) : 3'(UNIT_EQUALIZER)), \
    .consume (weak_``INDEX ? pass_take_``INDEX : traceback_take_``INDEX)); \
  memory_probe #(.NAME("coefficient_store"), .ENGINE(INDEX)) u_coefficient_``INDEX ( \
    .clk (clk), .rst_n (rst_``INDEX), .burst_start (start_``INDEX), \
    .enabled (2'(vamos_canceller_tb.dut.u_engine_``INDEX.coefficient_write) \
              + 2'(vamos_canceller_tb.dut.u_engine_``INDEX.coefficient_read)), \
    .read (vamos_canceller_tb.dut.u_engine_``INDEX.coefficient_read), \
    .read_address (vamos_canceller_tb.dut.u_engine_``INDEX.coefficient_read_address), \
    .read_unit (first_unit(coefficient_issuing_``INDEX)), \
    .read_issuers (3'($countones(coefficient_issuing_``INDEX))), \
    .write (vamos_canceller_tb.dut.u_engine_``INDEX.coefficient_write), \
    .write_address (vamos_canceller_tb.dut.u_engine_``INDEX.coefficient_write_address), \
    .write_unit (coefficient_writer_``INDEX), \
    .consume (coefficient_take_``INDEX)); \
  int state_cycles_``INDEX [2][STATES]; \
  int busy_first_``INDEX = -1; \
  int busy_last_``INDEX = -1; \
  int cycles_``INDEX = 0; \
  always @(posedge clk) begin \
    if (rst_``INDEX === 1'b1) begin \
      state_cycles_``INDEX[weak_``INDEX][vamos_canceller_tb.dut.u_engine_``INDEX.u_engine_control.state]++; \
      if (vamos_canceller_tb.dut.u_engine_``INDEX.u_engine_control.state != 0) begin \
        if (busy_first_``INDEX < 0) busy_first_``INDEX = cycles_``INDEX; \
        busy_last_``INDEX = cycles_``INDEX; \
      end \
      cycles_``INDEX++; \
    end \
  end \
  final begin \
    for (int pass = 0; pass < 2; pass++) begin \
      for (int state = 0; state < STATES; state++) begin \
        $display("PHASE engine %0d %s %s cycles %0d", INDEX, pass ? "weak" : "strong", STATE_NAME[state], \
                 state_cycles_``INDEX[pass][state]); \
      end \
    end \
    $display("PHASE engine %0d total %0d first_busy %0d last_busy %0d", INDEX, cycles_``INDEX, \
             busy_first_``INDEX, busy_last_``INDEX); \
  end

  `ENGINE_PROBES(0)
  `ENGINE_PROBES(1)
  `ENGINE_PROBES(2)
  `ENGINE_PROBES(3)

  // reorder buffer, judged at its return pipeline
  wire top_rst = vamos_canceller_tb.dut.u_reorder_buffer.rst_n;

  for (genvar m = 0; m < 2; m++) begin : g_reorder
    wire write = vamos_canceller_tb.dut.u_reorder_buffer.write_enable[m];
    wire read = vamos_canceller_tb.dut.u_reorder_buffer.read_enable[m];
    memory_probe #(.NAME(m ? "reorder_1" : "reorder_0"), .ENGINE(-1)) u_probe (
      .clk (clk), .rst_n (top_rst), .burst_start (1'b0),
      .enabled (2'(write) + 2'(read)),
      .read (read), .read_address (vamos_canceller_tb.dut.u_reorder_buffer.memory_read_address),
      .read_unit (read ? 3'(UNIT_REORDER) : 3'd0), .read_issuers (3'(read)),
      .write (write), .write_address (vamos_canceller_tb.dut.u_reorder_buffer.memory_write_address),
      .write_unit (3'(UNIT_REORDER)),
      .consume (vamos_canceller_tb.dut.u_reorder_buffer.return_valid[1]
                && vamos_canceller_tb.dut.u_reorder_buffer.return_macro[1] == m[0]));
  end

  // verdict
  // A run that judged no burst, saw an unknown access, two units on one port or an enabled
  // cycle with no access fails, since its counts would mean nothing.
  task automatic judge(input string name, input int bursts, input int unknown, input int conflicts,
                       input int enabled, input int accesses, inout int faults);
    if (bursts < 1) begin
      $display("MEMORY FAIL %s: no burst seen", name);
      faults++;
    end
    if (unknown != 0) begin
      $display("MEMORY FAIL %s: %0d cycles with an unknown enable or address", name, unknown);
      faults++;
    end
    if (conflicts != 0) begin
      $display("MEMORY FAIL %s: %0d reads issued by two units at once", name, conflicts);
      faults++;
    end
    if (enabled != accesses) begin
      $display("MEMORY FAIL %s: %0d enabled port cycles against %0d accesses", name, enabled, accesses);
      faults++;
    end
  endtask

`define JUDGE(NAME, PROBE) \
    judge(NAME, PROBE.burst + 1, PROBE.unknown, PROBE.conflicts, PROBE.total_enabled, PROBE.total_accesses, faults);

  final begin
    int faults = 0;
    `JUDGE("engine 0 burst_store_0", g_burst_0[0].u_probe)
    `JUDGE("engine 0 burst_store_1", g_burst_0[1].u_probe)
    `JUDGE("engine 0 residual_store", u_residual_0)
    `JUDGE("engine 0 coefficient_store", u_coefficient_0)
    `JUDGE("engine 1 burst_store_0", g_burst_1[0].u_probe)
    `JUDGE("engine 1 burst_store_1", g_burst_1[1].u_probe)
    `JUDGE("engine 1 residual_store", u_residual_1)
    `JUDGE("engine 1 coefficient_store", u_coefficient_1)
    `JUDGE("engine 2 burst_store_0", g_burst_2[0].u_probe)
    `JUDGE("engine 2 burst_store_1", g_burst_2[1].u_probe)
    `JUDGE("engine 2 residual_store", u_residual_2)
    `JUDGE("engine 2 coefficient_store", u_coefficient_2)
    `JUDGE("engine 3 burst_store_0", g_burst_3[0].u_probe)
    `JUDGE("engine 3 burst_store_1", g_burst_3[1].u_probe)
    `JUDGE("engine 3 residual_store", u_residual_3)
    `JUDGE("engine 3 coefficient_store", u_coefficient_3)
    if (faults == 0) begin
      $display("MEMORY PASS");
    end
  end

endmodule
