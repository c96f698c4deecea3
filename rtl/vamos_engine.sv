// One VAMOS pair engine: burst stores, estimator, solver, equalizer and canceller around one
// MAC array and one coefficient store. Units that are idle drive zeros on their lane and
// memory ports, so each shared port is the OR of its users.
module vamos_engine #(
  parameter int LANES = vamos_pkg::LANES
) (
  input  logic        core_clk,
  input  logic        rst_n,

  // job
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [5:0]  job_carrier,
  input  logic [25:0] job_sequence_0,
  input  logic [25:0] job_sequence_1,
  input  logic [2:0]  job_reservation,

  // samples
  input  logic        sample_valid,
  input  logic [47:0] sample_data,

  // soft decisions
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [31:0] soft_data,
  output logic [4:0]  soft_word,
  output logic [2:0]  soft_reservation,

  // status
  output logic        status_busy,
  output logic        status_overflow,

  // scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam logic [7:0] WEIGHT_BASE = 8'd210;

  // job intake
  logic        ingress_write;
  logic        ingress_store;
  logic [7:0]  ingress_address;
  logic [47:0] ingress_data;
  logic        process_ready;
  logic        process_store;
  logic [5:0]  process_carrier;
  logic [25:0] process_sequence_0;
  logic [25:0] process_sequence_1;
  logic [2:0]  process_reservation;
  logic        process_finish;

  burst_bank u_burst_bank (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_carrier         (job_carrier),
    .job_sequence_0      (job_sequence_0),
    .job_sequence_1      (job_sequence_1),
    .job_reservation     (job_reservation),
    .sample_valid        (sample_valid),
    .sample_data         (sample_data),
    .status_overflow     (status_overflow),
    .ingress_write       (ingress_write),
    .ingress_store       (ingress_store),
    .ingress_address     (ingress_address),
    .ingress_data        (ingress_data),
    .process_ready       (process_ready),
    .process_store       (process_store),
    .process_carrier     (process_carrier),
    .process_sequence_0  (process_sequence_0),
    .process_sequence_1  (process_sequence_1),
    .process_reservation (process_reservation),
    .process_finish      (process_finish)
  );

  // phase sequencer
  logic        estimator_start;
  logic        estimator_weak;
  logic        estimator_strong_valid;
  logic        estimator_strong;
  logic        estimator_done;
  logic        canceller_tap_load;
  logic        canceller_start;
  logic        canceller_done;
  logic        solver_start;
  logic        solver_done;
  logic        equalizer_start;
  logic        equalizer_user;
  logic [25:0] equalizer_sequence;
  logic        equalizer_done;
  logic        weak_phase;
  logic        estimator_clock_enable;
  logic        solver_clock_enable;
  logic        equalizer_clock_enable;
  logic        canceller_clock_enable;

  engine_control u_engine_control (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .process_ready          (process_ready),
    .process_sequence_0     (process_sequence_0),
    .process_sequence_1     (process_sequence_1),
    .process_finish         (process_finish),
    .estimator_start        (estimator_start),
    .estimator_weak         (estimator_weak),
    .estimator_strong_valid (estimator_strong_valid),
    .estimator_strong       (estimator_strong),
    .estimator_done         (estimator_done),
    .canceller_tap_load     (canceller_tap_load),
    .canceller_start        (canceller_start),
    .canceller_done         (canceller_done),
    .solver_start           (solver_start),
    .solver_done            (solver_done),
    .equalizer_start        (equalizer_start),
    .equalizer_user         (equalizer_user),
    .equalizer_sequence     (equalizer_sequence),
    .equalizer_done         (equalizer_done),
    .estimator_clock_enable (estimator_clock_enable),
    .solver_clock_enable    (solver_clock_enable),
    .equalizer_clock_enable (equalizer_clock_enable),
    .canceller_clock_enable (canceller_clock_enable),
    .weak_phase             (weak_phase),
    .status_busy            (status_busy)
  );

  // MAC array
  logic [LANES-1:0][11:0] estimator_operand_a;
  logic [LANES-1:0][11:0] estimator_operand_b;
  logic [LANES-1:0]       estimator_operand_valid;
  logic [LANES-1:0]       estimator_accumulate_clear;
  logic [LANES-1:0][11:0] solver_operand_a;
  logic [LANES-1:0][11:0] solver_operand_b;
  logic [LANES-1:0]       solver_operand_valid;
  logic [LANES-1:0]       solver_accumulate_clear;
  logic [LANES-1:0][11:0] equalizer_operand_a;
  logic [LANES-1:0][11:0] equalizer_operand_b;
  logic [LANES-1:0]       equalizer_operand_valid;
  logic [LANES-1:0]       equalizer_accumulate_clear;
  logic [LANES-1:0][23:0] product;
  logic [LANES-1:0][31:0] accumulator;
  logic                   capture;
  logic                   shift;
  logic [31:0]            chain_out;

  mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .operand_a        (estimator_operand_a | solver_operand_a | equalizer_operand_a),
    .operand_b        (estimator_operand_b | solver_operand_b | equalizer_operand_b),
    .operand_valid    (estimator_operand_valid | solver_operand_valid | equalizer_operand_valid),
    .accumulate_clear (estimator_accumulate_clear | solver_accumulate_clear | equalizer_accumulate_clear),
    .product          (product),
    .accumulator      (accumulator),
    .capture          (capture),
    .shift            (shift),
    .chain_out        (chain_out)
  );

  // store read data
  logic [47:0] burst_read_data [2];
  logic [47:0] job_read_data;
  logic [47:0] residual_read_data;
  logic [47:0] pass_read_data;
  logic [47:0] trellis_read_data;

  assign job_read_data = process_store ? burst_read_data[1] : burst_read_data[0];
  assign pass_read_data = weak_phase ? residual_read_data : job_read_data;
  assign trellis_read_data = weak_phase ? job_read_data : residual_read_data;

  // estimator
  logic        estimator_read;
  logic [7:0]  estimator_address;
  logic        estimator_coefficient_write;
  logic [7:0]  estimator_coefficient_write_address;
  logic [31:0] estimator_coefficient_write_data;
  logic        estimator_coefficient_read;
  logic [7:0]  estimator_coefficient_read_address;
  logic [31:0] coefficient_read_data;
  logic [4:0]  shift_a;
  logic [4:0]  shift_b;

  estimator #(
    .LANES (LANES)
  ) u_estimator (
    .clk                       (core_clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .clock_enable              (estimator_clock_enable),
    .start                     (estimator_start),
    .weak_pass                 (estimator_weak),
    .sequence_0                (process_sequence_0),
    .sequence_1                (process_sequence_1),
    .strong_valid              (estimator_strong_valid),
    .strong_user               (estimator_strong),
    .done                      (estimator_done),
    .shift_a                   (shift_a),
    .shift_b                   (shift_b),
    .sample_read               (estimator_read),
    .sample_address            (estimator_address),
    .sample_data               (pass_read_data),
    .coefficient_write         (estimator_coefficient_write),
    .coefficient_write_address (estimator_coefficient_write_address),
    .coefficient_write_data    (estimator_coefficient_write_data),
    .coefficient_read          (estimator_coefficient_read),
    .coefficient_read_address  (estimator_coefficient_read_address),
    .coefficient_read_data     (coefficient_read_data),
    .operand_a                 (estimator_operand_a),
    .operand_b                 (estimator_operand_b),
    .operand_valid             (estimator_operand_valid),
    .accumulate_clear          (estimator_accumulate_clear),
    .accumulator               (accumulator),
    .capture                   (capture),
    .shift                     (shift),
    .chain_out                 (chain_out)
  );

  // solver
  logic        weight_valid;
  logic [4:0]  weight_index;
  logic [11:0] weight;
  logic        solver_read;
  logic [7:0]  solver_read_address;
  logic        solver_write;
  logic [7:0]  solver_write_address;
  logic [31:0] solver_write_data;

  solver #(
    .LANES (LANES)
  ) u_solver (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clock_enable     (solver_clock_enable),
    .start            (solver_start),
    .done             (solver_done),
    .shift_a          (shift_a),
    .shift_b          (shift_b),
    .store_read          (solver_read),
    .store_read_address  (solver_read_address),
    .store_read_data     (coefficient_read_data),
    .store_write         (solver_write),
    .store_write_address (solver_write_address),
    .store_write_data    (solver_write_data),
    .operand_a        (solver_operand_a),
    .operand_b        (solver_operand_b),
    .operand_valid    (solver_operand_valid),
    .accumulate_clear (solver_accumulate_clear),
    .product          (product),
    .accumulator      (accumulator),
    .weight_valid     (weight_valid),
    .weight_index     (weight_index),
    .weight           (weight)
  );

  // equalizer
  logic        equalizer_sample_read;
  logic [7:0]  equalizer_sample_address;
  logic        equalizer_weight_read;
  logic [7:0]  equalizer_weight_address;
  logic        trellis_enable;
  logic        trellis_write_enable;
  logic [7:0]  trellis_address;
  logic [47:0] trellis_write_data;
  logic        decision_valid;
  logic [7:0]  decision_index;
  logic        decision_bit;
  logic        equalizer_soft_valid;
  logic [23:0] equalizer_soft_data;
  logic [4:0]  equalizer_soft_word;
  logic        equalizer_soft_user;

  equalizer #(
    .LANES (LANES)
  ) u_equalizer (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .clock_enable         (equalizer_clock_enable),
    .start                (equalizer_start),
    .user                 (equalizer_user),
    .training_sequence    (equalizer_sequence),
    .weight_base          (WEIGHT_BASE),
    .done                 (equalizer_done),
    .sample_read_enable   (equalizer_sample_read),
    .sample_read_address  (equalizer_sample_address),
    .sample_read_data     (pass_read_data),
    .weight_read_enable   (equalizer_weight_read),
    .weight_read_address  (equalizer_weight_address),
    .weight_read_data     (coefficient_read_data),
    .operand_a            (equalizer_operand_a),
    .operand_b            (equalizer_operand_b),
    .operand_valid        (equalizer_operand_valid),
    .accumulate_clear     (equalizer_accumulate_clear),
    .accumulator          (accumulator),
    .trellis_enable       (trellis_enable),
    .trellis_write_enable (trellis_write_enable),
    .trellis_address      (trellis_address),
    .trellis_write_data   (trellis_write_data),
    .trellis_read_data    (trellis_read_data),
    .decision_valid       (decision_valid),
    .decision_index       (decision_index),
    .decision_bit         (decision_bit),
    .soft_valid           (equalizer_soft_valid),
    .soft_ready           (soft_ready),
    .soft_data            (equalizer_soft_data),
    .soft_word            (equalizer_soft_word),
    .soft_user            (equalizer_soft_user)
  );

  // canceller
  logic        canceller_coefficient_read;
  logic [7:0]  canceller_coefficient_read_address;
  logic        canceller_read;
  logic [7:0]  canceller_address;
  logic        residual_write;
  logic [7:0]  residual_address;
  logic [47:0] residual_data;

  canceller u_canceller (
    .clk                      (core_clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .clock_enable             (canceller_clock_enable),
    .tap_load                 (canceller_tap_load),
    .strong_user              (estimator_strong),
    .coefficient_read         (canceller_coefficient_read),
    .coefficient_read_address (canceller_coefficient_read_address),
    .coefficient_read_data    (coefficient_read_data),
    .decision_valid           (decision_valid && !weak_phase),
    .decision                 (decision_bit),
    .start                    (canceller_start),
    .done                     (canceller_done),
    .sample_read              (canceller_read),
    .sample_address           (canceller_address),
    .sample_data              (job_read_data),
    .residual_write           (residual_write),
    .residual_address         (residual_address),
    .residual_data            (residual_data)
  );

  // job store port
  logic        pass_read;
  logic [7:0]  pass_address;
  logic        job_enable;
  logic        job_write_enable;
  logic [7:0]  job_address;
  logic [47:0] job_write_data;

  assign pass_read = estimator_read || equalizer_sample_read;
  assign pass_address = estimator_address | equalizer_sample_address;

  always_comb begin
    if (weak_phase) begin
      job_enable = trellis_enable;
      job_write_enable = trellis_write_enable;
      job_address = trellis_address;
      job_write_data = trellis_write_data;
    end else begin
      job_enable = pass_read || canceller_read;
      job_write_enable = 1'b0;
      job_address = pass_address | canceller_address;
      job_write_data = '0;
    end
  end

  // burst stores
  logic [1:0] store_selected;
  logic [1:0] store_ingress;

  assign store_selected[0] = (process_store == 1'b0);
  assign store_selected[1] = (process_store == 1'b1);
  assign store_ingress[0] = ingress_write && (ingress_store == 1'b0);
  assign store_ingress[1] = ingress_write && (ingress_store == 1'b1);

  store_256x48 u_burst_store_0 (
    .clk          (core_clk),
    .enable       (store_ingress[0] || (store_selected[0] && job_enable)),
    .write_enable (store_ingress[0] || (store_selected[0] && job_write_enable)),
    .address      (store_ingress[0] ? ingress_address : (store_selected[0] ? job_address : 8'd0)),
    .write_data   (store_ingress[0] ? ingress_data : (store_selected[0] ? job_write_data : 48'd0)),
    .read_data    (burst_read_data[0])
  );

  store_256x48 u_burst_store_1 (
    .clk          (core_clk),
    .enable       (store_ingress[1] || (store_selected[1] && job_enable)),
    .write_enable (store_ingress[1] || (store_selected[1] && job_write_enable)),
    .address      (store_ingress[1] ? ingress_address : (store_selected[1] ? job_address : 8'd0)),
    .write_data   (store_ingress[1] ? ingress_data : (store_selected[1] ? job_write_data : 48'd0)),
    .read_data    (burst_read_data[1])
  );

  // residual store
  logic        residual_enable;
  logic        residual_write_enable;
  logic [7:0]  residual_port_address;
  logic [47:0] residual_write_data;

  always_comb begin
    if (weak_phase) begin
      residual_enable = pass_read;
      residual_write_enable = 1'b0;
      residual_port_address = pass_address;
      residual_write_data = '0;
    end else begin
      residual_enable = trellis_enable || residual_write;
      residual_write_enable = trellis_write_enable || residual_write;
      residual_port_address = trellis_address | residual_address;
      residual_write_data = trellis_write_data | residual_data;
    end
  end

  store_256x48 u_residual_store (
    .clk          (core_clk),
    .enable       (residual_enable),
    .write_enable (residual_write_enable),
    .address      (residual_port_address),
    .write_data   (residual_write_data),
    .read_data    (residual_read_data)
  );

  // coefficient store
  logic        coefficient_write;
  logic [7:0]  coefficient_write_address;
  logic [31:0] coefficient_write_data;
  logic        coefficient_read;
  logic [7:0]  coefficient_read_address;

  assign coefficient_write = estimator_coefficient_write || solver_write || weight_valid;
  assign coefficient_write_address = weight_valid ? WEIGHT_BASE + 8'(weight_index) :
                                     estimator_coefficient_write_address | solver_write_address;
  assign coefficient_write_data = weight_valid ? {{20{weight[11]}}, weight} :
                                  estimator_coefficient_write_data | solver_write_data;
  assign coefficient_read = estimator_coefficient_read || canceller_coefficient_read || equalizer_weight_read ||
                            solver_read;
  assign coefficient_read_address = estimator_coefficient_read_address | canceller_coefficient_read_address
                                    | equalizer_weight_address | solver_read_address;

  dual_256x32 u_coefficient_store (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .write_enable  (coefficient_write),
    .write_address (coefficient_write_address),
    .write_data    (coefficient_write_data),
    .read_enable   (coefficient_read),
    .read_address  (coefficient_read_address),
    .read_data     (coefficient_read_data)
  );

  // soft port
  assign soft_valid = equalizer_soft_valid;
  assign soft_data = {weak_phase && (equalizer_soft_word == 5'd0), equalizer_soft_user, process_carrier,
                      equalizer_soft_data};
  assign soft_word = equalizer_soft_word;
  assign soft_reservation = process_reservation;

  assign scan_out = '0;

endmodule
