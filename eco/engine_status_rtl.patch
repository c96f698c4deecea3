diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -43,10 +43,11 @@
   input  logic [15:0] snapshot_unpaired,
   input  logic [15:0] snapshot_dropped,
   input  logic [15:0] snapshot_mismatched,
-  input  logic [15:0] snapshot_burst_cycles
+  input  logic [15:0] snapshot_burst_cycles,
+  input  logic [3:0]  snapshot_overflow
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h5641_4D01;
+  localparam logic [31:0] IDENTIFICATION = 32'h5641_4D02;
   localparam logic [7:0] ENGINES = 8'd4;
   localparam logic [7:0] CARRIERS = 8'd48;
 
@@ -56,6 +57,7 @@
   localparam logic [9:0] INDEX_COMMIT = 10'h002;
   localparam logic [9:0] INDEX_SNAPSHOT = 10'h003;
   localparam logic [9:0] INDEX_STATUS = 10'h004;
+  localparam logic [9:0] INDEX_ENGINE_STATUS = 10'h018;
 
   typedef enum logic [1:0] {
     COPY_IDLE,
@@ -78,6 +80,7 @@
   logic [9:0]  address_index;
   logic        address_control;
   logic        address_counter;
+  logic        address_engine_status;
   logic        address_training;
   logic        address_pairing;
   logic        address_mapped;
@@ -99,6 +102,7 @@
   logic [31:0] read_value;
   logic [31:0] counter_value;
   logic [31:0] status_value;
+  logic [31:0] engine_status_value;
 
   copy_state_t copy_state;
   logic        commit_pending;
@@ -144,18 +148,19 @@
   assign address_index = haddr[11:2];
   assign address_control = (address_index <= INDEX_STATUS);
   assign address_counter = (haddr[11:5] == 7'b0000_010);
+  assign address_engine_status = (address_index == INDEX_ENGINE_STATUS);
   assign address_training = (haddr[11:6] == 6'b0001_00);
   assign address_pairing = (haddr[11:8] == 4'h2) & (haddr[7:6] != 2'b11);
-  assign address_mapped = address_control | address_counter | address_training | address_pairing;
+  assign address_mapped = address_control | address_counter | address_engine_status | address_training | address_pairing;
 
   assign shadow_locked = commit_pending | handshake_busy | commit_write;
   assign commit_locked = (copy_state != COPY_IDLE) | commit_write | handshake_busy | ~core_ready_now;
 
-  assign read_error = address_counter & ~snapshot_valid;
+  assign read_error = (address_counter | address_engine_status) & ~snapshot_valid;
 
   always_comb begin
     write_error = 1'b0;
-    if (address_counter) begin
+    if (address_counter | address_engine_status) begin
       write_error = 1'b1;
     end
     if ((address_index == INDEX_ID) | (address_index == INDEX_CAPABILITY)) begin
@@ -354,6 +359,8 @@
     end
   end
 
+  assign engine_status_value = snapshot_valid ? {28'd0, snapshot_overflow} : 32'd0;
+
   assign status_value = {25'd0, snapshot_valid, snapshot_pending, core_reset, core_ready_now, committed_valid, handshake_busy, commit_pending};
 
   always_comb begin
@@ -362,6 +369,8 @@
       read_value[25:0] = shadow_read_data;
     end else if (access_index[9:3] == 7'd2) begin
       read_value = counter_value;
+    end else if (access_index == INDEX_ENGINE_STATUS) begin
+      read_value = engine_status_value;
     end else begin
       case (access_index[2:0])
         3'd0: read_value = IDENTIFICATION;
diff -ruN a/rtl/counters.sv b/rtl/counters.sv
--- a/rtl/counters.sv
+++ b/rtl/counters.sv
@@ -1,6 +1,7 @@
-// Burst and error counters on core_clk, with the longest busy run of any engine. On a
-// snapshot request from hclk every value is copied at one edge into snapshot registers,
-// which then stand still for the bus to read until the next request.
+// Burst and error counters on core_clk, with the longest busy run of any engine and the
+// engines' overflow flags. On a snapshot request from hclk every value is copied at one
+// edge into snapshot registers, which then stand still for the bus to read until the next
+// request.
 module counters (
   input  logic        core_clk,
   input  logic        rst_n,
@@ -14,6 +15,8 @@
   input  logic        word_dropped,
   input  logic        word_mismatched,
   input  logic [3:0]  status_busy,
+  input  logic [3:0]  status_overflow,
+  input  logic        tables_ready,
 
   input  logic        snapshot_request,
   output logic        snapshot_acknowledge,
@@ -24,7 +27,8 @@
   output logic [15:0] snapshot_unpaired,
   output logic [15:0] snapshot_dropped,
   output logic [15:0] snapshot_mismatched,
-  output logic [15:0] snapshot_burst_cycles
+  output logic [15:0] snapshot_burst_cycles,
+  output logic [3:0]  snapshot_overflow
 );
 
   localparam int ENGINES = 4;
@@ -113,15 +117,18 @@
     .q     (request_seen)
   );
 
+  // A request is taken only once the tables are ready after a core reset. A request that
+  // the bus side saw answered just before the reset is then low again, so it can't be
+  // captured a second time while the bus reads the snapshot.
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
       snapshot_acknowledge <= 1'b0;
     end else begin
-      snapshot_acknowledge <= request_seen;
+      snapshot_acknowledge <= request_seen & (snapshot_acknowledge | tables_ready);
     end
   end
 
-  assign capture = request_seen & ~snapshot_acknowledge;
+  assign capture = request_seen & ~snapshot_acknowledge & tables_ready;
 
   clock_gate u_capture_gate (
     .clk         (core_clk),
@@ -131,6 +138,7 @@
   );
 
   // The snapshot is not reset, so a core reset never changes what the bus may be reading.
+  // The overflow flags leave a register in each engine, so they are taken as they arrive.
   always_ff @(posedge capture_clk) begin
     snapshot_accepted <= count_accepted;
     snapshot_completed <= count_completed;
@@ -140,6 +148,7 @@
     snapshot_dropped <= count_dropped;
     snapshot_mismatched <= count_mismatched;
     snapshot_burst_cycles <= longest_run;
+    snapshot_overflow <= status_overflow;
   end
 
 endmodule
diff -ruN a/rtl/vamos_canceller.sv b/rtl/vamos_canceller.sv
--- a/rtl/vamos_canceller.sv
+++ b/rtl/vamos_canceller.sv
@@ -93,6 +93,7 @@
   logic [15:0] snapshot_dropped;
   logic [15:0] snapshot_mismatched;
   logic [15:0] snapshot_burst_cycles;
+  logic [3:0]  snapshot_overflow;
 
   // engine ports
   logic [ENGINES-1:0]       job_valid;
@@ -373,7 +374,8 @@
     .snapshot_unpaired     (snapshot_unpaired),
     .snapshot_dropped      (snapshot_dropped),
     .snapshot_mismatched   (snapshot_mismatched),
-    .snapshot_burst_cycles (snapshot_burst_cycles)
+    .snapshot_burst_cycles (snapshot_burst_cycles),
+    .snapshot_overflow     (snapshot_overflow)
   );
 
   counters u_counters (
@@ -388,6 +390,8 @@
     .word_mismatched       (word_mismatched),
     .burst_unpaired        (burst_unpaired),
     .status_busy           (status_busy),
+    .status_overflow       (status_overflow),
+    .tables_ready          (tables_ready),
     .snapshot_request      (snapshot_request),
     .snapshot_acknowledge  (snapshot_acknowledge),
     .snapshot_accepted     (snapshot_accepted),
@@ -397,7 +401,8 @@
     .snapshot_unpaired     (snapshot_unpaired),
     .snapshot_dropped      (snapshot_dropped),
     .snapshot_mismatched   (snapshot_mismatched),
-    .snapshot_burst_cycles (snapshot_burst_cycles)
+    .snapshot_burst_cycles (snapshot_burst_cycles),
+    .snapshot_overflow     (snapshot_overflow)
   );
 
 endmodule
