`timescale 1ns/1ps

// The top's outputs at both edges of both clocks in a bench run, a line each time they differ
// from the last line, the engines' job_ready, and each burst's cycles from start to finish
module port_trace;

  int file = 0;
  int unsigned samples = 0;
  int unsigned changes = 0;
  string path = "port_trace.txt";
  string line;
  string last_line = "";
  logic [3:0] last_ready = 4'bxxxx;
  logic [3:0] last_busy = 4'b0000;
  logic [3:0] finish;
  int unsigned cycle = 0;
  int unsigned started [4];

  initial begin
    void'($value$plusargs("port_trace=%s", path));
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("TRACE FAIL cannot write %s", path);
      $finish;
    end
  end

  always @(posedge vamos_canceller_tb.core_clk or negedge vamos_canceller_tb.core_clk
           or posedge vamos_canceller_tb.hclk or negedge vamos_canceller_tb.hclk) begin
    samples++;
    line = $sformatf("%b %b %h %b %h %b %h", vamos_canceller_tb.ingress_ready,
                     vamos_canceller_tb.egress_valid, vamos_canceller_tb.egress_data,
                     vamos_canceller_tb.hreadyout, vamos_canceller_tb.hrdata,
                     vamos_canceller_tb.hresp, vamos_canceller_tb.scan_out);
    if (line != last_line) begin
      $fdisplay(file, "P %0t %s", $time, line);
      last_line = line;
      changes++;
    end
    if (vamos_canceller_tb.dut.job_ready !== last_ready) begin
      $fdisplay(file, "I %0t %b", $time, vamos_canceller_tb.dut.job_ready);
      last_ready = vamos_canceller_tb.dut.job_ready;
    end
  end

  // processing time of each burst, in core_clk cycles
  assign finish = {vamos_canceller_tb.dut.u_engine_3.process_finish,
                   vamos_canceller_tb.dut.u_engine_2.process_finish,
                   vamos_canceller_tb.dut.u_engine_1.process_finish,
                   vamos_canceller_tb.dut.u_engine_0.process_finish};

  always @(posedge vamos_canceller_tb.core_clk) begin
    cycle++;
    for (int e = 0; e < 4; e++) begin
      if (vamos_canceller_tb.dut.status_busy[e] === 1'b1 && last_busy[e] !== 1'b1) begin
        started[e] = cycle;
      end
      if (finish[e] === 1'b1) begin
        $fdisplay(file, "F %0d %0d %0d", cycle, e, cycle - started[e]);
      end
    end
    last_busy = vamos_canceller_tb.dut.status_busy;
  end

  final begin
    $fdisplay(file, "end %0d samples %0d changes", samples, changes);
    $fclose(file);
  end

endmodule
