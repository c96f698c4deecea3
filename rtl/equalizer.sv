// Equalizer of one user: the 20-tap filter on the MAC lanes, then a four-state Viterbi
// detector, traceback and soft output. The filter works in blocks of LANES outputs, 20 steps
// each, and computes the training core first so that the expected levels and the sample scale
// are known before the forward pass starts. The forward pass then runs behind the filter, and
// the traceback reads the trellis back newest first.
module equalizer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clock_enable,

  // job control
  input  logic                   start,
  input  logic                   user,
  input  logic [25:0]            training_sequence,
  input  logic [7:0]             weight_base,
  output logic                   done,

  // sample store read port
  output logic                   sample_read_enable,
  output logic [7:0]             sample_read_address,
  input  logic [47:0]            sample_read_data,

  // coefficient store read port
  output logic                   weight_read_enable,
  output logic [7:0]             weight_read_address,
  input  logic [31:0]            weight_read_data,

  // mac_array lanes
  output logic [LANES-1:0][11:0] operand_a,
  output logic [LANES-1:0][11:0] operand_b,
  output logic [LANES-1:0]       operand_valid,
  output logic [LANES-1:0]       accumulate_clear,
  input  logic [LANES-1:0][31:0] accumulator,

  // trellis store port
  output logic                   trellis_enable,
  output logic                   trellis_write_enable,
  output logic [7:0]             trellis_address,
  output logic [47:0]            trellis_write_data,
  input  logic [47:0]            trellis_read_data,

  // decisions for the canceller
  output logic                   decision_valid,
  output logic [7:0]             decision_index,
  output logic                   decision_bit,

  // soft words
  output logic                   soft_valid,
  input  logic                   soft_ready,
  output logic [23:0]            soft_data,
  output logic [4:0]             soft_word,
  output logic                   soft_user
);

  localparam int LAST_SYMBOL = 155;
  localparam int LAST_PHASE = 19;
  localparam int CAPTURE_PHASE = 2;
  localparam int PROLOGUE_PHASE = 16 - LANES;
  localparam int TRAINING_START = 61;
  localparam int CORE_FIRST = 66;
  localparam int CORE_LAST = 81;
  localparam int SAMPLE_LIMIT = 4095;
  localparam int LEVEL_LIMIT = 1023;
  localparam int RECIPROCAL_FLOOR = 256;
  localparam int RECIPROCAL_START = 128;
  localparam int RECIPROCAL_STEPS = 13;

  typedef enum logic [1:0] {
    IDLE,
    FILTER,
    FORWARD,
    TRACE
  } mode_t;

  mode_t                      mode;
  logic [4:0]                 phase;
  logic [1:0]                 stream;
  logic [2:0]                 tap;
  logic [4:0]                 weight_phase;
  logic [11:0]                weight_operand;
  logic                       multiply;
  logic                       multiply_first;
  logic [25:0]                training_bits;

  logic                       current_valid;
  logic                       current_training;
  logic [7:0]                 current_base;
  logic                       next_valid;
  logic                       next_training;
  logic [7:0]                 next_base;
  logic [7:0]                 following_base;
  logic                       following_training;
  logic                       following_valid;

  logic [3:0]                 preload_count;
  logic                       preload_issue;
  logic [7:0]                 preload_address;
  logic                       tail_issue;
  logic [7:0]                 tail_address;
  logic                       tail_zero;
  logic [2:0]                 preload_tag_valid;
  logic [2:0]                 preload_tag_zero;
  logic [2:0][3:0]            preload_tag_index;
  logic [LANES-1:0][47:0]     window;
  logic [LANES-1:0][47:0]     preload;

  logic                       capture_pending;
  logic                       capture_training;
  logic [7:0]                 capture_base;
  logic [LANES-1:0][27:0]     chain;
  logic [3:0]                 chain_count;
  logic [7:0]                 chain_index;
  logic                       chain_training;
  logic signed [27:0]         head;

  logic [2:0][31:0]           level_sum;
  logic [2:0][4:0]            symbol_offset;
  logic [2:0]                 setup_step;
  logic [4:0]                 level_shift;
  logic [4:0]                 shift_estimate;
  logic [31:0]                level_magnitude;
  logic signed [31:0]         shift_input;
  logic signed [31:0]         shifted;
  logic signed [12:0]         quantized;
  logic signed [10:0]         level_limited;
  logic [2:0][10:0]           expected;
  logic [3:0][12:0]           branch_level;

  logic [9:0]                 first_level_magnitude;
  logic [9:0]                 divisor;
  logic [10:0]                trial;
  logic [9:0]                 remainder;
  logic [3:0]                 divide_count;
  logic [12:0]                scale;

  logic                       sample_valid;
  logic [7:0]                 sample_index;
  logic signed [12:0]         sample;

  logic                       forward_done;
  logic [1:0]                 final_state;
  logic                       trace_done;
  logic                       forward_enable;
  logic [7:0]                 forward_address;
  logic [47:0]                forward_data;
  logic                       trace_enable;
  logic [7:0]                 trace_address;
  logic                       gated_clock;

  // unit clock gate
  // Every register of the unit, viterbi and traceback included, runs on this clock.
  // engine_control opens it from the cycle of start to four cycles after done, and by done
  // every register has reached the value that it keeps while idle, so it simply holds it.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clock)
  );

  // block sequence: training core first, then every block from symbol 0
  always_comb begin
    following_valid = 1'b1;
    following_training = next_training;
    following_base = next_base + 8'(LANES);
    if (next_training && (next_base + 8'(LANES) > 8'(CORE_LAST))) begin
      following_training = 1'b0;
      following_base = 8'd0;
    end else if (!next_training && (next_base + 8'(LANES) > 8'(LAST_SYMBOL))) begin
      following_valid = 1'b0;
    end
  end

  // job control
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      phase <= '0;
      current_valid <= 1'b0;
      current_training <= 1'b0;
      current_base <= '0;
      next_valid <= 1'b0;
      next_training <= 1'b0;
      next_base <= '0;
      training_bits <= '0;
      soft_user <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= trace_done;
      case (mode)
        IDLE: begin
          if (start) begin
            mode <= FILTER;
            phase <= 5'(PROLOGUE_PHASE);
            current_valid <= 1'b0;
            next_valid <= 1'b1;
            next_training <= 1'b1;
            next_base <= 8'(CORE_FIRST);
            training_bits <= training_sequence;
            soft_user <= user;
          end
        end
        FILTER: begin
          if (phase == 5'(LAST_PHASE)) begin
            phase <= '0;
            current_valid <= next_valid;
            current_training <= next_training;
            current_base <= next_base;
            next_valid <= next_valid && following_valid;
            next_training <= following_training;
            next_base <= following_base;
          end else begin
            phase <= phase + 5'd1;
          end
          if (!current_valid && !next_valid && (phase == 5'(CAPTURE_PHASE))) begin
            mode <= FORWARD;
          end
        end
        FORWARD: begin
          if (forward_done) begin
            mode <= TRACE;
          end
        end
        TRACE: begin
          if (trace_done) begin
            mode <= IDLE;
          end
        end
      endcase
    end
  end

  // step order: tap outer, stream inner
  assign stream = phase[1:0];
  assign tap = phase[4:2];
  assign weight_phase = (phase >= 5'(LAST_PHASE - 2)) ? (phase - 5'(LAST_PHASE - 2)) : (phase + 5'd3);

  // sample reads: four tail words of the running block, the next block's words between
  assign tail_issue = (mode == FILTER) && current_valid && (phase[1:0] == 2'd0) && (phase <= 5'd12);
  assign tail_address = current_base + 8'(LANES) + 8'(tap);
  assign preload_issue = (mode == FILTER) && next_valid && (preload_count != 4'(LANES)) &&
                         (phase <= 5'd15) && (!current_valid || (phase[1:0] != 2'd0));
  assign preload_address = next_base + 8'(preload_count);

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_read_enable <= 1'b0;
      sample_read_address <= '0;
      preload_count <= '0;
      preload_tag_valid <= '0;
      preload_tag_zero <= '0;
      preload_tag_index <= '0;
    end else begin
      sample_read_enable <= (tail_issue && (tail_address <= 8'(LAST_SYMBOL))) ||
                            (preload_issue && (preload_address <= 8'(LAST_SYMBOL)));
      if (tail_issue) begin
        sample_read_address <= tail_address;
      end else if (preload_issue) begin
        sample_read_address <= preload_address;
      end else begin
        sample_read_address <= '0;
      end
      if ((mode == FILTER) && (phase == 5'(LAST_PHASE))) begin
        preload_count <= '0;
      end else if (preload_issue) begin
        preload_count <= preload_count + 4'd1;
      end
      preload_tag_valid <= {preload_tag_valid[1:0], preload_issue};
      preload_tag_zero <= {preload_tag_zero[1:0], preload_address > 8'(LAST_SYMBOL)};
      preload_tag_index <= {preload_tag_index[1:0], preload_count};
    end
  end

  // sample window: lane l sees word base+l+tap
  assign tail_zero = (current_base + 8'(LANES) + 8'(tap)) > 8'(LAST_SYMBOL);

  always_ff @(posedge gated_clock) begin
    if (preload_tag_valid[2]) begin
      preload[preload_tag_index[2]] <= preload_tag_zero[2] ? 48'd0 : sample_read_data;
    end
    if (phase == 5'(LAST_PHASE)) begin
      window <= preload;
    end else if (current_valid && (phase[1:0] == 2'd3)) begin
      for (int lane = 0; lane < LANES - 1; lane++) begin
        window[lane] <= window[lane + 1];
      end
      window[LANES - 1] <= tail_zero ? 48'd0 : sample_read_data;
    end
  end

  // weight reads, three steps ahead
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      weight_read_enable <= 1'b0;
      weight_read_address <= '0;
    end else if (mode == FILTER) begin
      weight_read_enable <= 1'b1;
      weight_read_address <= weight_base + 8'(5 * weight_phase[1:0]) + 8'(weight_phase[4:2]);
    end else begin
      weight_read_enable <= 1'b0;
      weight_read_address <= '0;
    end
  end

  // lane operands, one weight for every lane
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      weight_operand <= '0;
      multiply <= 1'b0;
      multiply_first <= 1'b0;
    end else if ((mode == FILTER) && current_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        operand_a[lane] <= window[lane][12 * stream +: 12];
      end
      weight_operand <= weight_read_data[11:0];
      multiply <= 1'b1;
      multiply_first <= (phase == 5'd0);
    end else begin
      operand_a <= '0;
      weight_operand <= '0;
      multiply <= 1'b0;
      multiply_first <= 1'b0;
    end
  end

  assign operand_b = {LANES{weight_operand}};
  assign operand_valid = {LANES{multiply}};
  assign accumulate_clear = {LANES{multiply_first}};

  // accumulator capture two steps into the next block
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_training <= 1'b0;
      capture_base <= '0;
      chain_count <= '0;
      chain_index <= '0;
      chain_training <= 1'b0;
    end else begin
      if ((mode == FILTER) && (phase == 5'(LAST_PHASE))) begin
        capture_pending <= current_valid;
        capture_training <= current_training;
        capture_base <= current_base;
      end else if (phase == 5'(CAPTURE_PHASE)) begin
        capture_pending <= 1'b0;
      end
      if (capture_pending && (phase == 5'(CAPTURE_PHASE))) begin
        chain_count <= 4'(LANES);
        chain_index <= capture_base;
        chain_training <= capture_training;
      end else if (chain_count != 4'd0) begin
        chain_count <= chain_count - 4'd1;
        chain_index <= chain_index + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (capture_pending && (phase == 5'(CAPTURE_PHASE))) begin
      for (int lane = 0; lane < LANES; lane++) begin
        chain[lane] <= accumulator[lane][27:0];
      end
    end else begin
      for (int lane = 0; lane < LANES - 1; lane++) begin
        chain[lane] <= chain[lane + 1];
      end
    end
  end

  assign head = signed'(chain[0]);

  // training levels over the 16-symbol core
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      symbol_offset[k] = 5'(chain_index - 8'(TRAINING_START + k));
    end
  end

  always_ff @(posedge gated_clock) begin
    if (start && (mode == IDLE)) begin
      level_sum <= '0;
    end else if ((chain_count != 4'd0) && chain_training &&
                 (chain_index >= 8'(CORE_FIRST)) && (chain_index <= 8'(CORE_LAST))) begin
      for (int k = 0; k < 3; k++) begin
        if (training_bits[symbol_offset[k]]) begin
          level_sum[k] <= level_sum[k] - 32'(head);
        end else begin
          level_sum[k] <= level_sum[k] + 32'(head);
        end
      end
    end
  end

  // level shift: first training level brought to 10 bits
  assign level_magnitude = level_sum[0] ^ {32{level_sum[0][31]}};

  always_comb begin
    shift_estimate = '0;
    for (int b = 9; b < 31; b++) begin
      if (level_magnitude[b]) begin
        shift_estimate = 5'(b - 8);
      end
    end
  end

  // shared shifter: training levels during setup, samples otherwise
  always_comb begin
    if (setup_step == 3'd2) begin
      shift_input = level_sum[0];
    end else if (setup_step == 3'd3) begin
      shift_input = level_sum[1];
    end else if (setup_step == 3'd4) begin
      shift_input = level_sum[2];
    end else begin
      shift_input = {head, 4'b0000};
    end
  end

  assign shifted = shift_input >>> level_shift;
  assign quantized = (shifted > 32'sd4095) ? 13'(SAMPLE_LIMIT) :
                     (shifted < -32'sd4095) ? -13'(SAMPLE_LIMIT) : shifted[12:0];
  assign level_limited = (quantized > 13'sd1023) ? 11'(LEVEL_LIMIT) :
                         (quantized < -13'sd1023) ? -11'(LEVEL_LIMIT) : quantized[10:0];

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      setup_step <= '0;
    end else if (start && (mode == IDLE)) begin
      setup_step <= '0;
    end else if ((chain_count != 4'd0) && chain_training && (chain_index == 8'(CORE_LAST))) begin
      setup_step <= 3'd1;
    end else if (setup_step == 3'd5) begin
      setup_step <= '0;
    end else if (setup_step != 3'd0) begin
      setup_step <= setup_step + 3'd1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (setup_step == 3'd1) begin
      level_shift <= shift_estimate;
    end
    if ((setup_step >= 3'd2) && (setup_step <= 3'd4)) begin
      expected[setup_step - 3'd2] <= level_limited;
    end
    if (setup_step == 3'd5) begin
      for (int index = 0; index < 4; index++) begin
        branch_level[index] <= 13'(signed'(expected[0])) +
                               ((index & 2) != 0 ? -13'(signed'(expected[1])) : 13'(signed'(expected[1]))) +
                               ((index & 1) != 0 ? -13'(signed'(expected[2])) : 13'(signed'(expected[2])));
      end
    end
  end

  // soft scale: 2^20 over the first level, restoring division
  assign first_level_magnitude = expected[0][10] ? 10'(-expected[0]) : expected[0][9:0];
  assign divisor = (first_level_magnitude < 10'(RECIPROCAL_FLOOR)) ? 10'(RECIPROCAL_FLOOR) : first_level_magnitude;
  assign trial = {remainder, 1'b0};

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= '0;
    end else if (setup_step == 3'd5) begin
      divide_count <= 4'(RECIPROCAL_STEPS);
    end else if (divide_count != 4'd0) begin
      divide_count <= divide_count - 4'd1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (setup_step == 3'd5) begin
      remainder <= 10'(RECIPROCAL_START);
      scale <= '0;
    end else if (divide_count != 4'd0) begin
      if (trial >= {1'b0, divisor}) begin
        remainder <= 10'(trial - {1'b0, divisor});
        scale <= {scale[11:0], 1'b1};
      end else begin
        remainder <= trial[9:0];
        scale <= {scale[11:0], 1'b0};
      end
    end
  end

  // equalized samples
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_index <= '0;
      sample <= '0;
    end else begin
      sample_valid <= (chain_count != 4'd0) && !chain_training && (chain_index <= 8'(LAST_SYMBOL));
      sample_index <= chain_index;
      sample <= quantized;
    end
  end

  viterbi u_viterbi (
    .clk                (gated_clock),
    .rst_n              (rst_n),
    .clear              (start && (mode == IDLE)),
    .sample_valid       (sample_valid),
    .sample_index       (sample_index),
    .sample             (sample),
    .level              (branch_level),
    .trellis_enable     (forward_enable),
    .trellis_address    (forward_address),
    .trellis_write_data (forward_data),
    .forward_done       (forward_done),
    .final_state        (final_state)
  );

  traceback u_traceback (
    .clk               (gated_clock),
    .rst_n             (rst_n),
    .start             (forward_done),
    .final_state       (final_state),
    .scale             (scale),
    .trellis_enable    (trace_enable),
    .trellis_address   (trace_address),
    .trellis_read_data (trellis_read_data),
    .decision_valid    (decision_valid),
    .decision_index    (decision_index),
    .decision_bit      (decision_bit),
    .soft_valid        (soft_valid),
    .soft_ready        (soft_ready),
    .soft_data         (soft_data),
    .soft_word         (soft_word),
    .done              (trace_done)
  );

  // the two passes never overlap, and each drives zeros when idle
  assign trellis_enable = forward_enable || trace_enable;
  assign trellis_write_enable = forward_enable;
  assign trellis_address = forward_address | trace_address;
  assign trellis_write_data = forward_data;

endmodule
