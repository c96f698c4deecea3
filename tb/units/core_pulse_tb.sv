`timescale 1ns/1ps

// The bus side after a core_rst_n pulse of exactly four core_clk cycles, swept over the hclk
// phase, with the slave, the core reset synchronizer and the tables as they stand in the top.
module core_pulse_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real HCLK_PERIOD = 14.285;
  localparam int  PULSE_CYCLES = 4;
  localparam int  OFFSETS = 25;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam int COMMIT_PENDING = 0;
  localparam int COMMITTED_VALID = 2;
  localparam int TABLES_READY = 3;
  localparam int CORE_RESET = 4;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        strobe = 1'b0;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        rst_early_n;
  logic        rst_n;
  logic        shadow_write;
  logic [5:0]  shadow_write_index;
  logic [25:0] shadow_write_data;
  logic [5:0]  shadow_read_index;
  logic [25:0] shadow_read_data;
  logic        commit_image;
  logic        copy_request;
  logic        copy_recovery;
  logic        copy_empty;
  logic        copy_acknowledge;
  logic        copy_busy;
  logic        tables_ready;
  logic        snapshot_request;
  logic        lookup_done;
  logic        lookup_valid;
  logic [25:0] lookup_sequence_0;
  logic [25:0] lookup_sequence_1;

  int errors = 0;
  int pulses = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .rst_early_n (rst_early_n),
    .rst_n_out   (rst_n)
  );

  tables u_tables (
    .hclk               (hclk),
    .shadow_write       (shadow_write),
    .shadow_write_index (shadow_write_index),
    .shadow_write_data  (shadow_write_data),
    .shadow_read_index  (shadow_read_index),
    .shadow_read_data   (shadow_read_data),
    .commit_image       (commit_image),
    .copy_request       (copy_request),
    .copy_recovery      (copy_recovery),
    .copy_empty         (copy_empty),
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .copy_acknowledge   (copy_acknowledge),
    .copy_busy          (copy_busy),
    .tables_ready       (tables_ready),
    .strobe             (strobe),
    .strobe_toggle      (1'b0),
    .lookup_request     (1'b0),
    .lookup_carrier     (6'd0),
    .lookup_begins      (1'b0),
    .lookup_stamp       (1'b0),
    .lookup_done        (lookup_done),
    .lookup_valid       (lookup_valid),
    .lookup_sequence_0  (lookup_sequence_0),
    .lookup_sequence_1  (lookup_sequence_1)
  );

  // the snapshot is answered at once, which this bench does not use
  ahb_slave u_ahb_slave (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .core_rst_n            (core_rst_n),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (3'b010),
    .hwdata                (hwdata),
    .hready                (hreadyout),
    .hreadyout             (hreadyout),
    .hrdata                (hrdata),
    .hresp                 (hresp),
    .shadow_write          (shadow_write),
    .shadow_write_index    (shadow_write_index),
    .shadow_write_data     (shadow_write_data),
    .shadow_read_index     (shadow_read_index),
    .shadow_read_data      (shadow_read_data),
    .commit_image          (commit_image),
    .copy_request          (copy_request),
    .copy_recovery         (copy_recovery),
    .copy_empty            (copy_empty),
    .copy_acknowledge      (copy_acknowledge),
    .copy_busy             (copy_busy),
    .tables_ready          (tables_ready),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_request),
    .snapshot_accepted     (32'd0),
    .snapshot_completed    (32'd0),
    .snapshot_padded       (16'd0),
    .snapshot_bad_carrier  (16'd0),
    .snapshot_unpaired     (16'd0),
    .snapshot_dropped      (16'd0),
    .snapshot_mismatched   (16'd0),
    .snapshot_burst_cycles (16'd0),
    .snapshot_overflow     (4'd0)
  );

  task automatic fail(input string message);
    errors++;
    $display("core_pulse: at %0t %s", $time, message);
  endtask

  // one transfer: address phase at the next hclk edge, then its data phase
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic response, output logic [31:0] read_data);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do begin
      @(posedge hclk);
    end while (!hreadyout);
    response = hresp;
    read_data = hrdata;
  endtask

  task automatic idle_phase();
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
  endtask

  task automatic status_read(output logic [31:0] status);
    logic response;
    transfer(1'b0, ADDRESS_STATUS, 32'd0, response, status);
    if (response) begin
      fail("STATUS read got ERROR");
    end
  endtask

  task automatic strobe_pulse();
    @(posedge core_clk);
    #1;
    strobe = 1'b1;
    repeat (4) @(posedge core_clk);
    #1;
    strobe = 1'b0;
  endtask

  task automatic wait_tables_ready();
    logic [31:0] status;
    int polls = 0;
    do begin
      status_read(status);
      polls++;
    end while (!status[TABLES_READY] && polls < 200);
    if (!status[TABLES_READY]) begin
      fail("tables_ready did not come back");
    end
  endtask

  // A pulse whose falling edge is offset after the late_edges-th core_clk edge that follows
  // an hclk edge, then the lead transfer in the first or second address phase after the
  // release and the other two behind it.
  task automatic pulse(input int permille, input int late_edges, input int address_phase,
                       input int lead);
    logic [11:0] order [3];
    logic        response;
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] status_after;
    realtime     released;
    realtime     first_edge;

    status_read(status_before);
    @(posedge hclk);
    repeat (late_edges + 1) @(posedge core_clk);
    #(CORE_PERIOD * permille / 1000.0);
    core_rst_n = 1'b0;
    #(CORE_PERIOD * PULSE_CYCLES);
    core_rst_n = 1'b1;
    released = $realtime;
    @(posedge hclk);
    first_edge = $realtime - released;
    if (address_phase == 2) begin
      idle_phase();
    end

    order[0] = lead == 0 ? ADDRESS_COMMIT : lead == 1 ? ADDRESS_SNAPSHOT : ADDRESS_STATUS;
    order[1] = lead == 0 ? ADDRESS_SNAPSHOT : lead == 1 ? ADDRESS_STATUS : ADDRESS_COMMIT;
    order[2] = lead == 0 ? ADDRESS_STATUS : lead == 1 ? ADDRESS_COMMIT : ADDRESS_SNAPSHOT;
    foreach (order[index]) begin
      transfer(order[index] != ADDRESS_STATUS, order[index], 32'd1, response, data);
      if (order[index] != ADDRESS_STATUS && response !== 1'b1) begin
        fail($sformatf("pulse at %0d/1000 after core_clk edge %0d, first hclk edge %.3f ns after the release, address phase %0d: write to %03h got OKAY",
                       permille, late_edges + 1, first_edge, address_phase, order[index]));
      end
      if (order[index] == ADDRESS_STATUS && (data[TABLES_READY] || data[COMMIT_PENDING])) begin
        fail($sformatf("pulse at %0d/1000 after core_clk edge %0d, address phase %0d: STATUS %08h right after the release",
                       permille, late_edges + 1, address_phase, data));
      end
    end

    wait_tables_ready();
    status_read(status_after);
    if (status_after[COMMITTED_VALID] !== status_before[COMMITTED_VALID] || status_after[COMMIT_PENDING] || !status_after[CORE_RESET]) begin
      fail($sformatf("STATUS %08h after the recovery, %08h before", status_after, status_before));
    end
    transfer(1'b1, ADDRESS_STATUS, 32'h10, response, data);
    pulses++;
  endtask

  initial begin
    logic        response;
    logic [31:0] data;
    logic [31:0] status;

    #(HCLK_PERIOD * 3.3);
    hresetn = 1'b1;
    #(CORE_PERIOD * 2.6);
    core_rst_n = 1'b1;
    wait_tables_ready();

    // one commit, so the recovery has an image to reload
    transfer(1'b1, ADDRESS_COMMIT, 32'd1, response, data);
    if (response) begin
      fail("the first commit got ERROR");
    end
    repeat (4) @(posedge hclk);
    strobe_pulse();
    repeat (60) @(posedge hclk);
    status_read(status);
    if (!status[COMMITTED_VALID] || status[COMMIT_PENDING]) begin
      fail($sformatf("STATUS %08h after the first commit", status));
    end
    transfer(1'b1, ADDRESS_STATUS, 32'h10, response, data);

    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int late_edges = 0; late_edges < 2; late_edges++) begin
        for (int address_phase = 1; address_phase <= 2; address_phase++) begin
          for (int lead = 0; lead < 3; lead++) begin
            pulse(20 + 40 * offset, late_edges, address_phase, lead);
          end
        end
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS core_pulse: %0d pulses of %0d core_clk cycles", pulses, PULSE_CYCLES);
    end else begin
      $display("UNIT FAIL core_pulse: %0d errors in %0d pulses", errors, pulses);
      $error("core_pulse: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("UNIT FAIL core_pulse: watchdog");
    $error("core_pulse: watchdog");
    $finish;
  end

endmodule
