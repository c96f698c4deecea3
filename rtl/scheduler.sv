// Burst scheduler at the centre of the band. For each first word the ingress port presents,
// it looks up both training sequences in the burst's table bank, drops the burst if its
// pairing entry is not valid, and otherwise waits for a free reorder reservation and gives
// the job to the lowest-numbered engine with a free burst store. The burst's samples follow
// to that engine. Job, sample and job_ready wires cross the band through register slices.
module scheduler (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start_valid,
  input  logic [5:0]       start_carrier,
  input  logic             start_begins,
  input  logic             start_stamp,
  output logic             start_accept,
  output logic             start_drop,
  output logic             accept_allowed,
  input  logic             sample_valid,
  input  logic [47:0]      sample_data,

  output logic             lookup_request,
  output logic [5:0]       lookup_carrier,
  output logic             lookup_begins,
  output logic             lookup_stamp,
  input  logic             lookup_done,
  input  logic             lookup_valid,
  input  logic [25:0]      lookup_sequence_0,
  input  logic [25:0]      lookup_sequence_1,

  input  logic             reservation_freed,

  output logic [3:0]       job_valid,
  input  logic [3:0]       job_ready,
  output logic [3:0][5:0]  job_carrier,
  output logic [3:0][25:0] job_sequence_0,
  output logic [3:0][25:0] job_sequence_1,
  output logic [3:0][2:0]  job_reservation,
  output logic [3:0]       engine_sample_valid,
  output logic [3:0][47:0] engine_sample_data,

  output logic             burst_accepted,
  output logic             burst_unpaired,
  output logic             burst_waiting
);

  localparam int ENGINES = 4;
  localparam int RESERVATIONS = 8;

  // An engine's job_ready shows a taken job only after the slices both ways and its own
  // register, so the engine just given a job is not trusted for this many cycles.
  localparam int SETTLE_CYCLES = 7;

  typedef enum logic [2:0] {
    WAIT,
    LOOKUP,
    ASSIGN,
    DONE,
    CLEAR
  } schedule_state_t;

  schedule_state_t state;

  logic [ENGINES-1:0]      ready_slice;
  logic [ENGINES-1:0]      ready_seen;
  logic [ENGINES-1:0][2:0] settle;
  logic [ENGINES-1:0]      engine_free;
  logic [ENGINES-1:0]      engine_free_next;
  logic [1:0]              chosen_engine;
  logic [1:0]              current_engine;
  logic [3:0]              outstanding;
  logic [3:0]              outstanding_next;
  logic [2:0]              next_reservation;
  logic                    issue;

  logic [ENGINES-1:0]      issue_job_valid;
  logic [5:0]              issue_carrier;
  logic [25:0]             issue_sequence_0;
  logic [25:0]             issue_sequence_1;
  logic [2:0]              issue_reservation;
  logic [ENGINES-1:0]      issue_sample_valid;
  logic [47:0]             issue_sample_data;

  // job_ready back across the band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_slice <= '0;
      ready_seen <= '0;
    end else begin
      ready_slice <= job_ready;
      ready_seen <= ready_slice;
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_free[e] = ready_seen[e] & (settle[e] == 3'd0);
    end
  end

  always_comb begin
    chosen_engine = 2'd0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_free[e]) begin
        chosen_engine = 2'(e);
      end
    end
  end

  assign issue = (state == ASSIGN) & (|engine_free) & (outstanding != 4'(RESERVATIONS));
  assign burst_waiting = (state == ASSIGN) & ~issue;

  // burst sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      lookup_request <= 1'b0;
      start_accept <= 1'b0;
      start_drop <= 1'b0;
      burst_accepted <= 1'b0;
      burst_unpaired <= 1'b0;
    end else begin
      lookup_request <= 1'b0;
      start_accept <= 1'b0;
      start_drop <= 1'b0;
      burst_accepted <= 1'b0;
      burst_unpaired <= 1'b0;
      case (state)
        WAIT: begin
          if (start_valid) begin
            lookup_request <= 1'b1;
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (lookup_done & lookup_valid) begin
            state <= ASSIGN;
          end
          if (lookup_done & ~lookup_valid) begin
            start_drop <= 1'b1;
            burst_unpaired <= 1'b1;
            state <= DONE;
          end
        end
        ASSIGN: begin
          if (issue) begin
            start_accept <= 1'b1;
            burst_accepted <= 1'b1;
            state <= DONE;
          end
        end
        // the ingress port takes the answer one cycle late
        DONE: begin
          state <= CLEAR;
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT) & start_valid) begin
      lookup_carrier <= start_carrier;
      lookup_begins <= start_begins;
      lookup_stamp <= start_stamp;
    end
  end

  // reservations and engine settling
  assign outstanding_next = outstanding + {3'd0, issue} - {3'd0, reservation_freed};

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_free_next[e] = ready_slice[e] & (settle[e] <= 3'd1) & ~(issue & (chosen_engine == 2'(e)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      next_reservation <= 3'd0;
      settle <= '0;
      accept_allowed <= 1'b0;
      current_engine <= 2'd0;
    end else begin
      outstanding <= outstanding_next;
      accept_allowed <= (outstanding_next != 4'(RESERVATIONS)) & (|engine_free_next);
      if (issue) begin
        next_reservation <= next_reservation + 3'd1;
        current_engine <= chosen_engine;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (issue & (chosen_engine == 2'(e))) begin
          settle[e] <= 3'(SETTLE_CYCLES);
        end else if (settle[e] != 3'd0) begin
          settle[e] <= settle[e] - 3'd1;
        end
      end
    end
  end

  // job issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_job_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        issue_job_valid[e] <= issue & (chosen_engine == 2'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_carrier <= lookup_carrier;
      issue_sequence_0 <= lookup_sequence_0;
      issue_sequence_1 <= lookup_sequence_1;
      issue_reservation <= next_reservation;
    end
  end

  // sample issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_sample_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        issue_sample_valid[e] <= sample_valid & (current_engine == 2'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      issue_sample_data <= sample_data;
    end
  end

  // band slices, one set beside each engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= '0;
      engine_sample_valid <= '0;
    end else begin
      job_valid <= issue_job_valid;
      engine_sample_valid <= issue_sample_valid;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_slice
    always_ff @(posedge clk) begin
      if (issue_job_valid[e]) begin
        job_carrier[e] <= issue_carrier;
        job_sequence_0[e] <= issue_sequence_0;
        job_sequence_1[e] <= issue_sequence_1;
        job_reservation[e] <= issue_reservation;
      end
      if (issue_sample_valid[e]) begin
        engine_sample_data[e] <= issue_sample_data;
      end
    end
  end

endmodule
