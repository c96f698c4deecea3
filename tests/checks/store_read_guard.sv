// Takes of burst store 0 against its reads, the unit gates held open while their reads are in
// flight, and the control invariants behind them. Each input is named after the flattened
// signal that it reads, with every dot written as a double underscore, and an enable read as
// NAME_driven is its value before the hold.
module store_read_guard (
  input  logic       core_clk,

  // engine control and burst bank
  input  logic [3:0] u_engine_control__state,
  input  logic       u_engine_control__equalizer_start,
  input  logic       weak_phase,
  input  logic       process_store,
  input  logic       ingress_write,
  input  logic       ingress_store,
  input  logic       u_burst_store_0__enable,
  input  logic       u_burst_store_0__write_enable,

  // estimator
  input  logic       u_estimator__issue_read,
  input  logic       u_estimator__issue_shift_up,
  input  logic       u_estimator__issue_shift_down,
  input  logic [1:0] u_estimator__delay_shift_up,
  input  logic [1:0] u_estimator__delay_shift_down,

  // canceller
  input  logic       u_canceller__issue_read,
  input  logic [1:0] u_canceller__window_valid,
  input  logic       u_canceller__running,
  input  logic       u_canceller__sample_valid,

  // equalizer filter
  input  logic [1:0] u_equalizer__mode,
  input  logic       u_equalizer__done,
  input  logic [4:0] u_equalizer__phase,
  input  logic       u_equalizer__current_valid,
  input  logic       u_equalizer__current_training,
  input  logic [7:0] u_equalizer__current_base,
  input  logic       u_equalizer__next_valid,
  input  logic       u_equalizer__next_training,
  input  logic [7:0] u_equalizer__next_base,
  input  logic       u_equalizer__tail_zero,
  input  logic       u_equalizer__sample_read_enable,
  input  logic [2:0] u_equalizer__preload_tag_valid,
  input  logic [2:0] u_equalizer__preload_tag_zero,

  // equalizer capture and forward pass
  input  logic       u_equalizer__capture_pending,
  input  logic       u_equalizer__capture_training,
  input  logic [7:0] u_equalizer__capture_base,
  input  logic [3:0] u_equalizer__chain_count,
  input  logic [7:0] u_equalizer__chain_index,
  input  logic       u_equalizer__chain_training,
  input  logic       u_equalizer__sample_valid,
  input  logic [7:0] u_equalizer__sample_index,
  input  logic       u_equalizer__u_viterbi__metric_valid,
  input  logic [7:0] u_equalizer__u_viterbi__metric_index,
  input  logic       u_equalizer__u_viterbi__select_low_high,
  input  logic       u_equalizer__u_viterbi__select_final,
  input  logic       u_equalizer__u_viterbi__forward_done,
  input  logic       u_equalizer__u_viterbi__trellis_enable,

  // unit gates, before the guard holds them open
  input  logic       u_equalizer__clock_enable_driven,
  input  logic       u_estimator__clock_enable_driven,
  input  logic       u_solver__clock_enable_driven,
  input  logic       u_canceller__tap_read_enable_driven,
  input  logic       u_canceller__clock_enable_driven,

  // reads of the coefficient store
  input  logic [3:0]  u_estimator__state,
  input  logic        u_estimator__drain_busy,
  input  logic [2:0]  u_estimator__power_valid,
  input  logic        u_estimator__derived_read,
  input  logic [1:0]  u_solver__phase,
  input  logic [28:0] u_solver__tag_1,
  input  logic [28:0] u_solver__tag_2,
  input  logic [28:0] u_solver__tag_3,
  input  logic [28:0] u_solver__tag_4,
  input  logic [28:0] u_solver__tag_5,
  input  logic [7:0]  equalizer_weight_address,
  input  logic [7:0]  canceller_coefficient_read_address,

  // traceback
  input  logic       u_equalizer__u_traceback__active,
  input  logic       u_equalizer__u_traceback__opening,
  input  logic       u_equalizer__u_traceback__issuing,
  input  logic [7:0] u_equalizer__u_traceback__issue_step,
  input  logic [7:0] u_equalizer__u_traceback__arrival_step,
  input  logic [2:0] u_equalizer__u_traceback__read_valid,
  input  logic [2:0] u_equalizer__u_traceback__read_soft,
  input  logic       u_equalizer__u_traceback__product_valid,
  input  logic       u_equalizer__u_traceback__trellis_enable,
  input  logic       u_equalizer__u_traceback__steps_finished,

  output logic       take_guard,
  output logic       equalizer_gate_hold,
  output logic       equalizer_gate_violation,
  output logic       canceller_gate_hold,
  output logic       canceller_gate_violation,
  output logic       estimator_hold,
  output logic       solver_hold,
  output logic       equalizer_weight_hold,
  output logic       tap_read_hold,
  output logic       estimator_gate_violation,
  output logic       solver_gate_violation,
  output logic       equalizer_weight_violation,
  output logic       tap_read_gate_violation,
  output logic       ingress_violation,
  output logic       estimator_violation,
  output logic       canceller_violation,
  output logic       equalizer_violation,
  output logic       guard_violation
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] ESTIMATE = 4'd1;
  localparam logic [3:0] EQUALIZE = 4'd3;
  localparam logic [3:0] CANCEL = 4'd4;
  localparam logic [3:0] FINISH = 4'd5;
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_FILTER = 2'd1;
  localparam logic [1:0] MODE_FORWARD = 2'd2;
  localparam logic [1:0] MODE_TRACE = 2'd3;
  localparam int READ_AGE = 2;

  logic [3:0] state;
  logic [1:0] mode;
  logic [4:0] phase;

  assign state = u_engine_control__state;
  assign mode = u_equalizer__mode;
  assign phase = u_equalizer__phase;

  // reads of burst store 0 over the last cycles
  logic [READ_AGE-1:0] store_read;

  always_ff @(posedge core_clk) begin
    store_read <= {store_read, u_burst_store_0__enable && !u_burst_store_0__write_enable};
  end

  // takes by path
  logic pass_take;
  logic job_take;
  logic trellis_take;

  assign pass_take = u_estimator__delay_shift_up[1] || u_estimator__delay_shift_down[1] ||
                     (u_equalizer__preload_tag_valid[2] && !u_equalizer__preload_tag_zero[2]) ||
                     ((phase != 5'd19) && u_equalizer__current_valid && (phase[1:0] == 2'd3) &&
                      !u_equalizer__tail_zero);
  assign job_take = u_canceller__window_valid[1];
  assign trellis_take = u_equalizer__u_traceback__read_valid[2];

  assign take_guard = !process_store && !store_read[READ_AGE-1] &&
                      ((pass_take && !weak_phase) || job_take || (trellis_take && weak_phase));

  // ingress stays off the store in process
  assign ingress_violation = ingress_write && (ingress_store == process_store) &&
                             (state != IDLE) && (state != FINISH);

  // estimator reads
  assign estimator_violation =
    ((u_estimator__issue_shift_up || u_estimator__issue_shift_down) && !u_estimator__issue_read) ||
    ((u_estimator__issue_read || u_estimator__delay_shift_up[0] || u_estimator__delay_shift_down[0]) &&
     (state != ESTIMATE));

  // canceller reads
  assign canceller_violation = (u_canceller__issue_read || u_canceller__window_valid[0]) &&
                               !((state == CANCEL) && !weak_phase);

  // equalizer against the engine's state
  logic [3:0] engine_broken;

  assign engine_broken[0] = (mode != MODE_IDLE) && !((state == EQUALIZE) && !u_equalizer__done);
  assign engine_broken[1] = u_equalizer__done && !((mode == MODE_IDLE) && (state == EQUALIZE));
  assign engine_broken[2] = u_engine_control__equalizer_start && !((state == EQUALIZE) && (mode == MODE_IDLE));
  assign engine_broken[3] = u_equalizer__current_valid && (mode != MODE_FILTER);

  // filter reads end before the forward pass
  logic [3:0] filter_broken;
  logic       filter_reading;

  assign filter_reading = u_equalizer__sample_read_enable || (u_equalizer__preload_tag_valid != 3'd0);
  assign filter_broken[0] = filter_reading && (mode != MODE_FILTER);
  assign filter_broken[1] = filter_reading && (mode == MODE_FILTER) &&
                            ((phase == 5'd19) ||
                             (!u_equalizer__current_valid && !u_equalizer__next_valid && (phase <= 5'd2)));
  assign filter_broken[2] = (mode == MODE_FILTER) && (phase > 5'd19);
  assign filter_broken[3] = u_equalizer__preload_tag_valid[0] && !u_equalizer__preload_tag_zero[0] &&
                            !u_equalizer__sample_read_enable;

  // block bases: the last block has no successor
  logic [6:0] block_broken;

  assign block_broken[0] = u_equalizer__next_valid && u_equalizer__next_training && (u_equalizer__next_base > 8'd81);
  assign block_broken[1] = u_equalizer__next_valid && !u_equalizer__next_training && (u_equalizer__next_base > 8'd154);
  assign block_broken[2] = u_equalizer__current_valid && !u_equalizer__current_training &&
                           (u_equalizer__current_base >= 8'd149) && u_equalizer__next_valid;
  assign block_broken[3] = u_equalizer__current_valid && !u_equalizer__current_training &&
                           (u_equalizer__current_base > 8'd154);
  assign block_broken[4] = u_equalizer__capture_pending && !u_equalizer__capture_training &&
                           (u_equalizer__capture_base >= 8'd149) &&
                           !((mode == MODE_FILTER) && !u_equalizer__current_valid && !u_equalizer__next_valid &&
                             (phase <= 5'd2));
  assign block_broken[5] = u_equalizer__capture_pending && ((phase > 5'd2) || (mode != MODE_FILTER));
  assign block_broken[6] = u_equalizer__capture_pending && !u_equalizer__capture_training &&
                           (u_equalizer__capture_base > 8'd154);

  // Symbol 155 passes the forward pipeline once, and only in the forward pass. We follow it
  // from the chain to forward_done, with no valid symbol behind it.
  logic chain_live;
  logic last_in_chain;
  logic last_sample;
  logic last_metric;
  logic last_select;
  logic [10:0] forward_broken;

  assign chain_live = (u_equalizer__chain_count != 4'd0) && !u_equalizer__chain_training &&
                      (u_equalizer__chain_index <= 8'd155);
  assign last_in_chain = chain_live && (({1'b0, u_equalizer__chain_index} + {5'd0, u_equalizer__chain_count}) >= 9'd156);
  assign last_sample = u_equalizer__sample_valid && (u_equalizer__sample_index == 8'd155);
  assign last_metric = u_equalizer__u_viterbi__metric_valid && (u_equalizer__u_viterbi__metric_index == 8'd155);
  assign last_select = u_equalizer__u_viterbi__select_low_high || u_equalizer__u_viterbi__select_final ||
                       u_equalizer__u_viterbi__forward_done;

  assign forward_broken[0] = u_equalizer__chain_count > 4'd7;
  assign forward_broken[1] = last_in_chain && (mode != MODE_FORWARD);
  assign forward_broken[2] = last_sample && (mode != MODE_FORWARD);
  assign forward_broken[3] = last_metric && (mode != MODE_FORWARD);
  assign forward_broken[4] = last_select && (mode != MODE_FORWARD);
  assign forward_broken[5] = (last_in_chain && (last_sample || last_metric || last_select)) ||
                             (last_sample && (last_metric || last_select)) ||
                             (last_metric && last_select) ||
                             (u_equalizer__u_viterbi__select_low_high &&
                              (u_equalizer__u_viterbi__select_final || u_equalizer__u_viterbi__forward_done)) ||
                             (u_equalizer__u_viterbi__select_final && u_equalizer__u_viterbi__forward_done);
  assign forward_broken[6] = (last_metric || last_select) && (u_equalizer__sample_valid || chain_live);
  assign forward_broken[7] = last_sample && chain_live;
  assign forward_broken[8] = last_select && u_equalizer__u_viterbi__metric_valid;
  assign forward_broken[9] = (u_equalizer__u_viterbi__select_final || u_equalizer__u_viterbi__forward_done) &&
                             u_equalizer__u_viterbi__trellis_enable;
  assign forward_broken[10] = (mode == MODE_TRACE) &&
                              (u_equalizer__sample_valid || u_equalizer__u_viterbi__metric_valid ||
                               u_equalizer__u_viterbi__trellis_enable || last_select || chain_live ||
                               u_equalizer__capture_pending);

  // Every issued traceback step arrives, in order, before the traceback is done.
  logic [1:0] reads_in_flight;
  logic [7:0] trace_broken;

  assign reads_in_flight = 2'(u_equalizer__u_traceback__read_valid[0]) + 2'(u_equalizer__u_traceback__read_valid[1]) +
                           2'(u_equalizer__u_traceback__read_valid[2]);
  assign trace_broken[0] = u_equalizer__u_traceback__active != (mode == MODE_TRACE);
  assign trace_broken[1] = u_equalizer__u_traceback__active &&
                           (u_equalizer__u_traceback__arrival_step != u_equalizer__u_traceback__issue_step + 8'(reads_in_flight));
  assign trace_broken[2] = u_equalizer__u_traceback__issuing &&
                           ((u_equalizer__u_traceback__issue_step < 8'd2) || (u_equalizer__u_traceback__issue_step > 8'd155));
  assign trace_broken[3] = u_equalizer__u_traceback__active && !u_equalizer__u_traceback__issuing &&
                           (u_equalizer__u_traceback__issue_step != 8'd1);
  assign trace_broken[4] = !u_equalizer__u_traceback__active &&
                           (u_equalizer__u_traceback__issuing || (u_equalizer__u_traceback__read_valid != 3'd0) ||
                            u_equalizer__u_traceback__trellis_enable);
  assign trace_broken[5] = u_equalizer__u_traceback__trellis_enable != u_equalizer__u_traceback__read_valid[0];
  assign trace_broken[6] = u_equalizer__u_traceback__active && u_equalizer__u_traceback__steps_finished &&
                           (u_equalizer__u_traceback__arrival_step != 8'd1);
  assign trace_broken[7] = u_equalizer__u_traceback__opening &&
                           (!u_equalizer__u_traceback__active || u_equalizer__u_traceback__read_valid[2]);

  assign equalizer_violation = (engine_broken != '0) || (filter_broken != '0) || (block_broken != '0) ||
                               (forward_broken != '0) || (trace_broken != '0);

  // The step sees six cycles, and a gated register of the traceback can hold for longer, so
  // the guard holds the equalizer's gate open while the unit or its read and soft pipeline is
  // busy. engine_control already keeps it open then, which its own invariant shows, so the
  // hold changes nothing.
  logic gate_violation;

  assign equalizer_gate_hold = (mode != MODE_IDLE) || (u_equalizer__u_traceback__read_valid != 3'd0) ||
                               (u_equalizer__u_traceback__read_soft != 3'd0) ||
                               u_equalizer__u_traceback__product_valid;
  assign gate_violation = equalizer_gate_hold && !u_equalizer__clock_enable_driven;

  // Proved alone, this fact was still open after eight minutes of the model checker, and with
  // the equalizer's facts beside it the proof takes seconds.
  assign equalizer_gate_violation = gate_violation || equalizer_violation;

  // The same for the canceller, whose sample word waits behind its gate.
  assign canceller_gate_hold = u_canceller__running || u_canceller__issue_read || (u_canceller__window_valid != 2'd0) ||
                               u_canceller__sample_valid;
  assign canceller_gate_violation = (canceller_gate_hold && !u_canceller__clock_enable_driven) || canceller_violation;

  // The coefficient store's proof holds every unit gate open while the unit has a read or a
  // take of that store in flight. Its read enables are left out, because the mutant drives the
  // store's read enable at 1 and synthesis then removes them from its design. The op field
  // leads each solver tag.
  assign estimator_hold = (u_estimator__state != 4'd0) || u_estimator__drain_busy || (u_estimator__power_valid != 3'd0) ||
                          u_estimator__derived_read;
  assign solver_hold = (u_solver__phase != 2'd0) || (u_solver__tag_1[28:26] != 3'd0) || (u_solver__tag_2[28:26] != 3'd0) ||
                       (u_solver__tag_3[28:26] != 3'd0) || (u_solver__tag_4[28:26] != 3'd0) ||
                       (u_solver__tag_5[28:26] != 3'd0);
  assign equalizer_weight_hold = equalizer_gate_hold || (equalizer_weight_address != 8'd0);
  assign tap_read_hold = canceller_coefficient_read_address != 8'd0;

  assign estimator_gate_violation = estimator_hold && !u_estimator__clock_enable_driven;
  assign solver_gate_violation = solver_hold && !u_solver__clock_enable_driven;
  assign equalizer_weight_violation = (equalizer_weight_hold && !u_equalizer__clock_enable_driven) || equalizer_violation;
  assign tap_read_gate_violation = tap_read_hold && !u_canceller__tap_read_enable_driven;

  // the guard, on the runs that keep every invariant above
  logic invariant_broken;
  logic invariant_broken_before;

  assign invariant_broken = ingress_violation || estimator_violation || canceller_violation || equalizer_violation ||
                            gate_violation || canceller_gate_violation;

  always_ff @(posedge core_clk) begin
    invariant_broken_before <= invariant_broken_before || invariant_broken;
  end

  assign guard_violation = take_guard && !invariant_broken && !invariant_broken_before;

endmodule
