// Phase sequencer of one paired burst. It starts the estimator, solver, equalizer and
// canceller in turn, first for the stronger user on the burst store and then for the weaker
// user on the residual store, and steers each unit's memory ports to the right store.
module engine_control (
  input  logic        clk,
  input  logic        rst_n,

  // job
  input  logic        process_ready,
  input  logic [25:0] process_sequence_0,
  input  logic [25:0] process_sequence_1,
  output logic        process_finish,

  // estimator
  output logic        estimator_start,
  output logic        estimator_weak,
  input  logic        estimator_strong_valid,
  input  logic        estimator_strong,
  input  logic        estimator_done,

  // canceller
  output logic        canceller_tap_load,
  output logic        canceller_start,
  input  logic        canceller_done,

  // solver
  output logic        solver_start,
  input  logic        solver_done,

  // equalizer
  output logic        equalizer_start,
  output logic        equalizer_user,
  output logic [25:0] equalizer_sequence,
  input  logic        equalizer_done,

  // steering and status
  output logic        weak_phase,
  output logic        status_busy
);

  typedef enum logic [3:0] {
    IDLE,
    ESTIMATE,
    SOLVE,
    EQUALIZE,
    CANCEL,
    FINISH
  } state_t;

  state_t state;
  logic   strong_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      strong_user <= 1'b0;
      weak_phase <= 1'b0;
      status_busy <= 1'b0;
      estimator_start <= 1'b0;
      canceller_tap_load <= 1'b0;
      canceller_start <= 1'b0;
      solver_start <= 1'b0;
      equalizer_start <= 1'b0;
      process_finish <= 1'b0;
    end else begin
      estimator_start <= 1'b0;
      canceller_tap_load <= 1'b0;
      canceller_start <= 1'b0;
      solver_start <= 1'b0;
      equalizer_start <= 1'b0;
      process_finish <= 1'b0;

      if (estimator_strong_valid) begin
        strong_user <= estimator_strong;
        canceller_tap_load <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (process_ready && !process_finish) begin
            status_busy <= 1'b1;
            weak_phase <= 1'b0;
            estimator_start <= 1'b1;
            state <= ESTIMATE;
          end
        end

        ESTIMATE: begin
          if (estimator_done) begin
            solver_start <= 1'b1;
            state <= SOLVE;
          end
        end

        SOLVE: begin
          if (solver_done) begin
            equalizer_start <= 1'b1;
            state <= EQUALIZE;
          end
        end

        EQUALIZE: begin
          if (equalizer_done) begin
            if (weak_phase) begin
              status_busy <= 1'b0;
              process_finish <= 1'b1;
              state <= FINISH;
            end else begin
              canceller_start <= 1'b1;
              state <= CANCEL;
            end
          end
        end

        CANCEL: begin
          if (canceller_done) begin
            weak_phase <= 1'b1;
            estimator_start <= 1'b1;
            state <= ESTIMATE;
          end
        end

        FINISH: begin
          weak_phase <= 1'b0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign estimator_weak = weak_phase;
  assign equalizer_user = weak_phase ? !strong_user : strong_user;
  assign equalizer_sequence = equalizer_user ? process_sequence_1 : process_sequence_0;

endmodule
