diff -ruN a/tb/vamos_canceller_tb.sv b/tb/vamos_canceller_tb.sv
--- a/tb/vamos_canceller_tb.sv
+++ b/tb/vamos_canceller_tb.sv
@@ -11,9 +11,10 @@
   localparam logic [11:0] ADDRESS_STATUS = 12'h010;
   localparam logic [11:0] ADDRESS_COUNTERS = 12'h040;
   localparam logic [11:0] ADDRESS_BURST_CYCLES = 12'h05C;
+  localparam logic [11:0] ADDRESS_ENGINE_STATUS = 12'h060;
   localparam logic [11:0] ADDRESS_TRAINING = 12'h100;
   localparam logic [11:0] ADDRESS_PAIRING = 12'h200;
-  localparam logic [31:0] ID_VALUE = 32'h5641_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5641_4D02;
 
   localparam int COMMIT_PENDING = 0;
   localparam int COPY_BUSY = 1;
@@ -54,10 +55,12 @@
   localparam logic [7:0] OP_LIMIT = 8'h18;
   localparam logic [7:0] OP_POLL = 8'h19;
   localparam logic [7:0] OP_CHECK_EGRESS = 8'h1A;
+  localparam logic [7:0] OP_ENGINE_STATUS = 8'h1B;
 
   localparam int TABLE_ENTRIES = 64;
   localparam int BURST_EGRESS_WORDS = 58;
   localparam int MAX_ERRORS = 20;
+  localparam int ENGINE_STATUS_MISFITS = 7;
 
   // inputs driven from initial blocks change this long after a clock edge
   localparam realtime DRIVE_DELAY = 1.0;
@@ -109,6 +112,7 @@
   logic [31:0] shadow [TABLE_ENTRIES];
   int          errors = 0;
   int unsigned lanes = 0;
+  int          engine_status_snapshots = 0;
 
   vamos_canceller dut (
     .core_clk      (core_clk),
@@ -632,7 +636,7 @@
       u_ahb.clear();
       u_ahb.add_read(12'h014);
       u_ahb.add_read(12'h03C);
-      u_ahb.add_read(12'h060);
+      u_ahb.add_read(12'h064);
       u_ahb.add_read(12'h0FC);
       u_ahb.add_read(12'h140);
       u_ahb.add_read(12'h1FC);
@@ -750,6 +754,210 @@
     end
   endtask
 
+  // ENGINE_STATUS
+
+  // sizes other than a word and misaligned addresses at ENGINE_STATUS
+  function automatic void add_engine_status_misfits();
+    u_ahb.add(2'b10, 1'b0, 1'b0, 3'd0, ADDRESS_ENGINE_STATUS, 32'h0);
+    u_ahb.add(2'b10, 1'b0, 1'b0, 3'd1, ADDRESS_ENGINE_STATUS, 32'h0);
+    u_ahb.add(2'b10, 1'b0, 1'b0, 3'd3, ADDRESS_ENGINE_STATUS, 32'h0);
+    u_ahb.add(2'b10, 1'b0, 1'b0, 3'd2, ADDRESS_ENGINE_STATUS + 12'd2, 32'h0);
+    u_ahb.add(2'b10, 1'b0, 1'b0, 3'd0, ADDRESS_ENGINE_STATUS + 12'd3, 32'h0);
+    u_ahb.add(2'b10, 1'b0, 1'b1, 3'd0, ADDRESS_ENGINE_STATUS, 32'h0000_000F);
+    u_ahb.add(2'b10, 1'b0, 1'b1, 3'd2, ADDRESS_ENGINE_STATUS + 12'd1, 32'h0000_000F);
+  endfunction
+
+  // one transfer of the last list, and the value of a read that got OKAY
+  function automatic void expect_transfer(input int index, input logic response,
+                                          input logic [31:0] value, input string what);
+    if (u_ahb.result_response[index] !== response) begin
+      fail($sformatf("%s: %s %03h got hresp %0b, expected %0b", what,
+                     u_ahb.op_write[index] ? "write" : "read", u_ahb.op_address[index],
+                     u_ahb.result_response[index], response));
+    end else if (response === OKAY && !u_ahb.op_write[index] && u_ahb.result_data[index] !== value) begin
+      fail($sformatf("%s: read %03h gives %08h, expected %08h", what, u_ahb.op_address[index],
+                     u_ahb.result_data[index], value));
+    end
+  endfunction
+
+  // A snapshot request, then ENGINE_STATUS from the new snapshot. The first STATUS read
+  // keeps the ENGINE_STATUS read out of the request's data phase, and the second tells
+  // whether the snapshot was still pending when ENGINE_STATUS was read.
+  task automatic engine_status_snapshot(input string when = "");
+    string what;
+    engine_status_snapshots++;
+    what = $sformatf("snapshot %0d%s", engine_status_snapshots, when);
+    u_ahb.clear();
+    u_ahb.add_write(ADDRESS_SNAPSHOT, 32'h1);
+    u_ahb.add_read(ADDRESS_STATUS);
+    u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    u_ahb.add_read(ADDRESS_STATUS);
+    u_ahb.run();
+    if (u_ahb.result_response[0] !== OKAY) begin
+      fail($sformatf("CONTROL_SNAPSHOT of %s got ERROR", what));
+      return;
+    end
+    if (!u_ahb.result_data[3][SNAPSHOT_PENDING] && !u_ahb.result_data[3][SNAPSHOT_VALID]) begin
+      fail($sformatf("STATUS %08h: %s not pending after its request", u_ahb.result_data[3], what));
+    end
+    if (!u_ahb.result_data[3][SNAPSHOT_VALID]) begin
+      expect_transfer(2, ERROR, 32'h0, $sformatf("ENGINE_STATUS while %s is pending", what));
+    end else begin
+      expect_transfer(2, u_ahb.result_response[2], 32'h0, $sformatf("ENGINE_STATUS around %s", what));
+    end
+    poll_status(SNAPSHOT_VALID, 1'b1, 400, what);
+    u_ahb.clear();
+    u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    u_ahb.run();
+    expect_transfer(0, OKAY, 32'h0, $sformatf("ENGINE_STATUS from %s", what));
+  endtask
+
+  // ERROR rules before and after the first snapshot, and the unmapped words around it
+  task automatic engine_status_rules();
+    logic [31:0] status;
+    int count;
+
+    // before any snapshot every access gets ERROR and starts nothing
+    u_ahb.clear();
+    u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    u_ahb.add_write(ADDRESS_ENGINE_STATUS, 32'h0000_000F);
+    add_engine_status_misfits();
+    u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    u_ahb.add_read(ADDRESS_STATUS);
+    u_ahb.add_read(ADDRESS_ID);
+    u_ahb.run();
+    for (int i = 0; i < ENGINE_STATUS_MISFITS + 3; i++) begin
+      expect_transfer(i, ERROR, 32'h0, "ENGINE_STATUS before any snapshot");
+    end
+    status = u_ahb.result_data[ENGINE_STATUS_MISFITS + 3];
+    if (u_ahb.result_response[ENGINE_STATUS_MISFITS + 3] !== OKAY || status[SNAPSHOT_PENDING]
+        || status[SNAPSHOT_VALID]) begin
+      fail($sformatf("STATUS %08h after refused ENGINE_STATUS accesses", status));
+    end
+    expect_transfer(ENGINE_STATUS_MISFITS + 4, OKAY, ID_VALUE, "ID");
+
+    engine_status_snapshot(" after power-up");
+
+    // then only a word read is served, and no write changes what it reads
+    u_ahb.clear();
+    u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    u_ahb.add_write(ADDRESS_ENGINE_STATUS, 32'hFFFF_FFFF);
+    u_ahb.add_write(ADDRESS_ENGINE_STATUS, 32'h0000_000F);
+    u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    add_engine_status_misfits();
+
+    // unmapped words one address bit away, where no other register lies, and two more
+    for (int bit_index = 2; bit_index < 12; bit_index++) begin
+      if (bit_index != 5 && bit_index != 9) begin
+        u_ahb.add_read(ADDRESS_ENGINE_STATUS ^ (12'h1 << bit_index));
+        u_ahb.add_write(ADDRESS_ENGINE_STATUS ^ (12'h1 << bit_index), 32'h0000_000F);
+      end
+    end
+    u_ahb.add_read(12'h014);
+    u_ahb.add_read(12'h07C);
+    count = u_ahb.op_count;
+    u_ahb.add_read(ADDRESS_STATUS);
+    u_ahb.add_read(ADDRESS_ID);
+    u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    u_ahb.run();
+    expect_transfer(0, OKAY, 32'h0, "ENGINE_STATUS after a snapshot");
+    expect_transfer(1, ERROR, 32'h0, "write to ENGINE_STATUS after a snapshot");
+    expect_transfer(2, ERROR, 32'h0, "write to ENGINE_STATUS after a snapshot");
+    expect_transfer(3, OKAY, 32'h0, "ENGINE_STATUS after refused writes");
+    for (int i = 4; i < 4 + ENGINE_STATUS_MISFITS; i++) begin
+      expect_transfer(i, ERROR, 32'h0, "ENGINE_STATUS access of a wrong size or alignment");
+    end
+    for (int i = 4 + ENGINE_STATUS_MISFITS; i < count; i++) begin
+      expect_transfer(i, ERROR, 32'h0, "unmapped word near ENGINE_STATUS");
+    end
+    status = u_ahb.result_data[count];
+    if (u_ahb.result_response[count] !== OKAY || status[SNAPSHOT_PENDING] || !status[SNAPSHOT_VALID]) begin
+      fail($sformatf("STATUS %08h after refused ENGINE_STATUS writes", status));
+    end
+    expect_transfer(count + 1, OKAY, ID_VALUE, "ID after refused ENGINE_STATUS writes");
+    expect_transfer(count + 2, OKAY, 32'h0, "ENGINE_STATUS at the end of the list");
+  endtask
+
+  // hresetn alone, with ENGINE_STATUS or ID in the first address phase after it
+  task automatic engine_status_hreset(input logic id_first);
+    logic [31:0] status;
+
+    @(posedge hclk);
+    #(hclk_period * 0.4);
+    hresetn = 1'b0;
+    repeat (3) @(posedge hclk);
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn = 1'b1;
+    committed_known = 1'b0;
+
+    u_ahb.clear();
+    if (id_first) begin
+      u_ahb.add_read(ADDRESS_ID);
+      u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    end else begin
+      u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+      u_ahb.add_read(ADDRESS_ID);
+    end
+    u_ahb.add_write(ADDRESS_ENGINE_STATUS, 32'h0000_000F);
+    u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    u_ahb.add_read(ADDRESS_STATUS);
+    u_ahb.run(1'b0);
+    expect_transfer(0, id_first ? OKAY : ERROR, ID_VALUE, "first address phase after hresetn");
+    expect_transfer(1, id_first ? ERROR : OKAY, ID_VALUE, "second address phase after hresetn");
+    expect_transfer(2, ERROR, 32'h0, "write to ENGINE_STATUS after hresetn");
+    expect_transfer(3, ERROR, 32'h0, "ENGINE_STATUS after hresetn, before a new snapshot");
+    status = u_ahb.result_data[4];
+    if (u_ahb.result_response[4] !== OKAY || status[SNAPSHOT_PENDING] || status[SNAPSHOT_VALID]) begin
+      fail($sformatf("STATUS %08h after hresetn", status));
+    end
+  endtask
+
+  // core_rst_n alone, with ENGINE_STATUS or ID in the first address phase after it. A
+  // snapshot taken before the reset stays readable through it.
+  task automatic engine_status_core_reset(input logic id_first, input logic held);
+    logic response;
+    logic [31:0] status;
+
+    response = held ? OKAY : ERROR;
+    @(posedge core_clk);
+    #(core_period * 0.3);
+    core_rst_n = 1'b0;
+    wait_core(15);
+    u_ahb.clear();
+    u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    u_ahb.add_write(ADDRESS_ENGINE_STATUS, 32'h0000_000F);
+    u_ahb.add_write(ADDRESS_SNAPSHOT, 32'h1);
+    u_ahb.add_read(ADDRESS_STATUS);
+    u_ahb.run();
+    expect_transfer(0, response, 32'h0, "ENGINE_STATUS during core_rst_n");
+    expect_transfer(1, ERROR, 32'h0, "write to ENGINE_STATUS during core_rst_n");
+    expect_transfer(2, ERROR, 32'h0, "CONTROL_SNAPSHOT during core_rst_n");
+    status = u_ahb.result_data[3];
+    if (status[TABLES_READY] || status[SNAPSHOT_PENDING] || status[SNAPSHOT_VALID] !== held) begin
+      fail($sformatf("STATUS %08h during core_rst_n", status));
+    end
+    wait_core(25);
+
+    @(posedge core_clk);
+    #(core_period * 0.6);
+    core_rst_n = 1'b1;
+    u_ahb.clear();
+    if (id_first) begin
+      u_ahb.add_read(ADDRESS_ID);
+      u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+    end else begin
+      u_ahb.add_read(ADDRESS_ENGINE_STATUS);
+      u_ahb.add_read(ADDRESS_ID);
+    end
+    u_ahb.run(1'b0);
+    expect_transfer(0, id_first ? OKAY : response, id_first ? ID_VALUE : 32'h0,
+                    "first address phase after core_rst_n");
+    expect_transfer(1, id_first ? response : OKAY, id_first ? 32'h0 : ID_VALUE,
+                    "second address phase after core_rst_n");
+    poll_status(TABLES_READY, 1'b1, 400, "tables_ready after core_rst_n");
+  endtask
+
   // burst spread over the engines and the reservations, from the port timing alone
   task automatic throughput(input int wave);
     logic [31:0] burst_cycles;
@@ -892,6 +1100,14 @@
       OP_WAIT_READY: wait_ready();
       OP_LIMIT: limit = int'(argument);
       OP_POLL: poll_status(int'(argument[7:0]), argument[8], 400, "STATUS poll");
+      OP_ENGINE_STATUS: begin
+        case (argument[7:0])
+          8'd0: engine_status_rules();
+          8'd1: engine_status_hreset(argument[8]);
+          8'd2: engine_status_core_reset(argument[8], argument[9]);
+          default: engine_status_snapshot();
+        endcase
+      end
       OP_CHECK_EGRESS: begin
         if (u_egress.epoch_words < int'(argument)) begin
           fail($sformatf("%0d of %0d egress words out by run cycle %0d", u_egress.epoch_words,
