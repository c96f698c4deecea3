`timescale 1ns/1ps

// Stray sample words forced into each engine, seen in ENGINE_STATUS at the bus
module engine_overflow_force;

  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_ENGINE_STATUS = 12'h060;
  localparam logic [11:0] ADDRESS_BURST_CYCLES = 12'h05C;
  localparam int TABLES_READY = 3;
  localparam int SNAPSHOT_PENDING = 5;
  localparam int SNAPSHOT_VALID = 6;
  localparam logic OKAY = 1'b0;
  localparam logic ERROR = 1'b1;
  localparam int ENGINES = 4;
  localparam realtime DRIVE_DELAY = 1.0;
  // the shortest core reset that the specification allows
  localparam int RESET_EDGES = 4;
  localparam int SWEEP_LAST = 40;
  localparam int SWEEP_READS = 40;
  localparam int CAPTURE_LIMIT = 64;

  int errors = 0;
  int checks = 0;
  int engines_done = 0;
  int core_resets = 0;
  logic finished = 1'b0;
  // the last ENGINE_STATUS read, X when it got ERROR
  logic [31:0] seen;
  // edges from a stray word's sampling edge to its flag
  int flag_latency = -1;

  // The capture edges are seen at the snapshot's clock gate, and the core's reset at the
  // third core_clk edge with core_rst_n low. They only sort a case under the specification's
  // rule and place a flag at a capture edge. Every value checked is read at the bus.
`ifdef NETLIST
  wire capture_clock = vamos_canceller_tb.dut.\u_counters.u_capture_gate.u_cell .GCLK;
`else
  wire capture_clock = vamos_canceller_tb.dut.u_counters.u_capture_gate.u_cell.GCLK;
`endif
  wire [ENGINES-1:0] overflow = {vamos_canceller_tb.dut.u_engine_3.status_overflow,
                                 vamos_canceller_tb.dut.u_engine_2.status_overflow,
                                 vamos_canceller_tb.dut.u_engine_1.status_overflow,
                                 vamos_canceller_tb.dut.u_engine_0.status_overflow};
  realtime capture_time [CAPTURE_LIMIT];
  int captures = 0;
  realtime reset_time = 0.0;
  realtime sample_time = 0.0;
  realtime flag_time [ENGINES];

  always @(posedge capture_clock) begin
    if (captures < CAPTURE_LIMIT) begin
      capture_time[captures] = $realtime;
    end
    captures++;
  end

  always @(posedge vamos_canceller_tb.core_clk) begin
    if (vamos_canceller_tb.reset_cut) begin
      reset_time = $realtime;
    end
  end

  // end of the first OKAY read of ENGINE_STATUS or BURST_CYCLES after answer_from
  realtime answer_from = 0.0;
  realtime answer_time = 0.0;
  realtime release_time = 0.0;
  logic data_read = 1'b0;
  logic [11:0] data_address = '0;

  always @(posedge vamos_canceller_tb.hclk) begin
    if (vamos_canceller_tb.hready === 1'b1) begin
      if (data_read && (data_address == ADDRESS_ENGINE_STATUS || data_address == ADDRESS_BURST_CYCLES)
          && vamos_canceller_tb.hresp === OKAY && answer_time < answer_from) begin
        answer_time = $realtime;
      end
      data_read = vamos_canceller_tb.hsel === 1'b1 && vamos_canceller_tb.htrans[1] === 1'b1
                  && vamos_canceller_tb.hwrite === 1'b0;
      data_address = vamos_canceller_tb.haddr;
    end
  end

  always @(posedge vamos_canceller_tb.core_rst_n) begin
    release_time = $realtime;
  end

  always @(posedge overflow[0]) flag_time[0] = $realtime;
  always @(posedge overflow[1]) flag_time[1] = $realtime;
  always @(posedge overflow[2]) flag_time[2] = $realtime;
  always @(posedge overflow[3]) flag_time[3] = $realtime;

  function automatic void fail(input string message);
    errors++;
    vamos_canceller_tb.errors++;
    $display("ERROR overflow cycle %0d: %s", vamos_canceller_tb.cycle, message);
  endfunction

  // Every engine must be without a job for the whole run, or a forced word could land in one.
  always @(posedge vamos_canceller_tb.core_clk) begin
    if (vamos_canceller_tb.running && !finished) begin
      if ({vamos_canceller_tb.dut.u_engine_3.job_valid, vamos_canceller_tb.dut.u_engine_2.job_valid,
           vamos_canceller_tb.dut.u_engine_1.job_valid, vamos_canceller_tb.dut.u_engine_0.job_valid} !== 4'b0000) begin
        fail("an engine was offered a job");
      end
      if (vamos_canceller_tb.ingress_valid !== 1'b0) begin
        fail("ingress offered a word");
      end
    end
  end

  // one core_clk edge with sample_valid at 1 on the engine's input port
  task automatic stray_word(input int engine);
    @(posedge vamos_canceller_tb.core_clk);
    #(DRIVE_DELAY);
    case (engine)
      0: force vamos_canceller_tb.dut.u_engine_0.sample_valid = 1'b1;
      1: force vamos_canceller_tb.dut.u_engine_1.sample_valid = 1'b1;
      2: force vamos_canceller_tb.dut.u_engine_2.sample_valid = 1'b1;
      default: force vamos_canceller_tb.dut.u_engine_3.sample_valid = 1'b1;
    endcase
    @(posedge vamos_canceller_tb.core_clk);
    sample_time = $realtime;
    #(DRIVE_DELAY);
    case (engine)
      0: force vamos_canceller_tb.dut.u_engine_0.sample_valid = 1'b0;
      1: force vamos_canceller_tb.dut.u_engine_1.sample_valid = 1'b0;
      2: force vamos_canceller_tb.dut.u_engine_2.sample_valid = 1'b0;
      default: force vamos_canceller_tb.dut.u_engine_3.sample_valid = 1'b0;
    endcase
    wait_core(2);
    #(DRIVE_DELAY);
    case (engine)
      0: release vamos_canceller_tb.dut.u_engine_0.sample_valid;
      1: release vamos_canceller_tb.dut.u_engine_1.sample_valid;
      2: release vamos_canceller_tb.dut.u_engine_2.sample_valid;
      default: release vamos_canceller_tb.dut.u_engine_3.sample_valid;
    endcase
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge vamos_canceller_tb.core_clk);
  endtask

  task automatic wait_bus(input int count);
    repeat (count) @(posedge vamos_canceller_tb.hclk);
  endtask

  // The core_clk edge at time at, counted from 1 after time from. Edges fall on the
  // picosecond grid, so a ratio just below a whole number is taken as that number.
  function automatic int edge_after(input realtime from, input realtime at);
    return int'($floor((at - from) / vamos_canceller_tb.core_period + 0.001)) + 1;
  endfunction

  // status_busy at 1 on the engine's output port for a number of core_clk edges
  task automatic busy_run(input int engine, input int cycles);
    @(posedge vamos_canceller_tb.core_clk);
    #(DRIVE_DELAY);
    case (engine)
      0: force vamos_canceller_tb.dut.u_engine_0.status_busy = 1'b1;
      1: force vamos_canceller_tb.dut.u_engine_1.status_busy = 1'b1;
      2: force vamos_canceller_tb.dut.u_engine_2.status_busy = 1'b1;
      default: force vamos_canceller_tb.dut.u_engine_3.status_busy = 1'b1;
    endcase
    wait_core(cycles);
    #(DRIVE_DELAY);
    // In a netlist the port can be the register's own output, which a hold path loads back,
    // so it is held at the idle engine's 0 for two edges before it is released.
    case (engine)
      0: force vamos_canceller_tb.dut.u_engine_0.status_busy = 1'b0;
      1: force vamos_canceller_tb.dut.u_engine_1.status_busy = 1'b0;
      2: force vamos_canceller_tb.dut.u_engine_2.status_busy = 1'b0;
      default: force vamos_canceller_tb.dut.u_engine_3.status_busy = 1'b0;
    endcase
    wait_core(2);
    #(DRIVE_DELAY);
    case (engine)
      0: release vamos_canceller_tb.dut.u_engine_0.status_busy;
      1: release vamos_canceller_tb.dut.u_engine_1.status_busy;
      2: release vamos_canceller_tb.dut.u_engine_2.status_busy;
      default: release vamos_canceller_tb.dut.u_engine_3.status_busy;
    endcase
  endtask

  // The hclk edge that ends the data phase of the next CONTROL_SNAPSHOT write, at which
  // snapshot_pending is set
  task automatic wait_snapshot_write(output realtime written);
    do begin
      @(posedge vamos_canceller_tb.hclk);
    end while (!(vamos_canceller_tb.hsel === 1'b1 && vamos_canceller_tb.htrans[1] === 1'b1
                 && vamos_canceller_tb.hwrite === 1'b1 && vamos_canceller_tb.haddr === ADDRESS_SNAPSHOT
                 && vamos_canceller_tb.hready === 1'b1));
    do begin
      @(posedge vamos_canceller_tb.hclk);
    end while (vamos_canceller_tb.hready !== 1'b1);
    written = $realtime;
  endtask

  // The answer that the specification gives for a request written at written and a core
  // reset after it: 1 for the values from before the reset, 0 for those since it, and 2
  // for a capture less than two hclk cycles before the reset, which may go either way.
  function automatic int rule(input realtime written);
    realtime last;
    last = -1.0;
    for (int i = 0; i < captures && i < CAPTURE_LIMIT; i++) begin
      if (capture_time[i] > written && capture_time[i] <= reset_time) begin
        last = capture_time[i];
      end
    end
    if (last < 0.0) begin
      return 0;
    end
    if (reset_time - last >= 2.0 * vamos_canceller_tb.hclk_period) begin
      return 1;
    end
    return 2;
  endfunction

  // An answer with the values since a core reset needs the tables back, and their copy
  // alone takes 64 core_clk cycles after core_rst_n rises.
  function automatic void answer_not_early(input realtime at, input string what);
    checks++;
    if (at < release_time + 64.0 * vamos_canceller_tb.core_period) begin
      fail($sformatf("%s: answered %0.1f core_clk cycles after core_rst_n rose, before the tables could be ready",
                     what, (at - release_time) / vamos_canceller_tb.core_period));
    end
  endfunction

  function automatic int captures_after(input realtime from);
    int count;
    count = 0;
    for (int i = 0; i < captures && i < CAPTURE_LIMIT; i++) begin
      if (capture_time[i] > from) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string rule_name(input int answer);
    return answer == 1 ? "before the reset" : answer == 0 ? "since the reset" : "either";
  endfunction

  function automatic void expect_transfer(input int index, input logic response,
                                          input logic [31:0] value, input string what);
    checks++;
    if (vamos_canceller_tb.u_ahb.result_response[index] !== response) begin
      fail($sformatf("%s: %s %03h got hresp %0b, expected %0b", what,
                     vamos_canceller_tb.u_ahb.op_write[index] ? "write" : "read",
                     vamos_canceller_tb.u_ahb.op_address[index],
                     vamos_canceller_tb.u_ahb.result_response[index], response));
    end else if (response === OKAY && !vamos_canceller_tb.u_ahb.op_write[index]
                 && vamos_canceller_tb.u_ahb.result_data[index] !== value) begin
      fail($sformatf("%s: ENGINE_STATUS reads %08h, expected %08h", what,
                     vamos_canceller_tb.u_ahb.result_data[index], value));
    end
  endfunction

  task automatic read_engine_status(input logic response, input logic [31:0] value,
                                    input string what);
    vamos_canceller_tb.u_ahb.clear();
    vamos_canceller_tb.u_ahb.add_read(ADDRESS_ENGINE_STATUS);
    vamos_canceller_tb.u_ahb.run();
    expect_transfer(0, response, value, what);
    seen = vamos_canceller_tb.u_ahb.result_response[0] === OKAY ? vamos_canceller_tb.u_ahb.result_data[0] : 'x;
  endtask

  task automatic poll_status(input int bit_index, input string what);
    logic [31:0] status;
    logic response;
    for (int i = 0; i < 400; i++) begin
      vamos_canceller_tb.u_ahb.read(ADDRESS_STATUS, status, response);
      if (response === OKAY && status[bit_index] === 1'b1) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d did not become 1: %s", bit_index, what));
  endtask

  task automatic snapshot(input string what);
    vamos_canceller_tb.u_ahb.write(ADDRESS_SNAPSHOT, 32'h1, OKAY);
    poll_status(SNAPSHOT_VALID, what);
  endtask

  // core_rst_n alone, with ENGINE_STATUS read during the reset and at the first hclk edge
  // after it, both from the snapshot taken before
  task automatic core_reset(input logic [31:0] held, input string what);
    @(posedge vamos_canceller_tb.core_clk);
    #(vamos_canceller_tb.core_period * 0.4);
    vamos_canceller_tb.core_rst_n = 1'b0;
    core_resets++;
    wait_core(12);
    read_engine_status(OKAY, held, {what, ", during core_rst_n"});
    wait_core(20);
    @(posedge vamos_canceller_tb.core_clk);
    #(vamos_canceller_tb.core_period * 0.7);
    vamos_canceller_tb.core_rst_n = 1'b1;
    vamos_canceller_tb.u_ahb.clear();
    vamos_canceller_tb.u_ahb.add_read(ADDRESS_ENGINE_STATUS);
    vamos_canceller_tb.u_ahb.run(1'b0);
    expect_transfer(0, OKAY, held, {what, ", first address phase after core_rst_n"});
    poll_status(TABLES_READY, {what, ", tables_ready after core_rst_n"});
  endtask

  // hresetn alone: ERROR until a new snapshot, which finds the engines' flags unchanged
  task automatic bus_reset(input logic [31:0] flags, input string what);
    @(posedge vamos_canceller_tb.hclk);
    #(vamos_canceller_tb.hclk_period * 0.6);
    vamos_canceller_tb.hresetn = 1'b0;
    repeat (3) @(posedge vamos_canceller_tb.hclk);
    @(posedge vamos_canceller_tb.hclk);
    #(DRIVE_DELAY);
    vamos_canceller_tb.hresetn = 1'b1;
    vamos_canceller_tb.committed_known = 1'b0;
    vamos_canceller_tb.u_ahb.clear();
    vamos_canceller_tb.u_ahb.add_read(ADDRESS_ENGINE_STATUS);
    vamos_canceller_tb.u_ahb.run(1'b0);
    expect_transfer(0, ERROR, 32'h0, {what, ", first address phase after hresetn"});
    wait_core(10);
    read_engine_status(ERROR, 32'h0, {what, ", after hresetn"});
    snapshot({what, ", after hresetn"});
    read_engine_status(OKAY, flags, {what, ", snapshot after hresetn"});
  endtask

  // A read in the data phase of a snapshot request gets OKAY from the address phase's
  // state and returns 0, since snapshot_valid has fallen when hrdata loads.
  task automatic request_then_read(input string what);
    vamos_canceller_tb.u_ahb.clear();
    vamos_canceller_tb.u_ahb.add_write(ADDRESS_SNAPSHOT, 32'h1);
    vamos_canceller_tb.u_ahb.add_read(ADDRESS_ENGINE_STATUS);
    vamos_canceller_tb.u_ahb.run();
    expect_transfer(1, OKAY, 32'h0, {what, ", read in the data phase of a snapshot request"});
    poll_status(SNAPSHOT_VALID, {what, ", snapshot after that read"});
  endtask

  // ENGINE_STATUS and BURST_CYCLES from the snapshot, both OKAY
  task automatic read_pair(output logic [31:0] flags, output logic [31:0] cycles, input string what);
    vamos_canceller_tb.u_ahb.clear();
    vamos_canceller_tb.u_ahb.add_read(ADDRESS_ENGINE_STATUS);
    vamos_canceller_tb.u_ahb.add_read(ADDRESS_BURST_CYCLES);
    vamos_canceller_tb.u_ahb.run();
    checks++;
    if (vamos_canceller_tb.u_ahb.result_response[0] !== OKAY || vamos_canceller_tb.u_ahb.result_response[1] !== OKAY) begin
      fail($sformatf("%s: ENGINE_STATUS hresp %0b, BURST_CYCLES hresp %0b, expected OKAY", what,
                     vamos_canceller_tb.u_ahb.result_response[0], vamos_canceller_tb.u_ahb.result_response[1]));
    end
    flags = vamos_canceller_tb.u_ahb.result_data[0];
    cycles = vamos_canceller_tb.u_ahb.result_data[1];
  endtask

  function automatic void expect_pair(input logic [31:0] flags, input logic [31:0] cycles,
                                      input logic [31:0] flags_expected, input logic [31:0] cycles_expected,
                                      input string what);
    checks++;
    if (flags !== flags_expected || cycles !== cycles_expected) begin
      fail($sformatf("%s: ENGINE_STATUS %08h BURST_CYCLES %08h, expected %08h and %08h", what, flags,
                     cycles, flags_expected, cycles_expected));
    end
  endfunction

  // A busy run in a snapshot of its own, then the engine's flag, so that a snapshot taken
  // later tells the values before a core reset, those since it and the old snapshot apart.
  task automatic set_before(input int engine, input int cycles, output logic [31:0] flag,
                            output logic [31:0] longest, input string what);
    logic [31:0] flags;
    busy_run(engine, cycles);
    snapshot({what, ", busy run"});
    read_pair(flags, longest, {what, ", busy run"});
    checks++;
    if (flags !== 32'h0 || longest === 32'h0 || $isunknown(longest)) begin
      fail($sformatf("%s: after the busy run ENGINE_STATUS %08h BURST_CYCLES %08h, expected 0 and a count",
                     what, flags, longest));
    end
    stray_word(engine);
    wait_core(8);
    flag = 32'h1 << engine;
  endtask

  // STATUS until snapshot_valid, with the request pending all the while
  task automatic wait_answer(input string what);
    logic [31:0] status;
    logic response;
    for (int i = 0; i < 400; i++) begin
      vamos_canceller_tb.u_ahb.read(ADDRESS_STATUS, status, response);
      checks++;
      if (status[SNAPSHOT_VALID] === 1'b1) begin
        answer_not_early($realtime - DRIVE_DELAY, what);
        return;
      end
      if (status[SNAPSHOT_PENDING] !== 1'b1) begin
        fail($sformatf("%s: STATUS %08h, the request is no longer pending", what, status));
        return;
      end
    end
    fail($sformatf("%s: no answer to the request", what));
  endtask

  // A request left pending across a core reset, written while hclk still sees tables_ready
  // (at_once 0) or in the cycle that the reset starts (at_once 1). It is answered with the
  // values since the reset, once the tables are ready again.
  task automatic pending_request(input logic at_once, input int engine, input string what);
    logic [31:0] flag;
    logic [31:0] longest;
    logic [31:0] flags;
    logic [31:0] cycles;
    realtime written;
    int answer;
    logic response;
    set_before(engine, 24 + engine, flag, longest, what);
    captures = 0;
    vamos_canceller_tb.u_ahb.clear();
    vamos_canceller_tb.u_ahb.add_write(ADDRESS_SNAPSHOT, 32'h1);
    if (!at_once) begin
      @(posedge vamos_canceller_tb.core_clk);
      #(vamos_canceller_tb.core_period * 0.4);
      vamos_canceller_tb.core_rst_n = 1'b0;
      core_resets++;
      fork
        vamos_canceller_tb.u_ahb.run();
        wait_snapshot_write(written);
      join
    end else begin
      fork
        vamos_canceller_tb.u_ahb.run();
        begin
          wait_snapshot_write(written);
          vamos_canceller_tb.core_rst_n = 1'b0;
          core_resets++;
        end
      join
    end
    checks++;
    if (!at_once) begin
      // the slave refuses core-side requests from the moment core_rst_n falls
      if (vamos_canceller_tb.u_ahb.result_response[0] !== ERROR) begin
        fail($sformatf("%s: CONTROL_SNAPSHOT got OKAY while the core was in reset", what));
      end
      wait_core(20);
      @(posedge vamos_canceller_tb.core_clk);
      #(vamos_canceller_tb.core_period * 0.7);
      vamos_canceller_tb.core_rst_n = 1'b1;
      poll_status(TABLES_READY, {what, ", tables_ready"});
      vamos_canceller_tb.u_ahb.read(ADDRESS_STATUS, flags, response);
      checks++;
      if (flags[SNAPSHOT_PENDING] !== 1'b0) begin
        fail($sformatf("%s: STATUS %08h, a request refused with ERROR is pending", what, flags));
      end
      $display("OVERFLOW pending %s: refused with ERROR, nothing pending after the recovery", what);
      return;
    end
    if (vamos_canceller_tb.u_ahb.result_response[0] !== OKAY) begin
      fail($sformatf("%s: CONTROL_SNAPSHOT got ERROR, so no request was left pending", what));
    end
    wait_core(20);
    @(posedge vamos_canceller_tb.core_clk);
    #(vamos_canceller_tb.core_period * 0.7);
    vamos_canceller_tb.core_rst_n = 1'b1;
    wait_answer(what);
    answer = rule(written);
    read_pair(flags, cycles, what);
    if (answer == 1) begin
      expect_pair(flags, cycles, flag, longest, {what, ", captured before the reset"});
    end else begin
      expect_pair(flags, cycles, 32'h0, 32'h0, {what, ", values since the reset"});
    end
    poll_status(TABLES_READY, {what, ", tables_ready"});
    $display("OVERFLOW pending %s: rule %s, ENGINE_STATUS %08h BURST_CYCLES %08h, %0d captures after the write",
             what, rule_name(answer), flags, cycles, captures_after(written));
  endtask

  // One point of the sweep: core_rst_n falls delay core_clk edges after the CONTROL_SNAPSHOT
  // write, for the shortest reset allowed, while the bus reads STATUS, ENGINE_STATUS and
  // BURST_CYCLES back to back. Once answered, the snapshot must not change.
  task automatic sweep_point(input int delay, input int engine);
    logic [31:0] flag;
    logic [31:0] longest;
    logic [31:0] flags;
    logic [31:0] cycles;
    logic [31:0] answered_flags;
    logic [31:0] answered_cycles;
    logic answered;
    realtime written;
    int answer;
    int first;
    string what;
    what = $sformatf("sweep, core_rst_n %0d edges after the write", delay);
    set_before(engine, 20 + delay, flag, longest, what);
    captures = 0;
    answer_from = $realtime;
    vamos_canceller_tb.u_ahb.clear();
    vamos_canceller_tb.u_ahb.add_write(ADDRESS_SNAPSHOT, 32'h1);
    for (int i = 0; i < SWEEP_READS; i++) begin
      vamos_canceller_tb.u_ahb.add_read(ADDRESS_STATUS);
      vamos_canceller_tb.u_ahb.add_read(ADDRESS_ENGINE_STATUS);
      vamos_canceller_tb.u_ahb.add_read(ADDRESS_BURST_CYCLES);
    end
    fork
      vamos_canceller_tb.u_ahb.run();
      begin
        wait_snapshot_write(written);
        wait_core(delay);
        #(vamos_canceller_tb.core_period * 0.4);
        vamos_canceller_tb.core_rst_n = 1'b0;
        core_resets++;
        wait_core(RESET_EDGES);
        #(vamos_canceller_tb.core_period * 0.7);
        vamos_canceller_tb.core_rst_n = 1'b1;
      end
    join
    checks++;
    if (vamos_canceller_tb.u_ahb.result_response[0] !== OKAY) begin
      fail($sformatf("%s: CONTROL_SNAPSHOT got ERROR", what));
    end

    // the reads in the list
    answered = 1'b0;
    first = -1;
    for (int i = 0; i < SWEEP_READS; i++) begin
      for (int j = 2; j <= 3; j++) begin
        int index;
        index = j + 3 * i;
        if (vamos_canceller_tb.u_ahb.result_response[index] === OKAY) begin
          if (!answered) begin
            answered = 1'b1;
            first = i;
            answered_flags = 'x;
            answered_cycles = 'x;
          end
          if (j == 2) begin
            if (answered_flags === 'x) begin
              answered_flags = vamos_canceller_tb.u_ahb.result_data[index];
            end else if (vamos_canceller_tb.u_ahb.result_data[index] !== answered_flags) begin
              fail($sformatf("%s: ENGINE_STATUS read %0d gives %08h after %08h, the snapshot changed", what,
                             i, vamos_canceller_tb.u_ahb.result_data[index], answered_flags));
            end
          end else begin
            if (answered_cycles === 'x) begin
              answered_cycles = vamos_canceller_tb.u_ahb.result_data[index];
            end else if (vamos_canceller_tb.u_ahb.result_data[index] !== answered_cycles) begin
              fail($sformatf("%s: BURST_CYCLES read %0d gives %08h after %08h, the snapshot changed", what,
                             i, vamos_canceller_tb.u_ahb.result_data[index], answered_cycles));
            end
          end
        end else if (answered) begin
          fail($sformatf("%s: read %0d got ERROR after the snapshot was answered", what, i));
        end
      end
      checks++;
    end

    // twice more, apart and after tables_ready
    poll_status(TABLES_READY, {what, ", tables_ready"});
    if (!answered) begin
      poll_status(SNAPSHOT_VALID, {what, ", answer"});
    end
    wait_bus(10);
    read_pair(flags, cycles, {what, ", first read after tables_ready"});
    if (!answered) begin
      answered_flags = flags;
      answered_cycles = cycles;
    end
    expect_pair(flags, cycles, answered_flags, answered_cycles, {what, ", first read after tables_ready"});
    wait_bus(40);
    read_pair(flags, cycles, {what, ", second read after tables_ready"});
    expect_pair(flags, cycles, answered_flags, answered_cycles, {what, ", second read after tables_ready"});

    // the rule
    answer = rule(written);
    checks++;
    if (answer == 1) begin
      expect_pair(answered_flags, answered_cycles, flag, longest, {what, ", captured before the reset"});
    end else if (answer == 0) begin
      expect_pair(answered_flags, answered_cycles, 32'h0, 32'h0, {what, ", values since the reset"});
    end else if (!((answered_flags === flag && answered_cycles === longest)
                   || (answered_flags === 32'h0 && answered_cycles === 32'h0))) begin
      fail($sformatf("%s: ENGINE_STATUS %08h BURST_CYCLES %08h is neither the values before the reset nor those since",
                     what, answered_flags, answered_cycles));
    end
    if (answered && answered_flags === 32'h0 && answered_cycles === 32'h0) begin
      answer_not_early(answer_time, what);
    end
    $display("OVERFLOW sweep %0d: rule %s, answered %s in the list, ENGINE_STATUS %08h BURST_CYCLES %08h, capture %0.1f ns before the core's reset, %0d captures after it",
             delay, rule_name(answer), answered ? $sformatf("at read %0d", first) : "after",
             answered_flags, answered_cycles, last_capture_before(written), captures_after(reset_time));
  endtask

  function automatic real last_capture_before(input realtime written);
    realtime last;
    last = -1.0;
    for (int i = 0; i < captures && i < CAPTURE_LIMIT; i++) begin
      if (capture_time[i] > written && capture_time[i] <= reset_time) begin
        last = capture_time[i];
      end
    end
    return last < 0.0 ? -1.0 : reset_time - last;
  endfunction

  // A snapshot that reports the core_clk edge of its capture, counted from the write
  task automatic timed_snapshot(output realtime written, output int capture_edge, input string what);
    captures = 0;
    fork
      snapshot(what);
      wait_snapshot_write(written);
    join
    capture_edge = captures > 0 ? edge_after(written, capture_time[0]) : -1;
  endtask

  // A flag that the engine sets at the capture edge (offset 0) or at the edge before it
  // (offset -1), placed from a probe snapshot just before, which the clocks' phase repeats.
  task automatic aligned_flag(input int engine, input int offset, input logic [31:0] expected,
                              input string what);
    realtime written;
    int probe_edge;
    int capture_edge;
    int target;
    timed_snapshot(written, probe_edge, {what, ", probe"});
    wait_bus(20);
    target = probe_edge + offset;
    captures = 0;
    fork
      snapshot(what);
      begin
        wait_snapshot_write(written);
        // stray_word forces sample_valid after its first edge
        wait_core(target - flag_latency - 2);
        stray_word(engine);
      end
    join
    capture_edge = captures > 0 ? edge_after(written, capture_time[0]) : -1;
    checks++;
    if (capture_edge != probe_edge || edge_after(written, flag_time[engine]) != target) begin
      fail($sformatf("%s: capture at edge %0d and flag at edge %0d, placed for %0d and %0d", what,
                     capture_edge, edge_after(written, flag_time[engine]), probe_edge, target));
    end
    read_engine_status(OKAY, expected, what);
    $display("OVERFLOW aligned %s: capture at edge %0d after the write, flag at edge %0d, ENGINE_STATUS %08h",
             what, capture_edge, target, seen);
  endtask

  initial begin
    logic [31:0] flag;
    logic [31:0] clear_value;
    logic [31:0] set_value;
    logic [31:0] held_value;
    string what;

    wait (vamos_canceller_tb.running === 1'b1);
    poll_status(TABLES_READY, "tables_ready after power-up");

    for (int engine = 0; engine < ENGINES; engine++) begin
      flag = 32'h1 << engine;
      what = $sformatf("engine %0d", engine);

      // no flag before the stray word, from power-up or from the last core reset
      snapshot({what, ", before its stray word"});
      read_engine_status(OKAY, 32'h0, {what, ", before its stray word"});
      clear_value = seen;

      stray_word(engine);
      wait_core(8);
      if (flag_latency < 0) begin
        flag_latency = edge_after(sample_time, flag_time[engine]) - 1;
      end else if (edge_after(sample_time, flag_time[engine]) - 1 != flag_latency) begin
        fail($sformatf("%s: the flag came %0d edges after its word, not %0d", what,
                       edge_after(sample_time, flag_time[engine]) - 1, flag_latency));
      end
      read_engine_status(OKAY, 32'h0, {what, ", old snapshot after the stray word"});
      snapshot({what, ", after its stray word"});
      read_engine_status(OKAY, flag, {what, ", after its stray word"});
      set_value = seen;

      // writes get ERROR and clear nothing, and the flag stays until the core reset
      vamos_canceller_tb.u_ahb.clear();
      vamos_canceller_tb.u_ahb.add_write(ADDRESS_ENGINE_STATUS, 32'h0);
      vamos_canceller_tb.u_ahb.add_write(ADDRESS_ENGINE_STATUS, 32'hFFFF_FFFF);
      vamos_canceller_tb.u_ahb.add_read(ADDRESS_ENGINE_STATUS);
      vamos_canceller_tb.u_ahb.run();
      expect_transfer(0, ERROR, 32'h0, {what, ", write of 0"});
      expect_transfer(1, ERROR, 32'h0, {what, ", write of ones"});
      expect_transfer(2, OKAY, flag, {what, ", after refused writes"});
      wait_core(40);
      snapshot({what, ", second snapshot"});
      read_engine_status(OKAY, flag, {what, ", second snapshot"});
      request_then_read(what);
      read_engine_status(OKAY, flag, {what, ", third snapshot"});
      if (engine == 2) begin
        bus_reset(flag, what);
      end

      // the core reset clears the flag, and the snapshot keeps it until the next one
      core_reset(flag, what);
      read_engine_status(OKAY, flag, {what, ", old snapshot after core_rst_n"});
      held_value = seen;
      $display("OVERFLOW engine %0d: ENGINE_STATUS %08h before its stray word, %08h after it, %08h after core_rst_n",
               engine, clear_value, set_value, held_value);
      engines_done++;
    end

    // flags set at the capture edge and at the edge before it
    aligned_flag(1, -1, 32'h2, "engine 1 at the edge before the capture");
    aligned_flag(2, 0, 32'h2, "engine 2 at the capture edge");
    snapshot("next snapshot after the aligned flags");
    read_engine_status(OKAY, 32'h6, "next snapshot after the aligned flags");
    core_reset(32'h6, "aligned flags");

    // requests across a core reset
    pending_request(1'b0, 3, "written after core_rst_n fell");
    pending_request(1'b1, 0, "written as core_rst_n falls");
    for (int delay = 0; delay <= SWEEP_LAST; delay++) begin
      sweep_point(delay, delay % ENGINES);
    end

    snapshot("after the last core reset");
    read_engine_status(OKAY, 32'h0, "after the last core reset");

    // the run holds one epoch for each core reset, and all of them are used
    if (vamos_canceller_tb.u_ingress.entries[vamos_canceller_tb.u_ingress.position][63:60] != 4'hF) begin
      fail($sformatf("the run's epochs do not match the %0d core resets", core_resets));
    end
    finished = 1'b1;
    $display("OVERFLOW %s: %0d engines, %0d core resets, %0d checks, %0d errors", errors == 0 ? "PASS" : "FAIL",
             engines_done, core_resets, checks, errors);
    vamos_canceller_tb.finish_run();
  end

endmodule
