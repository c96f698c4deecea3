// Job intake and the two burst stores as a ping-pong pair. A job takes the free store that is
// next in turn, its 156 sample words are written there at addresses 0 to 155, and the store
// is handed to processing once full. Stores are processed in the order they were filled and
// freed when their job is done.
module burst_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // job port
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [5:0]  job_carrier,
  input  logic [25:0] job_sequence_0,
  input  logic [25:0] job_sequence_1,
  input  logic [2:0]  job_reservation,

  // sample port
  input  logic        sample_valid,
  input  logic [47:0] sample_data,
  output logic        status_overflow,

  // ingress write
  output logic        ingress_write,
  output logic        ingress_store,
  output logic [7:0]  ingress_address,
  output logic [47:0] ingress_data,

  // processing
  output logic        process_ready,
  output logic        process_store,
  output logic [5:0]  process_carrier,
  output logic [25:0] process_sequence_0,
  output logic [25:0] process_sequence_1,
  output logic [2:0]  process_reservation,
  input  logic        process_finish
);

  typedef struct packed {
    logic [5:0]  carrier;
    logic [25:0] sequence_0;
    logic [25:0] sequence_1;
    logic [2:0]  reservation;
  } job_t;

  logic [1:0] store_free;
  logic [1:0] store_full;
  logic       fill_store;
  logic       open_store;
  logic       open_job;
  logic [7:0] fill_count;
  logic       job_take;

  assign job_take = job_valid && job_ready;

  // job registers, one set a store, loaded once a job
  logic [1:0] job_clock;
  job_t       job_0;
  job_t       job_1;
  job_t       job_selected;

  clock_gate u_job_gate_0 (
    .clk         (clk),
    .enable      (job_take && !fill_store),
    .test_enable (scan_en),
    .gated_clk   (job_clock[0])
  );

  clock_gate u_job_gate_1 (
    .clk         (clk),
    .enable      (job_take && fill_store),
    .test_enable (scan_en),
    .gated_clk   (job_clock[1])
  );

  always_ff @(posedge job_clock[0]) begin
    job_0 <= {job_carrier, job_sequence_0, job_sequence_1, job_reservation};
  end

  always_ff @(posedge job_clock[1]) begin
    job_1 <= {job_carrier, job_sequence_0, job_sequence_1, job_reservation};
  end

  // sample port register
  logic        sample_held;
  logic [47:0] sample_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_held <= 1'b0;
    end else begin
      sample_held <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_word <= sample_data;
    end
  end

  // store states
  logic       process_pointer;
  logic [1:0] free_next;
  logic       open_next;
  logic       last_word;

  assign last_word = sample_held && open_job && (fill_count == 8'd155);

  always_comb begin
    free_next = store_free;
    open_next = open_job;
    if (job_take) begin
      free_next[fill_store] = 1'b0;
      open_next = 1'b1;
    end
    if (last_word) begin
      open_next = 1'b0;
    end
    if (process_finish) begin
      free_next[process_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_free <= 2'b11;
      store_full <= 2'b00;
      fill_store <= 1'b0;
      open_store <= 1'b0;
      open_job <= 1'b0;
      fill_count <= '0;
      process_pointer <= 1'b0;
      status_overflow <= 1'b0;
      job_ready <= 1'b0;
      ingress_write <= 1'b0;
      ingress_store <= 1'b0;
      ingress_address <= '0;
      ingress_data <= '0;
    end else begin
      ingress_write <= 1'b0;
      ingress_address <= '0;
      ingress_data <= '0;

      if (job_take) begin
        open_store <= fill_store;
        fill_store <= !fill_store;
        fill_count <= '0;
      end

      if (sample_held && open_job) begin
        ingress_write <= 1'b1;
        ingress_store <= open_store;
        ingress_address <= fill_count;
        ingress_data <= sample_word;
        fill_count <= fill_count + 8'd1;
      end else if (sample_held) begin
        status_overflow <= 1'b1;
      end

      if (last_word) begin
        store_full[open_store] <= 1'b1;
      end

      if (process_finish) begin
        store_full[process_pointer] <= 1'b0;
        process_pointer <= !process_pointer;
      end

      store_free <= free_next;
      open_job <= open_next;
      job_ready <= !open_next && free_next[job_take ? !fill_store : fill_store];
    end
  end

  assign process_ready = store_full[process_pointer];
  assign process_store = process_pointer;
  assign job_selected = process_pointer ? job_1 : job_0;
  assign process_carrier = job_selected.carrier;
  assign process_sequence_0 = job_selected.sequence_0;
  assign process_sequence_1 = job_selected.sequence_1;
  assign process_reservation = job_selected.reservation;

endmodule
