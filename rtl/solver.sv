// Cholesky solver for the widely linear MMSE weights.
// The covariance and cross-correlation are taken from the write-back chain into
// lane-local row registers. A right-looking Cholesky runs on the lanes with the right
// side carried as a 21st row, one reciprocal square root per column. Back substitution
// then takes partial sums on the lanes and finishes each weight here, and the block
// normalized weights leave on the weight stream.
module solver #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // job control
  input  logic                   start,
  output logic                   done,
  input  logic [4:0]             shift_a,
  input  logic [4:0]             shift_b,

  // write-back chain snoop
  input  logic                   snoop_valid,
  input  logic [7:0]             snoop_index,
  input  logic [31:0]            snoop_data,

  // mac_array lanes
  output logic [LANES-1:0][11:0] operand_a,
  output logic [LANES-1:0][11:0] operand_b,
  output logic [LANES-1:0]       operand_valid,
  output logic [LANES-1:0]       accumulate_clear,
  input  logic [LANES-1:0][23:0] product,
  input  logic [LANES-1:0][31:0] accumulator,

  // weight stream
  output logic                   weight_valid,
  output logic [4:0]             weight_index,
  output logic [11:0]            weight
);

  localparam int SIZE = 20;
  localparam int RIGHT_ROW = 20;
  localparam int SLOTS = (SIZE + LANES) / LANES;
  localparam int PAIRS = (LANES + 1) / 2;
  localparam int DIAGONAL_LOAD = 16;
  localparam int FIRST_GROUP = 6;
  localparam int CAPTURE_DELAY = 3;
  localparam int FIRST_WINDOW = SIZE + 2;
  localparam int LANE_SPAN = 16;
  localparam int SLOT_SPAN = 4;
  localparam int PASS_BITS = 29;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_SCALE_HIGH = 3'd1;
  localparam logic [2:0] OP_SCALE_LOW = 3'd2;
  localparam logic [2:0] OP_UPDATE = 3'd3;
  localparam logic [2:0] OP_BACK_HIGH = 3'd4;
  localparam logic [2:0] OP_BACK_LOW = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    FACTOR,
    BACK,
    OUTPUT
  } phase_t;

  typedef enum logic [1:0] {
    WAIT_ROOT,
    SCALE,
    GAP,
    GROUP
  } column_t;

  typedef enum logic [2:0] {
    CRIT_HIGH,
    CRIT_LOW,
    RESIDUAL,
    NORMALIZE,
    MULTIPLY,
    RESULT
  } step_t;

  function automatic logic [3:0] lane_of(input logic [4:0] row);
    return 4'(row % 5'(LANES));
  endfunction

  function automatic logic [1:0] slot_of(input logic [4:0] row);
    return 2'(row / 5'(LANES));
  endfunction

  // the n-th own row at or below the first row is each lane's last when this holds
  function automatic logic last_row(input logic [1:0] count, input logic [4:0] first_row, input logic [4:0] end_row);
    return (7'(count) + 7'd1) * 7'(LANES) + 7'(first_row) > 7'(end_row);
  endfunction

  // carry-save reduction of the lane sums, three values to two per level
  function automatic int reduce_count(input int level);
    int count;
    count = LANES;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int reduce_levels();
    int levels;
    levels = 0;
    while (reduce_count(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int REDUCE_LEVELS = reduce_levels();

  phase_t  phase;
  column_t column_state;
  step_t   step_state;

  // snoop pipeline
  logic        snoop_valid_q;
  logic [7:0]  snoop_index_q;
  logic [31:0] snoop_data_q;
  logic [4:0]  snoop_row;
  logic [4:0]  snoop_column;
  logic        decoded_valid;
  logic [4:0]  decoded_row;
  logic [4:0]  decoded_column;
  logic        decoded_diagonal;
  logic signed [31:0] decoded_value;
  logic signed [32:0] loaded_value;

  // lane control
  logic [2:0]  next_op;
  logic [1:0]  next_index;
  logic        next_root_write;
  logic [4:0]  next_column;
  logic [4:0]  next_limit;
  logic        next_capture;
  logic        next_single;
  logic        next_first;
  logic        next_term_high;
  logic        next_term_low;
  logic        next_capture_high;
  logic        next_capture_low;
  logic        next_factor_select;

  logic [2:0]  op_q;
  logic [1:0]  index_q;
  logic        root_write_q;
  logic [4:0]  column_q;
  logic [4:0]  limit_q;
  logic        capture_q;
  logic        single_q;
  logic        first_q;

  logic                load_valid_q;
  logic [3:0]          load_lane_q;
  logic [1:0]          load_slot_q;
  logic [4:0]          load_column_q;
  logic signed [15:0]  load_data_q;

  // broadcasts
  logic signed [11:0]  factor_q;
  logic                weight_bus_valid_q;
  logic [3:0]          weight_bus_lane_q;
  logic [1:0]          weight_bus_slot_q;
  logic signed [22:0]  weight_bus_q;
  logic [PAIRS-1:0][11:0] pair_root;
  logic [PAIRS-1:0][2:0]  pair_half_shift;
  logic [PAIRS-1:0][11:0] pair_factor;
  logic [PAIRS-1:0]       pair_weight_valid;
  logic [PAIRS-1:0][3:0]  pair_weight_lane;
  logic [PAIRS-1:0][1:0]  pair_weight_slot;
  logic [PAIRS-1:0][22:0] pair_weight;

  // lane results
  logic [LANES-1:0][15:0]            lane_read;
  logic [LANES-1:0][SLOTS-1:0][11:0] lane_factors;
  logic [LANES-1:0][SLOTS-1:0][22:0] lane_weights;
  logic [LANE_SPAN-1:0][15:0]                read_span;
  logic [LANE_SPAN-1:0][SLOT_SPAN-1:0][11:0] factor_span;
  logic [LANE_SPAN-1:0][SLOT_SPAN-1:0][22:0] weight_span;

  // factor control
  logic [4:0]  pivot_column;
  logic [4:0]  group;
  logic [1:0]  slot_count;
  logic        low_part;
  logic [2:0]  column_cycles;
  logic        root_ready;
  logic        next_column_start;
  logic        scale_done;
  logic        gap_over;
  logic [CAPTURE_DELAY-1:0] capture_delay;
  logic [3:0]  capture_lane;
  logic signed [15:0] pivot_q;
  logic signed [15:0] pivot_old;
  logic signed [15:0] pivot_delta;
  logic signed [16:0] pivot_difference;
  logic        pivot_pending;
  logic        rsqrt_start;
  logic        rsqrt_root_soon;
  logic        rsqrt_root_valid;
  logic [11:0] rsqrt_root;
  logic [2:0]  rsqrt_half_shift;
  logic signed [11:0] multiply_a;
  logic signed [11:0] multiply_b;
  logic signed [23:0] multiply_product;

  // back substitution control
  typedef enum logic [1:0] {
    TERM,
    PRECHARGE_HIGH,
    PRECHARGE_LOW
  } window_t;

  logic [4:0]  window;
  logic        window_active;
  window_t     window_part;
  logic [4:0]  candidate;
  logic        window_allowed;
  logic        window_end;
  logic        precharge;
  logic [4:0]  step_column;
  logic [3:0]  term_high_delay;
  logic [3:0]  term_low_delay;
  logic [3:0]  capture_high_delay;
  logic [3:0]  capture_low_delay;
  logic [3:0]  window_parity_delay;
  logic [3:0]  result_used_delay;
  logic [3:0]  gather_lane_q;
  logic [3:0]  gather_lane_qq;
  logic [3:0]  sub_lane_q;
  logic [3:0]  sub_lane_qq;
  logic [1:0]  inject_delay;
  logic [1:0]  sub_used_delay;
  logic signed [15:0] gathered;
  logic        accumulate;
  logic        accumulate_parity;
  logic        accumulate_high;
  logic signed [PASS_BITS-1:0] reduce_level [REDUCE_LEVELS+1][LANES];
  logic signed [PASS_BITS-1:0] pass_total;
  logic signed [39:0] pass_value;
  logic signed [39:0] step_save;
  logic signed [39:0] step_carry;
  logic signed [39:0] held_save;
  logic signed [39:0] held_carry;
  logic signed [39:0] merge_save;
  logic signed [39:0] merge_carry;
  logic [1:0][39:0] sum_save;
  logic [1:0][39:0] sum_carry;
  logic        sum_valid;
  logic [11:0] gathered_root;
  logic [2:0]  gathered_half_shift;
  logic signed [11:0] gathered_sub;
  logic [11:0] step_root;
  logic [2:0]  step_half_shift;
  logic signed [11:0] step_sub;
  logic signed [22:0] current_weight;
  logic signed [39:0] partial_q;
  logic signed [39:0] residual_q;
  logic [4:0]  residual_shift;
  logic signed [11:0] mantissa_q;
  logic [4:0]  mantissa_shift_q;
  logic signed [6:0]  weight_shift;
  logic signed [24:0] weight_sum;
  logic signed [22:0] weight_right;
  logic signed [35:0] weight_left;
  logic signed [22:0] weight_value;
  logic [22:0] weight_magnitude;
  logic [22:0] largest;

  // output control
  logic [4:0]  output_count;
  logic        output_select_valid;
  logic [4:0]  output_select_index;
  logic signed [22:0] output_select;
  logic signed [5:0]  output_shift;
  logic [4:0]  largest_length;

  // snoop decode
  always_comb begin
    snoop_row = 5'd0;
    for (int row = 1; row < SIZE; row++) begin
      if (snoop_index_q >= 8'(row * (row + 1) / 2)) begin
        snoop_row = 5'(row);
      end
    end
    snoop_column = 5'(snoop_index_q - 8'((10'(snoop_row) * (10'(snoop_row) + 10'd1)) >> 1));
    if (snoop_index_q >= 8'(SIZE * (SIZE + 1) / 2)) begin
      snoop_row = 5'(RIGHT_ROW);
      snoop_column = 5'(snoop_index_q - 8'(SIZE * (SIZE + 1) / 2));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_valid_q <= 1'b0;
      decoded_valid <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      snoop_valid_q <= snoop_valid;
      decoded_valid <= snoop_valid_q && snoop_index_q < 8'(SIZE * (SIZE + 3) / 2);
      load_valid_q <= decoded_valid;
    end
  end

  always_ff @(posedge clk) begin
    snoop_index_q <= snoop_index;
    snoop_data_q <= snoop_data;
    decoded_row <= snoop_row;
    decoded_column <= snoop_column;
    decoded_diagonal <= snoop_row == snoop_column;
    decoded_value <= $signed(snoop_data_q) >>> ((snoop_row == 5'(RIGHT_ROW)) ? shift_b : shift_a);
  end

  assign loaded_value = 33'(decoded_value) + (decoded_diagonal ? 33'(DIAGONAL_LOAD) : 33'sd0);

  always_ff @(posedge clk) begin
    load_lane_q <= lane_of(decoded_row);
    load_slot_q <= slot_of(decoded_row);
    load_column_q <= decoded_column;
    load_data_q <= (loaded_value > 33'sd32767) ? 16'sd32767 :
                   (loaded_value < -33'sd32768) ? -16'sd32768 :
                   16'(loaded_value);
  end

  // sequencer
  assign next_column_start = column_state == GROUP && last_row(slot_count, group, 5'(SIZE)) && group == 5'(SIZE - 1);
  assign scale_done = (column_state == SCALE && low_part && last_row(slot_count, pivot_column + 5'd1, 5'(SIZE))) ||
                      column_state == GAP;
  assign gap_over = column_cycles >= 3'(FIRST_GROUP - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      column_state <= WAIT_ROOT;
      pivot_column <= '0;
      group <= '0;
      slot_count <= '0;
      low_part <= 1'b0;
      column_cycles <= '0;
      window <= '0;
      window_active <= 1'b0;
      window_part <= TERM;
      output_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= FACTOR;
            column_state <= WAIT_ROOT;
            pivot_column <= '0;
            slot_count <= '0;
            low_part <= 1'b0;
          end
        end

        FACTOR: begin
          column_cycles <= (column_cycles == 3'(FIRST_GROUP)) ? column_cycles : column_cycles + 3'd1;
          case (column_state)
            WAIT_ROOT: begin
              if (root_ready) begin
                column_state <= SCALE;
                column_cycles <= '0;
              end
            end
            SCALE: begin
              low_part <= !low_part;
              if (low_part) begin
                slot_count <= slot_count + 2'd1;
              end
              if (scale_done && !gap_over) begin
                column_state <= GAP;
              end
            end
            GAP: begin
            end
            default: begin
              slot_count <= slot_count + 2'd1;
              if (last_row(slot_count, group, 5'(SIZE))) begin
                group <= group + 5'd1;
                slot_count <= '0;
              end
              if (next_column_start) begin
                column_state <= root_ready ? SCALE : WAIT_ROOT;
                column_cycles <= '0;
                pivot_column <= pivot_column + 5'd1;
              end
            end
          endcase
          if (scale_done && gap_over && pivot_column == 5'(SIZE - 1)) begin
            phase <= BACK;
            window <= 5'(FIRST_WINDOW);
            window_active <= 1'b1;
            window_part <= TERM;
            slot_count <= '0;
            low_part <= 1'b0;
          end else if (scale_done && gap_over) begin
            column_state <= GROUP;
            group <= pivot_column + 5'd1;
            slot_count <= '0;
            low_part <= 1'b0;
          end
        end

        BACK: begin
          if (window_active && window_part == TERM) begin
            low_part <= !low_part;
          end
          if (window_active && window_part != TERM) begin
            slot_count <= slot_count + 2'd1;
          end
          if (window_active && window_part == TERM && low_part && precharge) begin
            window_part <= PRECHARGE_HIGH;
            slot_count <= '0;
          end
          if (window_active && window_part == PRECHARGE_HIGH && last_row(slot_count, window, 5'(SIZE - 1))) begin
            window_part <= PRECHARGE_LOW;
            slot_count <= '0;
          end
          if (window_end) begin
            window_active <= 1'b0;
            window <= window - 5'd1;
          end
          if ((!window_active || window_end) && window_allowed) begin
            window_active <= 1'b1;
            window_part <= TERM;
            slot_count <= '0;
            low_part <= 1'b0;
          end
          if (step_state == RESULT && step_column == 5'd0) begin
            phase <= OUTPUT;
            output_count <= '0;
          end
        end

        default: begin
          output_count <= output_count + 5'd1;
          if (done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // reciprocal root hand-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_ready <= 1'b0;
      pivot_pending <= 1'b0;
      capture_delay <= '0;
    end else begin
      capture_delay <= {capture_delay[CAPTURE_DELAY-2:0], capture_q};
      if (rsqrt_root_soon) begin
        root_ready <= 1'b1;
      end else if (phase == FACTOR && (column_state == WAIT_ROOT || next_column_start)) begin
        root_ready <= 1'b0;
      end
      if (phase == IDLE && start) begin
        pivot_pending <= 1'b1;
      end else if (rsqrt_start) begin
        pivot_pending <= 1'b0;
      end
    end
  end

  // The pivot of the next column is its old diagonal entry, read by the first update
  // micro-op, less the square of the entry beside it, which is on the factor bus.
  assign pivot_difference = 17'(pivot_old) - 17'(pivot_delta);

  always_ff @(posedge clk) begin
    if (next_capture) begin
      capture_lane <= lane_of(group);
    end
    if (capture_delay[0]) begin
      pivot_old <= $signed(read_span[capture_lane]);
      pivot_delta <= 16'((multiply_product + 24'sd128) >>> 8);
    end
    if (load_valid_q && load_lane_q == 4'd0 && load_slot_q == 2'd0 && load_column_q == 5'd0) begin
      pivot_q <= load_data_q;
    end else if (capture_delay[1]) begin
      pivot_q <= (pivot_difference > 17'sd32767) ? 16'sd32767 :
                 (pivot_difference < -17'sd32768) ? -16'sd32768 :
                 16'(pivot_difference);
    end
  end

  assign rsqrt_start = capture_delay[2] ||
                       (pivot_pending && phase != IDLE && !snoop_valid_q && !decoded_valid && !load_valid_q);

  always_comb begin
    multiply_a = '0;
    multiply_b = '0;
    if (phase == BACK && step_state == CRIT_HIGH) begin
      multiply_a = gathered_sub;
      multiply_b = 12'(current_weight >>> 11);
    end else if (phase == BACK && step_state == CRIT_LOW) begin
      multiply_a = step_sub;
      multiply_b = $signed({1'b0, current_weight[10:0]});
    end else if (phase == BACK && step_state == MULTIPLY) begin
      multiply_a = mantissa_q;
      multiply_b = $signed(step_root);
    end else if (capture_q) begin
      multiply_a = factor_q;
      multiply_b = factor_q;
    end
  end

  rsqrt_unit #(
    .PIVOT_FLOOR (DIAGONAL_LOAD)
  ) u_rsqrt (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (rsqrt_start),
    .pivot       (pivot_q),
    .root_soon   (rsqrt_root_soon),
    .root_valid  (rsqrt_root_valid),
    .root        (rsqrt_root),
    .half_shift  (rsqrt_half_shift),
    .multiply_a  (multiply_a),
    .multiply_b  (multiply_b),
    .product     (multiply_product)
  );

  // back substitution windows
  // Window m runs once the weight of row m is known. Its first pair of micro-ops takes
  // row m's term of the sum for column m - 2, which is then complete, reads that column's
  // root and subdiagonal entry, and starts the sum for column m - 3 from its right side.
  // The passes after it add every other known row's term to the sum for column m - 3,
  // high halves first, each pass summed in the MAC accumulators.
  assign precharge = window >= 5'd3 && window < 5'(SIZE);
  assign window_end = window_active &&
                      ((window_part == TERM && low_part && !precharge) ||
                       (window_part == PRECHARGE_LOW && last_row(slot_count, window, 5'(SIZE - 1))));
  assign candidate = window_active ? window - 5'd1 : window;
  assign window_allowed = phase == BACK && candidate >= 5'd2 &&
                          (candidate > 5'(SIZE) ||
                           (candidate == 5'(SIZE) && (step_column < 5'(SIZE - 1) || step_state != CRIT_HIGH)) ||
                           (candidate < 5'(SIZE) && step_column < candidate) ||
                           (candidate < 5'(SIZE) && step_column == candidate && step_state == RESULT));

  // micro-op issue
  always_comb begin
    next_op = OP_NONE;
    next_index = slot_count;
    next_root_write = 1'b0;
    next_column = pivot_column;
    next_limit = pivot_column + 5'd1;
    next_capture = 1'b0;
    next_single = 1'b0;
    next_first = 1'b0;
    next_term_high = 1'b0;
    next_term_low = 1'b0;
    next_capture_high = 1'b0;
    next_capture_low = 1'b0;
    next_factor_select = 1'b0;
    if (phase == FACTOR && column_state == SCALE) begin
      next_op = low_part ? OP_SCALE_LOW : OP_SCALE_HIGH;
      next_root_write = !low_part && slot_count == 2'd0;
    end else if (phase == FACTOR && column_state == GROUP) begin
      next_op = OP_UPDATE;
      next_column = group;
      next_limit = group;
      next_capture = group == pivot_column + 5'd1 && slot_count == 2'd0;
      next_factor_select = 1'b1;
    end else if (phase == BACK && window_active && window_part == TERM) begin
      next_op = low_part ? OP_BACK_LOW : OP_BACK_HIGH;
      next_column = low_part ? window - 5'd3 : window - 5'd2;
      next_limit = window;
      next_single = 1'b1;
      next_first = 1'b1;
      next_term_high = !low_part;
      next_term_low = low_part;
    end else if (phase == BACK && window_active) begin
      next_op = (window_part == PRECHARGE_LOW) ? OP_BACK_LOW : OP_BACK_HIGH;
      next_column = window - 5'd3;
      next_limit = window;
      next_first = slot_count == 2'd0;
      next_capture_high = window_part == PRECHARGE_HIGH && last_row(slot_count, window, 5'(SIZE - 1));
      next_capture_low = window_part == PRECHARGE_LOW && last_row(slot_count, window, 5'(SIZE - 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_q <= OP_NONE;
      capture_q <= 1'b0;
      first_q <= 1'b0;
      term_high_delay <= '0;
      term_low_delay <= '0;
      capture_high_delay <= '0;
      capture_low_delay <= '0;
    end else begin
      op_q <= next_op;
      capture_q <= next_capture;
      first_q <= next_first;
      term_high_delay <= {term_high_delay[2:0], next_term_high};
      term_low_delay <= {term_low_delay[2:0], next_term_low};
      capture_high_delay <= {capture_high_delay[2:0], next_capture_high};
      capture_low_delay <= {capture_low_delay[2:0], next_capture_low};
    end
  end

  always_ff @(posedge clk) begin
    index_q <= next_index;
    root_write_q <= next_root_write;
    column_q <= next_column;
    limit_q <= next_limit;
    single_q <= next_single;
    if (next_factor_select) begin
      factor_q <= $signed(factor_span[lane_of(group)][slot_of(group)]);
    end
    window_parity_delay <= {window_parity_delay[2:0], window[0]};
    result_used_delay <= {result_used_delay[2:0], window <= 5'(SIZE + 1)};
    inject_delay <= {inject_delay[0], window >= 5'd3};
    sub_used_delay <= {sub_used_delay[0], window <= 5'(SIZE)};
    gather_lane_q <= next_term_high ? lane_of(window - 5'd2) : lane_of(5'(RIGHT_ROW));
    gather_lane_qq <= gather_lane_q;
    sub_lane_q <= lane_of(window - 5'd1);
    sub_lane_qq <= sub_lane_q;
  end

  // broadcast registers beside each pair of lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_bus_valid_q <= 1'b0;
      pair_weight_valid <= '0;
    end else begin
      weight_bus_valid_q <= step_state == RESULT;
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_weight_valid[pair] <= weight_bus_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    weight_bus_lane_q <= lane_of(step_column);
    weight_bus_slot_q <= slot_of(step_column);
    weight_bus_q <= weight_value;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (rsqrt_root_valid) begin
        pair_root[pair] <= rsqrt_root;
        pair_half_shift[pair] <= rsqrt_half_shift;
      end
      pair_factor[pair] <= factor_q;
      pair_weight_lane[pair] <= weight_bus_lane_q;
      pair_weight_slot[pair] <= weight_bus_slot_q;
      pair_weight[pair] <= weight_bus_q;
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    solver_lane #(
      .LANES (LANES),
      .LANE  (lane),
      .SLOTS (SLOTS)
    ) u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .op               (op_q),
      .index            (index_q),
      .column           (column_q),
      .limit            (limit_q),
      .root_write       (root_write_q),
      .single           (single_q),
      .first            (first_q),
      .load_valid       (load_valid_q),
      .load_lane        (load_lane_q),
      .load_slot        (load_slot_q),
      .load_column      (load_column_q),
      .load_data        (load_data_q),
      .root             (pair_root[lane / 2]),
      .half_shift       (pair_half_shift[lane / 2]),
      .factor           (pair_factor[lane / 2]),
      .weight_valid     (pair_weight_valid[lane / 2]),
      .weight_lane      (pair_weight_lane[lane / 2]),
      .weight_slot      (pair_weight_slot[lane / 2]),
      .weight           (pair_weight[lane / 2]),
      .operand_a        (operand_a[lane]),
      .operand_b        (operand_b[lane]),
      .operand_valid    (operand_valid[lane]),
      .accumulate_clear (accumulate_clear[lane]),
      .product          (product[lane]),
      .read_data        (lane_read[lane]),
      .factors          (lane_factors[lane]),
      .weights          (lane_weights[lane])
    );
  end

  // lane outputs, with zero beyond the last lane and slot
  always_comb begin
    read_span = '0;
    factor_span = '0;
    weight_span = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_span[lane] = lane_read[lane];
      for (int slot = 0; slot < SLOTS; slot++) begin
        factor_span[lane][slot] = lane_factors[lane][slot];
        weight_span[lane][slot] = lane_weights[lane][slot];
      end
    end
  end

  // root, subdiagonal entry and right side of the next columns
  assign gathered = $signed(read_span[gather_lane_qq]);

  always_ff @(posedge clk) begin
    if (term_high_delay[1]) begin
      gathered_root <= gathered[11:0];
      gathered_half_shift <= gathered[14:12];
      gathered_sub <= sub_used_delay[1] ? 12'(read_span[sub_lane_qq]) : 12'sd0;
    end
  end

  // Back substitution sums, one for each column parity, kept in carry-save form. They
  // start from the negated right side and take the lanes' accumulators after every pass,
  // the term of window m as two passes of one lane.
  assign accumulate = term_high_delay[3] || term_low_delay[3] || capture_high_delay[3] || capture_low_delay[3];
  assign accumulate_parity = (capture_high_delay[3] || capture_low_delay[3]) ? !window_parity_delay[3] :
                             window_parity_delay[3];
  assign accumulate_high = term_high_delay[3] || capture_high_delay[3];

  always_comb begin
    for (int level = 0; level <= REDUCE_LEVELS; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        reduce_level[level][lane] = (level == 0) ? PASS_BITS'($signed(accumulator[lane])) : '0;
      end
    end
    for (int level = 1; level <= REDUCE_LEVELS; level++) begin
      for (int triple = 0; triple < reduce_count(level - 1) / 3; triple++) begin
        reduce_level[level][2*triple] = reduce_level[level-1][3*triple] ^
                                        reduce_level[level-1][3*triple+1] ^
                                        reduce_level[level-1][3*triple+2];
        reduce_level[level][2*triple+1] = ((reduce_level[level-1][3*triple] &
                                            reduce_level[level-1][3*triple+1]) |
                                           (reduce_level[level-1][3*triple] &
                                            reduce_level[level-1][3*triple+2]) |
                                           (reduce_level[level-1][3*triple+1] &
                                            reduce_level[level-1][3*triple+2])) <<< 1;
      end
      for (int rest = 0; rest < reduce_count(level - 1) % 3; rest++) begin
        reduce_level[level][2*(reduce_count(level-1)/3)+rest] = reduce_level[level-1][3*(reduce_count(level-1)/3)+rest];
      end
    end
  end

  // A pass sums at most three products of 2^22 in each lane, so it fits PASS_BITS.
  assign pass_total = reduce_level[REDUCE_LEVELS][0] + reduce_level[REDUCE_LEVELS][1];
  assign pass_value = accumulate_high ? (40'(pass_total) <<< 11) : 40'(pass_total);
  assign step_save = $signed(sum_save[step_column[0]]);
  assign step_carry = $signed(sum_carry[step_column[0]]);
  assign held_save = $signed(sum_save[accumulate_parity]);
  assign held_carry = $signed(sum_carry[accumulate_parity]);
  assign merge_save = held_save ^ held_carry ^ pass_value;
  assign merge_carry = ((held_save & held_carry) | (held_save & pass_value) | (held_carry & pass_value)) <<< 1;

  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum_save[accumulate_parity] <= merge_save;
      sum_carry[accumulate_parity] <= merge_carry;
    end
    if (term_low_delay[1] && inject_delay[1]) begin
      sum_save[!window_parity_delay[1]] <= -(40'(gathered) <<< 16);
      sum_carry[!window_parity_delay[1]] <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (term_low_delay[3] && result_used_delay[3]) begin
      sum_valid <= 1'b1;
    end else if (step_state == CRIT_LOW) begin
      sum_valid <= 1'b0;
    end
  end

  // weight of one step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_state <= CRIT_HIGH;
      step_column <= '0;
    end else if (phase != BACK) begin
      step_state <= CRIT_HIGH;
      step_column <= 5'(SIZE - 1);
    end else begin
      case (step_state)
        CRIT_HIGH: step_state <= sum_valid ? CRIT_LOW : CRIT_HIGH;
        CRIT_LOW: step_state <= RESIDUAL;
        RESIDUAL: step_state <= NORMALIZE;
        NORMALIZE: step_state <= MULTIPLY;
        MULTIPLY: step_state <= RESULT;
        default: begin
          step_state <= CRIT_HIGH;
          step_column <= step_column - 5'd1;
        end
      endcase
    end
  end

  // smallest shift that leaves the residual in 12 bits
  always_comb begin
    residual_shift = '0;
    for (int position = 0; position < 28; position++) begin
      if (residual_q[position+11] != residual_q[39]) begin
        residual_shift = 5'(position + 1);
      end
    end
  end

  // weight = product / 2^shift, rounded, where the shift may be negative
  assign weight_shift = 7'sd22 - 7'($signed({1'b0, step_half_shift})) - 7'($signed({1'b0, mantissa_shift_q}));
  assign weight_sum = 25'(multiply_product) + (25'sd1 <<< (weight_shift - 7'sd1));
  assign weight_right = 23'(weight_sum >>> weight_shift);
  assign weight_left = 36'(multiply_product) <<< (-weight_shift);
  assign weight_value = (weight_shift > 7'sd0) ? 23'(weight_right) :
                        (weight_left > 36'sd4194303) ? 23'sd4194303 :
                        (weight_left < -36'sd4194304) ? -23'sd4194304 :
                        23'(weight_left);
  assign weight_magnitude = weight_value[22] ? 23'(-weight_value) : 23'(weight_value);

  always_ff @(posedge clk) begin
    if (step_state == CRIT_HIGH && sum_valid) begin
      step_root <= gathered_root;
      step_half_shift <= gathered_half_shift;
      step_sub <= gathered_sub;
    end
    if (step_state == CRIT_LOW) begin
      partial_q <= -(step_save + step_carry) - (40'(multiply_product) <<< 11);
    end
    if (step_state == RESIDUAL) begin
      residual_q <= partial_q - 40'(multiply_product);
    end
    if (step_state == NORMALIZE) begin
      mantissa_q <= 12'(residual_q >>> residual_shift);
      mantissa_shift_q <= residual_shift;
    end
    if (phase != BACK) begin
      current_weight <= '0;
    end else if (step_state == RESULT) begin
      current_weight <= weight_value;
    end
    if (phase == FACTOR) begin
      largest <= '0;
    end else if (step_state == RESULT && weight_magnitude > largest) begin
      largest <= weight_magnitude;
    end
  end

  // weight stream
  always_comb begin
    largest_length = '0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (largest[bit_index]) begin
        largest_length = 5'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    output_shift <= 6'(largest_length) - 6'sd11;
    output_select_index <= output_count - 5'd2;
    output_select <= $signed(weight_span[lane_of(output_count - 5'd2)][slot_of(output_count - 5'd2)]);
    weight_index <= output_select_index;
    weight <= (output_shift >= 6'sd0) ? 12'(output_select >>> output_shift) : 12'(output_select <<< (-output_shift));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_select_valid <= 1'b0;
      weight_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      output_select_valid <= phase == OUTPUT && output_count >= 5'd2 && output_count < 5'(SIZE + 2);
      weight_valid <= output_select_valid;
      done <= weight_valid && weight_index == 5'(SIZE - 1);
    end
  end

endmodule
