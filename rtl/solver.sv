// Cholesky solver for the widely linear MMSE weights, in place in the coefficient store.
// The first column step reads the estimator's raw covariance and cross-correlation words and
// writes them back as loaded 16-bit entries, two to a word by column. A right-looking
// Cholesky then runs one store word a cycle through four MAC lanes, with the right side as a
// 21st row and one reciprocal square root per column. Back substitution reads the factor back
// column by column and finishes each weight here, and the block normalized weights leave on
// the weight stream.
module solver #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clock_enable,

  // job control
  input  logic                   start,
  output logic                   done,
  input  logic [4:0]             shift_a,
  input  logic [4:0]             shift_b,

  // coefficient store
  output logic                   store_read,
  output logic [7:0]             store_read_address,
  input  logic [31:0]            store_read_data,
  output logic                   store_write,
  output logic [7:0]             store_write_address,
  output logic [31:0]            store_write_data,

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
  localparam int ROWS = SIZE + 1;
  localparam int DIAGONAL_LOAD = 16;
  localparam int FACTOR_GAP = 4;
  localparam int DRAIN_CYCLES = 5;
  localparam int PASS_BITS = 29;
  localparam logic [7:0] CROSS_BASE = 8'd210;

  typedef enum logic [1:0] {
    IDLE,
    FACTOR,
    BACK,
    OUTPUT
  } phase_t;

  typedef enum logic [2:0] {
    PIVOT,
    WAIT_ROOT,
    SCALE,
    GAP,
    UPDATE,
    DRAIN
  } factor_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_PIVOT,
    OP_SCALE,
    OP_UPDATE,
    OP_BACK
  } op_t;

  typedef enum logic [2:0] {
    CRIT_HIGH,
    CRIT_LOW,
    RESIDUAL,
    NORMALIZE,
    MULTIPLY,
    RESULT
  } step_t;

  // one micro-op on its way down the pipeline
  typedef struct packed {
    op_t        op;
    logic       raw;
    logic [1:0] elements;
    logic [4:0] row;
    logic [4:0] column;
    logic       writes;
    logic       single;
    logic [7:0] write_address;
    logic       first;
    logic       last;
    logic       pivot;
  } tag_t;

  function automatic logic [7:0] column_start(input logic [4:0] column);
    return 8'((10'(column) * (10'(column) + 10'd3)) >> 1);
  endfunction

  // the last word of a column holds rows column + 2w and column + 2w + 1
  function automatic logic [4:0] last_word_row(input logic [4:0] column);
    return column + 5'((6'd21 - 6'(column) + 6'd1) >> 1) - 5'd1;
  endfunction

  function automatic logic [7:0] triangle(input logic [4:0] row);
    return 8'((10'(row) * (10'(row) + 10'd1)) >> 1);
  endfunction

  phase_t  phase;
  factor_t factor_state;
  step_t   step_state;

  logic [4:0] shift_a_q;
  logic [4:0] shift_b_q;

  // sweep over one column
  logic [4:0] pivot_column;
  logic [4:0] sweep_column;
  logic [4:0] sweep_row;
  logic [4:0] word_row;
  logic [7:0] read_pointer;
  logic [7:0] word_pointer;
  logic [2:0] gap_count;
  logic [2:0] drain_count;
  logic       root_ready;
  logic       first_update;

  logic       issue;
  tag_t       issue_tag;
  logic [7:0] issue_address;
  logic       sweep_end;
  logic       back_ready;
  logic [4:0] needed_row;

  tag_t       tag_1;
  tag_t       tag_2;
  tag_t       tag_3;
  tag_t       tag_4;
  tag_t       tag_5;

  // datapath of the two elements
  logic [1:0][15:0] entry_value;
  logic [1:0][15:0] entry_q;
  logic [1:0][15:0] old_q;
  logic [1:0][16:0] difference_q;
  logic [1:0][28:0] scaled_q;
  logic [1:0][15:0] result;
  logic [4:0]       scale_shift;
  logic signed [31:0] raw_word;
  logic [4:0]         raw_row;
  logic signed [32:0] raw_value;

  // factor and weight registers by row
  logic [ROWS-1:0][22:0] row_value;
  logic [1:0][22:0]      element_value;
  logic [4:0]            output_row;
  logic [11:0]           column_factor;
  logic [11:0]           root_q;
  logic [2:0]            half_shift_q;

  // reciprocal root
  logic        pivot_start;
  logic signed [15:0] pivot_q;
  logic        rsqrt_root_soon;
  logic        rsqrt_root_valid;
  logic [11:0] rsqrt_root;
  logic [2:0]  rsqrt_half_shift;
  logic signed [11:0] multiply_a;
  logic signed [11:0] multiply_b;
  logic signed [23:0] multiply_product;

  // back substitution
  logic signed [PASS_BITS-1:0] lane_sum [4];
  logic signed [39:0] sum_q;
  logic        sum_capture;
  logic        sum_valid;
  logic [11:0] captured_root;
  logic [2:0]  captured_half_shift;
  logic signed [11:0] captured_sub;
  logic [11:0] step_root;
  logic [2:0]  step_half_shift;
  logic signed [11:0] step_sub;
  logic [4:0]  step_column;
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

  // unit clock
  // Every register of the solver but the row registers runs on this clock, which engine_control
  // opens from the cycle of start to four cycles after done. The row gates stay on clk, since
  // their enables come from registers here that are idle before this gate closes.
  logic unit_clock;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  // sequencer
  // Step 0 reads the raw words one entry at a time. Later steps and the back substitution
  // read packed words, two rows each, and the back substitution goes up each column.
  assign sweep_end = (phase == BACK) ? (word_row == sweep_column) :
                     (issue_tag.raw ? (sweep_row == 5'(RIGHT_ROW)) : (sweep_row >= 5'(RIGHT_ROW - 1)));

  assign needed_row = sweep_row;
  assign back_ready = (word_row == sweep_column) || (needed_row > 5'(SIZE - 1)) ||
                      (step_column < needed_row) ||
                      (step_column == needed_row &&
                       (step_state == NORMALIZE || step_state == MULTIPLY || step_state == RESULT));

  always_comb begin
    issue = 1'b0;
    issue_tag = '0;
    issue_address = word_pointer;
    issue_tag.raw = pivot_column == 5'd0 && phase == FACTOR;
    issue_tag.row = sweep_row;
    issue_tag.column = sweep_column;
    issue_tag.write_address = word_pointer;
    if (issue_tag.raw) begin
      // a raw entry keeps the row of its word's element 0
      issue_address = read_pointer;
      issue_tag.row = sweep_row - 5'(sweep_row[0] ^ sweep_column[0]);
      issue_tag.elements = (sweep_row[0] ^ sweep_column[0]) ? 2'b10 : 2'b01;
      issue_tag.writes = sweep_row[0] ^ sweep_column[0] || sweep_row == 5'(RIGHT_ROW);
      issue_tag.single = !(sweep_row[0] ^ sweep_column[0]);
    end else begin
      issue_tag.elements = (sweep_row == 5'(RIGHT_ROW)) ? 2'b01 : 2'b11;
      issue_tag.writes = 1'b1;
      issue_tag.single = sweep_row == 5'(RIGHT_ROW);
    end
    case (phase)
      FACTOR: begin
        case (factor_state)
          PIVOT: begin
            issue = 1'b1;
            issue_tag.op = OP_PIVOT;
            issue_tag.elements = 2'b01;
            issue_tag.writes = 1'b0;
          end
          WAIT_ROOT, SCALE: begin
            issue = factor_state == SCALE || root_ready;
            issue_tag.op = OP_SCALE;
          end
          GAP, UPDATE: begin
            issue = factor_state == UPDATE || gap_count >= 3'(FACTOR_GAP);
            issue_tag.op = OP_UPDATE;
            issue_tag.pivot = first_update;
          end
          default: begin
          end
        endcase
      end
      BACK: begin
        issue = back_ready && sweep_column != 5'd31;
        issue_tag.op = OP_BACK;
        issue_tag.row = word_row == sweep_column ? sweep_column : sweep_row;
        issue_tag.elements = (issue_tag.row == 5'(RIGHT_ROW)) ? 2'b01 : 2'b11;
        issue_tag.writes = 1'b0;
        issue_tag.first = word_row == last_word_row(sweep_column);
        issue_tag.last = word_row == sweep_column;
      end
      default: begin
      end
    endcase
    if (!issue) begin
      issue_tag = '0;
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      factor_state <= PIVOT;
      pivot_column <= '0;
      sweep_column <= '0;
      sweep_row <= '0;
      word_row <= '0;
      read_pointer <= '0;
      word_pointer <= '0;
      gap_count <= '0;
      drain_count <= '0;
      first_update <= 1'b0;
      output_count <= '0;
    end else begin
      if (gap_count != 3'(FACTOR_GAP)) begin
        gap_count <= gap_count + 3'd1;
      end
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= FACTOR;
            factor_state <= PIVOT;
            pivot_column <= '0;
            sweep_column <= '0;
            sweep_row <= '0;
            word_row <= '0;
            read_pointer <= '0;
            word_pointer <= '0;
          end
        end

        FACTOR: begin
          if (issue) begin
            case (factor_state)
              PIVOT: begin
                factor_state <= WAIT_ROOT;
              end
              WAIT_ROOT, SCALE, GAP, UPDATE: begin
                if (factor_state == WAIT_ROOT) begin
                  gap_count <= 3'd1;
                end
                if (factor_state == GAP || factor_state == UPDATE) begin
                  first_update <= 1'b0;
                end
                if (!sweep_end) begin
                  factor_state <= (factor_state == WAIT_ROOT) ? SCALE :
                                  (factor_state == GAP) ? UPDATE : factor_state;
                  if (issue_tag.raw) begin
                    sweep_row <= sweep_row + 5'd1;
                    read_pointer <= (sweep_row == 5'(RIGHT_ROW - 1)) ? CROSS_BASE + 8'(sweep_column) :
                                    read_pointer + 8'(sweep_row) + 8'd1;
                    if (sweep_row[0] ^ sweep_column[0]) begin
                      word_pointer <= word_pointer + 8'(word_row) + 8'd1;
                      word_row <= word_row + 5'd1;
                    end
                  end else begin
                    sweep_row <= sweep_row + 5'd2;
                    word_pointer <= word_pointer + 8'(word_row) + 8'd1;
                    word_row <= word_row + 5'd1;
                  end
                end else begin
                  // next column: the first update column, the next, or the next step
                  if (factor_state == WAIT_ROOT || factor_state == SCALE) begin
                    if (pivot_column == 5'(SIZE - 1)) begin
                      factor_state <= DRAIN;
                      drain_count <= '0;
                    end else begin
                      factor_state <= GAP;
                      first_update <= 1'b1;
                    end
                  end else if (sweep_column == 5'(SIZE - 1)) begin
                    factor_state <= WAIT_ROOT;
                  end
                  if ((factor_state == GAP || factor_state == UPDATE) && sweep_column == 5'(SIZE - 1)) begin
                    pivot_column <= pivot_column + 5'd1;
                    sweep_column <= pivot_column + 5'd1;
                    sweep_row <= pivot_column + 5'd1;
                    word_row <= pivot_column + 5'd1;
                    word_pointer <= column_start(pivot_column + 5'd1);
                    read_pointer <= column_start(pivot_column + 5'd1);
                  end else begin
                    sweep_column <= sweep_column + 5'd1;
                    sweep_row <= sweep_column + 5'd1;
                    word_row <= sweep_column + 5'd1;
                    word_pointer <= column_start(sweep_column + 5'd1);
                    read_pointer <= column_start(sweep_column + 5'd1);
                  end
                end
              end
              default: begin
              end
            endcase
          end
          if (factor_state == DRAIN) begin
            drain_count <= drain_count + 3'd1;
            if (drain_count == 3'(DRAIN_CYCLES)) begin
              phase <= BACK;
              sweep_column <= 5'(SIZE - 1);
              word_row <= last_word_row(5'(SIZE - 1));
              sweep_row <= 2 * last_word_row(5'(SIZE - 1)) - 5'(SIZE - 1);
              word_pointer <= triangle(last_word_row(5'(SIZE - 1))) + 8'(SIZE - 1);
            end
          end
        end

        BACK: begin
          if (issue) begin
            if (word_row != sweep_column) begin
              word_row <= word_row - 5'd1;
              sweep_row <= sweep_row - 5'd2;
              word_pointer <= word_pointer - 8'(word_row);
            end else begin
              // the column's last read is its word 0, then the column to the left
              sweep_column <= sweep_column - 5'd1;
              word_row <= last_word_row(sweep_column - 5'd1);
              sweep_row <= 2 * last_word_row(sweep_column - 5'd1) - (sweep_column - 5'd1);
              word_pointer <= triangle(last_word_row(sweep_column - 5'd1)) + 8'(sweep_column - 5'd1);
            end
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

  always_ff @(posedge unit_clock) begin
    if (phase == IDLE && start) begin
      shift_a_q <= shift_a;
      shift_b_q <= shift_b;
    end
  end

  // reciprocal root hand-off
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      root_ready <= 1'b0;
    end else if (rsqrt_root_soon) begin
      root_ready <= 1'b1;
    end else if (phase == FACTOR && factor_state == WAIT_ROOT && issue) begin
      root_ready <= 1'b0;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (rsqrt_root_valid) begin
      root_q <= rsqrt_root;
      half_shift_q <= rsqrt_half_shift;
    end
  end

  // store read
  // The read leaves the sweep registers directly, so that its word is in the wrapper's
  // register two cycles after the issue.
  assign store_read = issue;
  assign store_read_address = issue ? issue_address : 8'd0;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag_1 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
      tag_4 <= '0;
      tag_5 <= '0;
    end else begin
      tag_1 <= issue_tag;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_4 <= tag_3;
      tag_5 <= tag_4;
    end
  end

  // entry
  // A raw word is shifted and loaded as it arrives, and lands in its element's half.
  assign raw_word = $signed(store_read_data);
  assign raw_row = tag_2.row + 5'(tag_2.elements[1]);
  assign raw_value = 33'(raw_word >>> ((raw_row == 5'(RIGHT_ROW)) ? shift_b_q : shift_a_q)) +
                     ((raw_row == tag_2.column) ? 33'(DIAGONAL_LOAD) : 33'sd0);

  always_comb begin
    entry_value = store_read_data;
    if (tag_2.raw) begin
      for (int element = 0; element < 2; element++) begin
        entry_value[element] = (raw_value > 33'sd32767) ? 16'sd32767 :
                               (raw_value < -33'sd32768) ? -16'sd32768 :
                               16'(raw_value);
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (tag_2.op != OP_NONE) begin
      entry_q <= entry_value;
    end
    old_q <= entry_q;
  end

  // lane operands
  // Element e takes lanes 2e and 2e + 1. Lanes 4 and up stay idle.
  assign element_value[0] = row_value[(phase == OUTPUT) ? output_row : tag_3.row];
  assign element_value[1] = row_value[tag_3.row + 5'd1];
  assign output_row = output_count - 5'd2;

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    operand_valid = '0;
    accumulate_clear = '0;
    for (int element = 0; element < 2; element++) begin
      logic [4:0] row;
      logic signed [15:0] entry;
      logic signed [22:0] row_weight;
      row = tag_3.row + 5'(element);
      entry = $signed(entry_q[element]);
      row_weight = $signed(element_value[element]);
      case (tag_3.op)
        OP_SCALE: begin
          if (tag_3.elements[element] && row != tag_3.column) begin
            operand_a[2*element] = 12'(entry >>> 4);
            operand_b[2*element] = root_q;
            operand_a[2*element+1] = {8'd0, entry[3:0]};
            operand_b[2*element+1] = root_q;
            operand_valid[2*element] = 1'b1;
            operand_valid[2*element+1] = 1'b1;
          end
        end
        OP_UPDATE: begin
          if (tag_3.elements[element]) begin
            operand_a[2*element] = element_value[element][11:0];
            operand_b[2*element] = column_factor;
            operand_valid[2*element] = 1'b1;
          end
        end
        OP_BACK: begin
          operand_valid[2*element] = 1'b1;
          operand_valid[2*element+1] = 1'b1;
          accumulate_clear[2*element] = tag_3.first;
          accumulate_clear[2*element+1] = tag_3.first;
          if (row == 5'(RIGHT_ROW)) begin
            operand_a[2*element] = entry[11:0];
            operand_b[2*element] = -12'sd32;
          end else if (row < 5'(RIGHT_ROW) && row >= tag_3.column + 5'd2) begin
            operand_a[2*element] = entry[11:0];
            operand_b[2*element] = 12'(row_weight >>> 11);
            operand_a[2*element+1] = entry[11:0];
            operand_b[2*element+1] = {1'b0, row_weight[10:0]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The column's factor waits in a register, one cycle ahead of its updates' operands.
  always_ff @(posedge unit_clock) begin
    column_factor <= row_value[tag_2.column][11:0];
  end

  // products
  assign scale_shift = 5'd14 - 5'(half_shift_q);

  always_ff @(posedge unit_clock) begin
    for (int element = 0; element < 2; element++) begin
      difference_q[element] <= 17'($signed(old_q[element])) -
                               ((tag_4.op == OP_PIVOT) ? 17'sd0 :
                                17'(($signed(product[2*element]) + 24'sd128) >>> 8));
      scaled_q[element] <= (29'($signed(product[2*element])) <<< 4) + 29'($signed(product[2*element+1])) +
                           (29'sd1 <<< (scale_shift - 5'd1));
    end
  end

  // results
  always_comb begin
    for (int element = 0; element < 2; element++) begin
      logic signed [28:0] shifted;
      shifted = $signed(scaled_q[element]) >>> scale_shift;
      if (tag_5.op == OP_SCALE && tag_5.row + 5'(element) == tag_5.column) begin
        result[element] = {1'b0, half_shift_q, root_q};
      end else if (tag_5.op == OP_SCALE) begin
        result[element] = (shifted > 29'sd2047) ? 16'sd2047 :
                          (shifted < -29'sd2048) ? -16'sd2048 :
                          16'(12'(shifted));
        result[element] = 16'($signed(result[element][11:0]));
      end else begin
        result[element] = ($signed(difference_q[element]) > 17'sd32767) ? 16'sd32767 :
                          ($signed(difference_q[element]) < -17'sd32768) ? -16'sd32768 :
                          16'(difference_q[element]);
      end
    end
  end

  // store write
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      store_write_address <= '0;
      store_write_data <= '0;
      pivot_start <= 1'b0;
    end else begin
      store_write <= tag_5.writes;
      store_write_address <= tag_5.writes ? tag_5.write_address : 8'd0;
      if (tag_5.elements[0] && tag_5.op != OP_PIVOT) begin
        store_write_data[15:0] <= result[0];
      end
      if (tag_5.elements[1]) begin
        store_write_data[31:16] <= result[1];
      end else if (tag_5.single) begin
        store_write_data[31:16] <= '0;
      end
      if (!tag_5.writes && !(tag_5.elements[0] && tag_5.raw && tag_5.op != OP_PIVOT)) begin
        store_write_data <= '0;
      end
      pivot_start <= tag_5.op == OP_PIVOT || (tag_5.pivot && tag_5.op == OP_UPDATE);
    end
  end

  always_ff @(posedge unit_clock) begin
    if (tag_5.op == OP_PIVOT || (tag_5.pivot && tag_5.op == OP_UPDATE)) begin
      pivot_q <= $signed(result[0]);
    end
  end

  // factor and weight registers
  // Row i takes the scaled factor of the current column, and in the back substitution W_i.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic        load_element_0;
    logic        load_element_1;
    logic        load_weight;
    logic        row_clock;
    logic [22:0] stored;

    assign load_element_0 = tag_5.op == OP_SCALE && tag_5.elements[0] && tag_5.row == 5'(row) &&
                            tag_5.column != 5'(row);
    assign load_element_1 = tag_5.op == OP_SCALE && tag_5.elements[1] && tag_5.row + 5'd1 == 5'(row);
    assign load_weight = step_state == RESULT && step_column == 5'(row) && phase == BACK;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_element_0 || load_element_1 || load_weight),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored <= load_weight ? weight_value :
                load_element_1 ? 23'($signed(result[1][11:0])) :
                23'($signed(result[0][11:0]));
    end

    assign row_value[row] = stored;
  end

  // controller multiplier, shared with the reciprocal root
  always_comb begin
    multiply_a = '0;
    multiply_b = '0;
    if (phase == BACK && step_state == CRIT_HIGH) begin
      multiply_a = captured_sub;
      multiply_b = 12'(current_weight >>> 11);
    end else if (phase == BACK && step_state == CRIT_LOW) begin
      multiply_a = step_sub;
      multiply_b = $signed({1'b0, current_weight[10:0]});
    end else if (phase == BACK && step_state == MULTIPLY) begin
      multiply_a = mantissa_q;
      multiply_b = $signed(step_root);
    end
  end

  rsqrt_unit #(
    .PIVOT_FLOOR (DIAGONAL_LOAD)
  ) u_rsqrt (
    .clk         (unit_clock),
    .rst_n       (rst_n),
    .start       (pivot_start),
    .pivot       (pivot_q),
    .root_soon   (rsqrt_root_soon),
    .root_valid  (rsqrt_root_valid),
    .root        (rsqrt_root),
    .half_shift  (rsqrt_half_shift),
    .multiply_a  (multiply_a),
    .multiply_b  (multiply_b),
    .product     (multiply_product)
  );

  // column sum
  // Word 0 of a column is read last. It gives the root, its shift and L[k+1][k], and five
  // cycles later the lanes hold the column's sum, high lanes weighted by 2^11.
  always_ff @(posedge unit_clock) begin
    if (tag_3.op == OP_BACK && tag_3.last) begin
      captured_root <= entry_q[0][11:0];
      captured_half_shift <= entry_q[0][14:12];
      captured_sub <= (tag_3.column < 5'(SIZE - 1)) ? 12'(entry_q[1]) : 12'sd0;
    end
  end

  assign sum_capture = tag_5.op == OP_BACK && tag_5.last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_sum[lane] = PASS_BITS'($signed(accumulator[lane]));
    end
  end

  always_ff @(posedge unit_clock) begin
    if (sum_capture) begin
      sum_q <= ((40'(lane_sum[0]) + 40'(lane_sum[2])) <<< 11) + 40'(lane_sum[1]) + 40'(lane_sum[3]);
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (sum_capture) begin
      sum_valid <= 1'b1;
    end else if (step_state == CRIT_LOW) begin
      sum_valid <= 1'b0;
    end
  end

  // weight of one step
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_state <= CRIT_HIGH;
      step_column <= '0;
    end else if (phase != BACK) begin
      step_state <= CRIT_HIGH;
      step_column <= 5'(SIZE - 1);
    end else begin
      case (step_state)
        CRIT_HIGH: step_state <= (sum_valid || sum_capture) ? CRIT_LOW : CRIT_HIGH;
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

  always_ff @(posedge unit_clock) begin
    if (step_state == CRIT_HIGH) begin
      step_root <= captured_root;
      step_half_shift <= captured_half_shift;
      step_sub <= captured_sub;
    end
    if (step_state == CRIT_LOW) begin
      partial_q <= -sum_q - (40'(multiply_product) <<< 11);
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

  // Checks count only once the unit's own clock has seen reset low, because the state
  // before it is undefined. A reset that is low from the start with the gate closed reaches
  // the gated registers in simulation only on such an edge. Only the assertion reads this
  // flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge unit_clock) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A row gate left open while the unit clock stops would load its row on every edge.
  always @(posedge clk) begin
    if (reset_seen && rst_n && !clock_enable) begin
      assert (tag_5.op == OP_NONE && phase == IDLE);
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

  always_ff @(posedge unit_clock) begin
    output_shift <= 6'(largest_length) - 6'sd11;
    output_select_index <= output_row;
    output_select <= $signed(element_value[0]);
    weight_index <= output_select_index;
    weight <= (output_shift >= 6'sd0) ? 12'(output_select >>> output_shift) : 12'(output_select <<< (-output_shift));
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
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
