`timescale 1ns/1ps

// Egress words of a bench run, one a line in transfer order, for comparing netlists
module egress_capture;

  int file = 0;
  int unsigned words = 0;
  int unsigned edges = 0;
  string path = "egress_stream.txt";

  initial begin
    void'($value$plusargs("egress_capture=%s", path));
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("CAPTURE FAIL cannot write %s", path);
      $finish;
    end
  end

  always @(posedge vamos_canceller_tb.core_clk) begin
    edges++;
    if (vamos_canceller_tb.egress_valid === 1'b1 && vamos_canceller_tb.egress_ready === 1'b1) begin
      $fdisplay(file, "%08h", vamos_canceller_tb.egress_data);
      words++;
    end
    if (edges % 10000 == 0) begin
      $display("capture: core_clk edge %0d, %0d egress words", edges, words);
      $fflush(file);
    end
  end

  final begin
    $fdisplay(file, "end %0d words %0d edges", words, edges);
    $fclose(file);
  end

endmodule
