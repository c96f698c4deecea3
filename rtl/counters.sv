// Burst and error counters on core_clk, with the longest busy run of any engine and the
// engines' overflow flags. On a snapshot request from hclk every value is copied at one
// edge into snapshot registers, which then stand still for the bus to read until the next
// request.
module counters (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        burst_accepted,
  input  logic        burst_completed,
  input  logic        burst_padded,
  input  logic        burst_bad_carrier,
  input  logic        burst_unpaired,
  input  logic        word_dropped,
  input  logic        word_mismatched,
  input  logic [3:0]  status_busy,
  input  logic [3:0]  status_overflow,
  input  logic        tables_ready,

  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  output logic [31:0] snapshot_accepted,
  output logic [31:0] snapshot_completed,
  output logic [15:0] snapshot_padded,
  output logic [15:0] snapshot_bad_carrier,
  output logic [15:0] snapshot_unpaired,
  output logic [15:0] snapshot_dropped,
  output logic [15:0] snapshot_mismatched,
  output logic [15:0] snapshot_burst_cycles,
  output logic [3:0]  snapshot_overflow
);

  localparam int ENGINES = 4;
  localparam logic [15:0] RUN_LIMIT = 16'hffff;

  logic [6:0]              event_seen;
  logic [ENGINES-1:0]      busy;
  logic [ENGINES-1:0][15:0] busy_run;
  logic [ENGINES-1:0]      run_at_longest;
  logic [31:0]             count_accepted;
  logic [31:0]             count_completed;
  logic [15:0]             count_padded;
  logic [15:0]             count_bad_carrier;
  logic [15:0]             count_unpaired;
  logic [15:0]             count_dropped;
  logic [15:0]             count_mismatched;
  logic [15:0]             longest_run;
  logic                    request_seen;
  logic                    capture;
  logic                    capture_clk;

  // event inputs arrive from across the band and are registered first
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= 7'd0;
      busy <= '0;
    end else begin
      event_seen <= {word_mismatched, word_dropped, burst_unpaired, burst_bad_carrier, burst_padded, burst_completed, burst_accepted};
      busy <= status_busy;
    end
  end

  // event counts
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_accepted <= 32'd0;
      count_completed <= 32'd0;
      count_padded <= 16'd0;
      count_bad_carrier <= 16'd0;
      count_unpaired <= 16'd0;
      count_dropped <= 16'd0;
      count_mismatched <= 16'd0;
    end else begin
      count_accepted <= count_accepted + 32'(event_seen[0]);
      count_completed <= count_completed + 32'(event_seen[1]);
      count_padded <= count_padded + 16'(event_seen[2]);
      count_bad_carrier <= count_bad_carrier + 16'(event_seen[3]);
      count_unpaired <= count_unpaired + 16'(event_seen[4]);
      count_dropped <= count_dropped + 16'(event_seen[5]);
      count_mismatched <= count_mismatched + 16'(event_seen[6]);
    end
  end

  // longest busy run
  // Every run counts up from 0 one step a cycle, so the longest run so far only has to
  // step along with any run that has caught up with it.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_run <= '0;
      longest_run <= 16'd0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (!busy[engine]) begin
          busy_run[engine] <= 16'd0;
        end else if (busy_run[engine] != RUN_LIMIT) begin
          busy_run[engine] <= busy_run[engine] + 16'd1;
        end
      end
      if ((run_at_longest != '0) & (longest_run != RUN_LIMIT)) begin
        longest_run <= longest_run + 16'd1;
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      run_at_longest[engine] = busy[engine] & (busy_run[engine] == longest_run);
    end
  end

  // snapshot
  synchronizer u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (request_seen)
  );

  // A request is taken only once the tables are ready after a core reset. A request that
  // the bus side saw answered just before the reset is then low again, so it can't be
  // captured a second time while the bus reads the snapshot.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= request_seen & (snapshot_acknowledge | tables_ready);
    end
  end

  assign capture = request_seen & ~snapshot_acknowledge & tables_ready;

  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The snapshot is not reset, so a core reset never changes what the bus may be reading.
  // The overflow flags leave a register in each engine, so they are taken as they arrive.
  always_ff @(posedge capture_clk) begin
    snapshot_accepted <= count_accepted;
    snapshot_completed <= count_completed;
    snapshot_padded <= count_padded;
    snapshot_bad_carrier <= count_bad_carrier;
    snapshot_unpaired <= count_unpaired;
    snapshot_dropped <= count_dropped;
    snapshot_mismatched <= count_mismatched;
    snapshot_burst_cycles <= longest_run;
    snapshot_overflow <= status_overflow;
  end

endmodule
