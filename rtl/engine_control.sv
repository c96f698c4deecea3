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

  // unit clock enables
  output logic        estimator_clock_enable,
  output logic        solver_clock_enable,
  output logic        equalizer_clock_enable,
  output logic        canceller_clock_enable,

  // steering and status
  output logic        weak_phase,
  output logic        status_busy
);

  // A unit's gate stays open for this many cycles after its phase, so that its done pulse
  // and last pipeline stages settle before the clock stops.
  localparam int TAIL = 4;

  typedef enum logic [3:0] {
    IDLE,
    ESTIMATE,
    SOLVE,
    EQUALIZE,
    CANCEL,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;
  logic   strong_user;

  // next phase
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (process_ready && !process_finish) begin
          state_next = ESTIMATE;
        end
      end
      ESTIMATE: begin
        if (estimator_done) begin
          state_next = SOLVE;
        end
      end
      SOLVE: begin
        if (solver_done) begin
          state_next = EQUALIZE;
        end
      end
      EQUALIZE: begin
        if (equalizer_done) begin
          state_next = weak_phase ? FINISH : CANCEL;
        end
      end
      CANCEL: begin
        if (canceller_done) begin
          state_next = ESTIMATE;
        end
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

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
      state <= state_next;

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
          end
        end

        ESTIMATE: begin
          if (estimator_done) begin
            solver_start <= 1'b1;
          end
        end

        SOLVE: begin
          if (solver_done) begin
            equalizer_start <= 1'b1;
          end
        end

        EQUALIZE: begin
          if (equalizer_done) begin
            if (weak_phase) begin
              status_busy <= 1'b0;
              process_finish <= 1'b1;
            end else begin
              canceller_start <= 1'b1;
            end
          end
        end

        CANCEL: begin
          if (canceller_done) begin
            weak_phase <= 1'b1;
            estimator_start <= 1'b1;
          end
        end

        FINISH: begin
          weak_phase <= 1'b0;
        end
      endcase
    end
  end

  // unit clock enables
  // Each enable is a register that rises with the unit's start pulse and falls TAIL cycles
  // after the phase ends. Reset holds every gate open, so that the units see clock edges
  // while rst_n is low.
  logic [TAIL-1:0] estimator_history;
  logic [TAIL-1:0] solver_history;
  logic [TAIL-1:0] equalizer_history;
  logic [TAIL-1:0] canceller_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimator_history <= '1;
      solver_history <= '1;
      equalizer_history <= '1;
      canceller_history <= '1;
      estimator_clock_enable <= 1'b1;
      solver_clock_enable <= 1'b1;
      equalizer_clock_enable <= 1'b1;
      canceller_clock_enable <= 1'b1;
    end else begin
      estimator_history <= {estimator_history[TAIL-2:0], state_next == ESTIMATE};
      solver_history <= {solver_history[TAIL-2:0], state_next == SOLVE};
      equalizer_history <= {equalizer_history[TAIL-2:0], state_next == EQUALIZE};
      canceller_history <= {canceller_history[TAIL-2:0], state_next == CANCEL};
      estimator_clock_enable <= (state_next == ESTIMATE) || (|estimator_history);
      solver_clock_enable <= (state_next == SOLVE) || (|solver_history);
      equalizer_clock_enable <= (state_next == EQUALIZE) || (|equalizer_history);
      canceller_clock_enable <= (state_next == CANCEL) || (|canceller_history);
    end
  end

  assign estimator_weak = weak_phase;
  assign equalizer_user = weak_phase ? !strong_user : strong_user;
  assign equalizer_sequence = equalizer_user ? process_sequence_1 : process_sequence_0;

  // enable checks
  // A gate left open changes nothing at the ports, so these assertions hold each enable to
  // the state it must follow. A unit's gate is open in its state, in the TAIL cycles after
  // it, and from reset until TAIL cycles after the first cycle that follows it. The counts
  // start once the reset has been seen low, since the state before it is undefined. Only
  // the assertions read them, so synthesis drops them.
  logic       reset_seen = 1'b0;
  logic       reset_cycle;
  logic [2:0] estimator_quiet;
  logic [2:0] solver_quiet;
  logic [2:0] equalizer_quiet;
  logic [2:0] canceller_quiet;
  logic [2:0] estimator_quiet_now;
  logic [2:0] solver_quiet_now;
  logic [2:0] equalizer_quiet_now;
  logic [2:0] canceller_quiet_now;

  function automatic logic [2:0] quiet_count(input logic active, input logic [2:0] previous);
    if (active) begin
      return 3'd0;
    end
    return (previous == 3'd7) ? 3'd7 : previous + 3'd1;
  endfunction

  assign estimator_quiet_now = quiet_count(reset_cycle || state == ESTIMATE, estimator_quiet);
  assign solver_quiet_now = quiet_count(reset_cycle || state == SOLVE, solver_quiet);
  assign equalizer_quiet_now = quiet_count(reset_cycle || state == EQUALIZE, equalizer_quiet);
  assign canceller_quiet_now = quiet_count(reset_cycle || state == CANCEL, canceller_quiet);

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      reset_cycle <= 1'b1;
    end else begin
      reset_cycle <= 1'b0;
    end
    estimator_quiet <= estimator_quiet_now;
    solver_quiet <= solver_quiet_now;
    equalizer_quiet <= equalizer_quiet_now;
    canceller_quiet <= canceller_quiet_now;
    if (reset_seen && rst_n) begin
      assert (estimator_clock_enable == (estimator_quiet_now <= 3'(TAIL)));
      assert (solver_clock_enable == (solver_quiet_now <= 3'(TAIL)));
      assert (equalizer_clock_enable == (equalizer_quiet_now <= 3'(TAIL)));
      assert (canceller_clock_enable == (canceller_quiet_now <= 3'(TAIL)));
    end
  end

endmodule
