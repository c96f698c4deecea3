// Four-engine VAMOS pair canceller. Bursts enter at the west edge, the scheduler gives each
// one to an engine with both training sequences from the tables, and the reorder buffer sends
// the engines' soft decisions out at the east edge in the order the bursts were accepted.
// Software reaches the tables and counters through the AHB-Lite slave on hclk.
module vamos_canceller (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ingress_valid,
  input  logic [47:0] ingress_data,
  input  logic [7:0]  ingress_tag,
  output logic        ingress_ready,

  input  logic        egress_ready,
  output logic        egress_valid,
  output logic [31:0] egress_data,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        slot_strobe,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int ENGINES = 4;

  logic rst_early_n;
  logic rst_n;
  logic strobe;
  logic strobe_toggle;

  // ingress port to scheduler
  logic        start_valid;
  logic [5:0]  start_carrier;
  logic        start_begins;
  logic        start_stamp;
  logic        start_accept;
  logic        start_drop;
  logic        accept_allowed;
  logic        burst_waiting;
  logic        sample_valid;
  logic [47:0] sample_data;

  // table lookup
  logic        lookup_request;
  logic [5:0]  lookup_carrier;
  logic        lookup_begins;
  logic        lookup_stamp;
  logic        lookup_done;
  logic        lookup_valid;
  logic [25:0] lookup_sequence_0;
  logic [25:0] lookup_sequence_1;
  logic        tables_ready;

  // shadow tables and handshakes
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

  // counters
  logic        burst_accepted;
  logic        burst_completed;
  logic        burst_padded;
  logic        burst_bad_carrier;
  logic        burst_unpaired;
  logic        word_dropped;
  logic        word_mismatched;
  logic        reservation_freed;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_accepted;
  logic [31:0] snapshot_completed;
  logic [15:0] snapshot_padded;
  logic [15:0] snapshot_bad_carrier;
  logic [15:0] snapshot_unpaired;
  logic [15:0] snapshot_dropped;
  logic [15:0] snapshot_mismatched;
  logic [15:0] snapshot_burst_cycles;
  logic [3:0]  snapshot_overflow;

  // engine ports
  logic [ENGINES-1:0]       job_valid;
  logic [ENGINES-1:0]       job_ready;
  logic [ENGINES-1:0][5:0]  job_carrier;
  logic [ENGINES-1:0][25:0] job_sequence_0;
  logic [ENGINES-1:0][25:0] job_sequence_1;
  logic [ENGINES-1:0][2:0]  job_reservation;
  logic [ENGINES-1:0]       engine_sample_valid;
  logic [ENGINES-1:0][47:0] engine_sample_data;
  logic [ENGINES-1:0]       soft_valid;
  logic [ENGINES-1:0]       soft_ready;
  logic [ENGINES-1:0][31:0] soft_data;
  logic [ENGINES-1:0][4:0]  soft_word;
  logic [ENGINES-1:0][2:0]  soft_reservation;
  logic [ENGINES-1:0]       status_busy;
  logic [ENGINES-1:0]       status_overflow;
  logic [ENGINES-1:0][3:0]  engine_scan_in;
  logic [ENGINES-1:0][3:0]  engine_scan_out;

  reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rst_early_n (rst_early_n),
    .rst_n_out   (rst_n)
  );

  // slot strobe pin register
  always_ff @(posedge core_clk) begin
    strobe <= slot_strobe;
  end

  ingress_port u_ingress_port (
    .clk             (core_clk),
    .rst_early_n     (rst_early_n),
    .rst_n           (rst_n),
    .ingress_valid   (ingress_valid),
    .ingress_data    (ingress_data),
    .ingress_tag     (ingress_tag),
    .ingress_ready   (ingress_ready),
    .strobe          (strobe),
    .burst_waiting   (burst_waiting),
    .strobe_toggle   (strobe_toggle),
    .accept_allowed  (accept_allowed),
    .tables_ready    (tables_ready),
    .start_valid     (start_valid),
    .start_carrier   (start_carrier),
    .start_begins    (start_begins),
    .start_stamp     (start_stamp),
    .start_accept    (start_accept),
    .start_drop      (start_drop),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .burst_padded    (burst_padded),
    .burst_bad_carrier (burst_bad_carrier),
    .word_dropped    (word_dropped),
    .word_mismatched (word_mismatched)
  );

  scheduler u_scheduler (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .start_valid         (start_valid),
    .start_carrier       (start_carrier),
    .start_begins        (start_begins),
    .start_stamp         (start_stamp),
    .start_accept        (start_accept),
    .start_drop          (start_drop),
    .accept_allowed      (accept_allowed),
    .sample_valid        (sample_valid),
    .sample_data         (sample_data),
    .lookup_request      (lookup_request),
    .lookup_carrier      (lookup_carrier),
    .lookup_begins       (lookup_begins),
    .lookup_stamp        (lookup_stamp),
    .lookup_done         (lookup_done),
    .lookup_valid        (lookup_valid),
    .lookup_sequence_0   (lookup_sequence_0),
    .lookup_sequence_1   (lookup_sequence_1),
    .reservation_freed   (reservation_freed),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_carrier         (job_carrier),
    .job_sequence_0      (job_sequence_0),
    .job_sequence_1      (job_sequence_1),
    .job_reservation     (job_reservation),
    .engine_sample_valid (engine_sample_valid),
    .engine_sample_data  (engine_sample_data),
    .burst_accepted      (burst_accepted),
    .burst_unpaired      (burst_unpaired),
    .burst_waiting       (burst_waiting)
  );

  // Chains 0 to 7 each pass through two engine chains: top chain 2e + j enters the engine's
  // chain 2j and leaves from its chain 2j + 1.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign engine_scan_in[e][0] = scan_in[2 * e];
    assign engine_scan_in[e][1] = engine_scan_out[e][0];
    assign engine_scan_in[e][2] = scan_in[2 * e + 1];
    assign engine_scan_in[e][3] = engine_scan_out[e][2];
    assign scan_out[2 * e] = engine_scan_out[e][1];
    assign scan_out[2 * e + 1] = engine_scan_out[e][3];
  end

  assign scan_out[8] = 1'b0;

  vamos_engine u_engine_0 (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid[0]),
    .job_ready        (job_ready[0]),
    .job_carrier      (job_carrier[0]),
    .job_sequence_0   (job_sequence_0[0]),
    .job_sequence_1   (job_sequence_1[0]),
    .job_reservation  (job_reservation[0]),
    .sample_valid     (engine_sample_valid[0]),
    .sample_data      (engine_sample_data[0]),
    .soft_valid       (soft_valid[0]),
    .soft_ready       (soft_ready[0]),
    .soft_data        (soft_data[0]),
    .soft_word        (soft_word[0]),
    .soft_reservation (soft_reservation[0]),
    .status_busy      (status_busy[0]),
    .status_overflow  (status_overflow[0]),
    .scan_en          (scan_en),
    .scan_in          (engine_scan_in[0]),
    .scan_out         (engine_scan_out[0])
  );

  vamos_engine u_engine_1 (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid[1]),
    .job_ready        (job_ready[1]),
    .job_carrier      (job_carrier[1]),
    .job_sequence_0   (job_sequence_0[1]),
    .job_sequence_1   (job_sequence_1[1]),
    .job_reservation  (job_reservation[1]),
    .sample_valid     (engine_sample_valid[1]),
    .sample_data      (engine_sample_data[1]),
    .soft_valid       (soft_valid[1]),
    .soft_ready       (soft_ready[1]),
    .soft_data        (soft_data[1]),
    .soft_word        (soft_word[1]),
    .soft_reservation (soft_reservation[1]),
    .status_busy      (status_busy[1]),
    .status_overflow  (status_overflow[1]),
    .scan_en          (scan_en),
    .scan_in          (engine_scan_in[1]),
    .scan_out         (engine_scan_out[1])
  );

  vamos_engine u_engine_2 (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid[2]),
    .job_ready        (job_ready[2]),
    .job_carrier      (job_carrier[2]),
    .job_sequence_0   (job_sequence_0[2]),
    .job_sequence_1   (job_sequence_1[2]),
    .job_reservation  (job_reservation[2]),
    .sample_valid     (engine_sample_valid[2]),
    .sample_data      (engine_sample_data[2]),
    .soft_valid       (soft_valid[2]),
    .soft_ready       (soft_ready[2]),
    .soft_data        (soft_data[2]),
    .soft_word        (soft_word[2]),
    .soft_reservation (soft_reservation[2]),
    .status_busy      (status_busy[2]),
    .status_overflow  (status_overflow[2]),
    .scan_en          (scan_en),
    .scan_in          (engine_scan_in[2]),
    .scan_out         (engine_scan_out[2])
  );

  vamos_engine u_engine_3 (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid[3]),
    .job_ready        (job_ready[3]),
    .job_carrier      (job_carrier[3]),
    .job_sequence_0   (job_sequence_0[3]),
    .job_sequence_1   (job_sequence_1[3]),
    .job_reservation  (job_reservation[3]),
    .sample_valid     (engine_sample_valid[3]),
    .sample_data      (engine_sample_data[3]),
    .soft_valid       (soft_valid[3]),
    .soft_ready       (soft_ready[3]),
    .soft_data        (soft_data[3]),
    .soft_word        (soft_word[3]),
    .soft_reservation (soft_reservation[3]),
    .status_busy      (status_busy[3]),
    .status_overflow  (status_overflow[3]),
    .scan_en          (scan_en),
    .scan_in          (engine_scan_in[3]),
    .scan_out         (engine_scan_out[3])
  );

  // The scheduler offers a job only to an engine whose job_ready it has seen settle at 1,
  // so a job is always taken in the cycle it arrives. The raw reset guards the check too,
  // because the synchronized reset is unknown at power-up until the raw one has reached it.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        assert (!(job_valid[e] && !job_ready[e]));
      end
    end
  end

  reorder_buffer u_reorder_buffer (
    .clk                   (core_clk),
    .rst_early_n           (rst_early_n),
    .rst_n                 (rst_n),
    .soft_valid            (soft_valid),
    .soft_ready            (soft_ready),
    .soft_data             (soft_data),
    .soft_word             (soft_word),
    .soft_reservation      (soft_reservation),
    .egress_valid          (egress_valid),
    .egress_data           (egress_data),
    .egress_ready          (egress_ready),
    .reservation_freed     (reservation_freed),
    .burst_completed       (burst_completed)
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
    .scan_en            (scan_en),
    .copy_acknowledge   (copy_acknowledge),
    .copy_busy          (copy_busy),
    .tables_ready       (tables_ready),
    .strobe             (strobe),
    .strobe_toggle      (strobe_toggle),
    .lookup_request     (lookup_request),
    .lookup_carrier     (lookup_carrier),
    .lookup_begins      (lookup_begins),
    .lookup_stamp       (lookup_stamp),
    .lookup_done        (lookup_done),
    .lookup_valid       (lookup_valid),
    .lookup_sequence_0  (lookup_sequence_0),
    .lookup_sequence_1  (lookup_sequence_1)
  );

  ahb_slave #(.LANES(vamos_pkg::LANES)) u_ahb_slave (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .core_rst_n            (core_rst_n),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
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
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_accepted     (snapshot_accepted),
    .snapshot_completed    (snapshot_completed),
    .snapshot_padded       (snapshot_padded),
    .snapshot_bad_carrier  (snapshot_bad_carrier),
    .snapshot_unpaired     (snapshot_unpaired),
    .snapshot_dropped      (snapshot_dropped),
    .snapshot_mismatched   (snapshot_mismatched),
    .snapshot_burst_cycles (snapshot_burst_cycles),
    .snapshot_overflow     (snapshot_overflow)
  );

  counters u_counters (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .burst_accepted        (burst_accepted),
    .burst_completed       (burst_completed),
    .burst_padded          (burst_padded),
    .burst_bad_carrier     (burst_bad_carrier),
    .word_dropped          (word_dropped),
    .word_mismatched       (word_mismatched),
    .burst_unpaired        (burst_unpaired),
    .status_busy           (status_busy),
    .status_overflow       (status_overflow),
    .tables_ready          (tables_ready),
    .snapshot_request      (snapshot_request),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_accepted     (snapshot_accepted),
    .snapshot_completed    (snapshot_completed),
    .snapshot_padded       (snapshot_padded),
    .snapshot_bad_carrier  (snapshot_bad_carrier),
    .snapshot_unpaired     (snapshot_unpaired),
    .snapshot_dropped      (snapshot_dropped),
    .snapshot_mismatched   (snapshot_mismatched),
    .snapshot_burst_cycles (snapshot_burst_cycles),
    .snapshot_overflow     (snapshot_overflow)
  );

endmodule
