`timescale 1ns/1ps

// Unknown values on the control outputs of the top and its engines, from power-up on
module xstate_monitor;

  localparam int CORE_SIGNALS = 18;
  localparam int HCLK_SIGNALS = 2;
  localparam int SIGNALS = CORE_SIGNALS + HCLK_SIGNALS;

  // every control output must be known from this core_clk edge after power-up
  int unsigned from_edge = 8;
  // the check closes this many core_clk edges after core_rst_n rises
  int unsigned after_release = 1500;
  int unsigned release_limit = 20000;

  int unsigned edges = 0;
  int unsigned released = 0;
  logic done = 1'b0;
  string names [SIGNALS];
  int unsigned unknown_samples [SIGNALS];
  int unsigned last_unknown [SIGNALS];
  logic ever_unknown [SIGNALS];
  int unsigned input_faults = 0;
  int unsigned busy_samples = 0;
  int unsigned jobs_taken = 0;
  int unsigned soft_words = 0;
  string first_input_fault = "";

  wire [CORE_SIGNALS - 1:0] core_outputs = {
    vamos_canceller_tb.dut.u_engine_3.status_overflow,
    vamos_canceller_tb.dut.u_engine_3.status_busy,
    vamos_canceller_tb.dut.u_engine_3.soft_valid,
    vamos_canceller_tb.dut.u_engine_3.job_ready,
    vamos_canceller_tb.dut.u_engine_2.status_overflow,
    vamos_canceller_tb.dut.u_engine_2.status_busy,
    vamos_canceller_tb.dut.u_engine_2.soft_valid,
    vamos_canceller_tb.dut.u_engine_2.job_ready,
    vamos_canceller_tb.dut.u_engine_1.status_overflow,
    vamos_canceller_tb.dut.u_engine_1.status_busy,
    vamos_canceller_tb.dut.u_engine_1.soft_valid,
    vamos_canceller_tb.dut.u_engine_1.job_ready,
    vamos_canceller_tb.dut.u_engine_0.status_overflow,
    vamos_canceller_tb.dut.u_engine_0.status_busy,
    vamos_canceller_tb.dut.u_engine_0.soft_valid,
    vamos_canceller_tb.dut.u_engine_0.job_ready,
    vamos_canceller_tb.dut.egress_valid,
    vamos_canceller_tb.dut.ingress_ready
  };

  wire [HCLK_SIGNALS - 1:0] hclk_outputs = {
    vamos_canceller_tb.dut.hresp,
    vamos_canceller_tb.dut.hreadyout
  };

  initial begin
    void'($value$plusargs("xstate_from=%d", from_edge));
    void'($value$plusargs("xstate_after_release=%d", after_release));
    names[0] = "ingress_ready";
    names[1] = "egress_valid";
    for (int e = 0; e < 4; e++) begin
      names[2 + 4 * e] = $sformatf("u_engine_%0d.job_ready", e);
      names[3 + 4 * e] = $sformatf("u_engine_%0d.soft_valid", e);
      names[4 + 4 * e] = $sformatf("u_engine_%0d.status_busy", e);
      names[5 + 4 * e] = $sformatf("u_engine_%0d.status_overflow", e);
    end
    names[CORE_SIGNALS] = "hreadyout";
    names[CORE_SIGNALS + 1] = "hresp";
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_samples[i] = 0;
      last_unknown[i] = 0;
      ever_unknown[i] = 1'b0;
    end
  end

  // every input of the top, clocks and resets included
  function automatic string unknown_inputs();
    string found = "";
    if ($isunknown(vamos_canceller_tb.dut.core_clk)) begin
      found = {found, " core_clk"};
    end
    if ($isunknown(vamos_canceller_tb.dut.core_rst_n)) begin
      found = {found, " core_rst_n"};
    end
    if ($isunknown(vamos_canceller_tb.dut.hclk)) begin
      found = {found, " hclk"};
    end
    if ($isunknown(vamos_canceller_tb.dut.hresetn)) begin
      found = {found, " hresetn"};
    end
    if ($isunknown(vamos_canceller_tb.dut.ingress_valid)) begin
      found = {found, " ingress_valid"};
    end
    if ($isunknown(vamos_canceller_tb.dut.ingress_data)) begin
      found = {found, " ingress_data"};
    end
    if ($isunknown(vamos_canceller_tb.dut.ingress_tag)) begin
      found = {found, " ingress_tag"};
    end
    if ($isunknown(vamos_canceller_tb.dut.egress_ready)) begin
      found = {found, " egress_ready"};
    end
    if ($isunknown(vamos_canceller_tb.dut.slot_strobe)) begin
      found = {found, " slot_strobe"};
    end
    if ($isunknown(vamos_canceller_tb.dut.hsel)) begin
      found = {found, " hsel"};
    end
    if ($isunknown(vamos_canceller_tb.dut.haddr)) begin
      found = {found, " haddr"};
    end
    if ($isunknown(vamos_canceller_tb.dut.htrans)) begin
      found = {found, " htrans"};
    end
    if ($isunknown(vamos_canceller_tb.dut.hwrite)) begin
      found = {found, " hwrite"};
    end
    if ($isunknown(vamos_canceller_tb.dut.hsize)) begin
      found = {found, " hsize"};
    end
    if ($isunknown(vamos_canceller_tb.dut.hwdata)) begin
      found = {found, " hwdata"};
    end
    if ($isunknown(vamos_canceller_tb.dut.hready)) begin
      found = {found, " hready"};
    end
    if ($isunknown(vamos_canceller_tb.dut.scan_en)) begin
      found = {found, " scan_en"};
    end
    if ($isunknown(vamos_canceller_tb.dut.scan_in)) begin
      found = {found, " scan_in"};
    end
    return found;
  endfunction

  function automatic void note(input int index, input logic value);
    if ($isunknown(value)) begin
      ever_unknown[index] = 1'b1;
      last_unknown[index] = edges;
      if (edges >= from_edge) begin
        unknown_samples[index]++;
      end
    end
  endfunction

  // samples between edges
  always @(negedge vamos_canceller_tb.core_clk) begin
    if (!done && edges > 0) begin
      for (int i = 0; i < CORE_SIGNALS; i++) begin
        note(i, core_outputs[i]);
      end
      if (vamos_canceller_tb.dut.status_busy !== 4'b0000) begin
        busy_samples++;
      end
      jobs_taken += $countones(vamos_canceller_tb.dut.job_valid & vamos_canceller_tb.dut.job_ready);
      soft_words += $countones(vamos_canceller_tb.dut.soft_valid & vamos_canceller_tb.dut.soft_ready);
      if (edges >= from_edge && unknown_inputs() != "") begin
        if (input_faults == 0) begin
          first_input_fault = $sformatf("%s unknown at core_clk edge %0d", unknown_inputs(), edges);
        end
        input_faults++;
      end
    end
  end

  always @(negedge vamos_canceller_tb.hclk) begin
    if (!done && edges > 0) begin
      for (int i = 0; i < HCLK_SIGNALS; i++) begin
        note(CORE_SIGNALS + i, hclk_outputs[i]);
      end
    end
  end

  function automatic void report();
    int unsigned known_from = 0;
    int unsigned failures = 0;
    done = 1'b1;
    for (int i = 0; i < SIGNALS; i++) begin
      if (ever_unknown[i] && last_unknown[i] + 1 > known_from) begin
        known_from = last_unknown[i] + 1;
      end
      if (unknown_samples[i] > 0) begin
        failures++;
      end
      if (ever_unknown[i] && last_unknown[i] + 1 >= edges) begin
        $display("xstate: %s unknown to the end, at %0d samples of the window", names[i],
                 unknown_samples[i]);
      end else begin
        $display("xstate: %s known from edge %0d, unknown at %0d samples of the window",
                 names[i], ever_unknown[i] ? last_unknown[i] + 1 : 1, unknown_samples[i]);
      end
    end
    $display("xstate: %0d jobs taken and %0d soft words sent by the engines, an engine busy at %0d of %0d samples",
             jobs_taken, soft_words, busy_samples, edges);
    $display("FIGURE xstate_known_from_edge %0d", known_from);
    if (input_faults > 0) begin
      $display("XSTATE FAIL the bench does not drive every input: %s", first_input_fault);
    end else if (failures > 0) begin
      $display("XSTATE FAIL %0d control outputs unknown after core_clk edge %0d (known from edge %0d)",
               failures, from_edge, known_from);
    end else begin
      $display("XSTATE PASS every control output known from core_clk edge %0d (required %0d) to %0d edges after core_rst_n rose at edge %0d",
               known_from, from_edge, after_release, edges - released);
    end
  endfunction

  always @(posedge vamos_canceller_tb.core_clk) begin
    if (!done) begin
      edges++;
      released = vamos_canceller_tb.dut.core_rst_n === 1'b1 ? released + 1 : 0;
      if (released == after_release) begin
        report();
        $finish;
      end
      if (edges > release_limit && released == 0) begin
        done = 1'b1;
        $display("XSTATE FAIL core_rst_n still low at core_clk edge %0d", edges);
        $finish;
      end
    end
  end

  final begin
    if (!done) begin
      $display("XSTATE FAIL the run ended at core_clk edge %0d, %0d edges after core_rst_n rose, before the check closed",
               edges, released);
    end
  end

endmodule
