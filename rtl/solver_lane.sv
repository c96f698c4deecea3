// One lane of the solver: the rows it owns and its share of every step.
// Row r of the augmented matrix (row 20 is the right side) belongs to lane r mod LANES
// in slot r / LANES. Each micro-op from the controller reads one entry of a row of this
// lane, multiplies on this lane's MAC, and a factor micro-op writes the entry back three
// cycles later. Back substitution sums stay in the MAC accumulator for the controller.
module solver_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0,
  parameter int SLOTS = 3
) (
  input  logic                          clk,
  input  logic                          scan_en,

  // micro-op
  input  logic [2:0]                    op,
  input  logic [1:0]                    index,
  input  logic [4:0]                    column,
  input  logic [4:0]                    limit,
  input  logic                          root_write,
  input  logic                          single,
  input  logic                          first,

  // covariance load
  input  logic                          load_valid,
  input  logic [3:0]                    load_lane,
  input  logic [1:0]                    load_slot,
  input  logic [4:0]                    load_column,
  input  logic [15:0]                   load_data,

  // broadcasts
  input  logic [11:0]                   root,
  input  logic [2:0]                    half_shift,
  input  logic signed [11:0]            factor,
  input  logic                          weight_valid,
  input  logic [3:0]                    weight_lane,
  input  logic [1:0]                    weight_slot,
  input  logic signed [22:0]            weight,

  // MAC lane
  output logic signed [11:0]            operand_a,
  output logic signed [11:0]            operand_b,
  output logic                          operand_valid,
  output logic                          accumulate_clear,
  input  logic signed [23:0]            product,

  // to the controller
  output logic signed [15:0]            read_data,
  output logic [SLOTS-1:0][11:0]        factors,
  output logic [SLOTS-1:0][22:0]        weights
);

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_SCALE_HIGH = 3'd1;
  localparam logic [2:0] OP_SCALE_LOW = 3'd2;
  localparam logic [2:0] OP_UPDATE = 3'd3;
  localparam logic [2:0] OP_BACK_HIGH = 3'd4;
  localparam logic [2:0] OP_BACK_LOW = 3'd5;

  localparam int LAST_ROW = 20;

  function automatic int row_of(input int slot_number);
    return LANE + slot_number * LANES;
  endfunction

  function automatic int length_of(input int slot_number);
    int row;
    row = row_of(slot_number);
    if (row < LAST_ROW) begin
      return row + 1;
    end
    if (row == LAST_ROW) begin
      return LAST_ROW;
    end
    return 0;
  endfunction

  function automatic int base_of(input int slot_number);
    int base;
    base = 0;
    for (int s = 0; s < slot_number; s++) begin
      base += length_of(s);
    end
    return base;
  endfunction

  localparam int ENTRIES = base_of(SLOTS);
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int RIGHT_SLOT = LAST_ROW / LANES;
  localparam bit RIGHT_OWNED = LAST_ROW % LANES == LANE;

  logic [ENTRIES-1:0][15:0] entry;
  logic [(1<<INDEX_BITS)-1:0][15:0] entry_span;

  logic       back_op;
  logic [1:0] rows_below;
  logic [2:0] chosen_slot;
  logic [5:0] slot_base;
  logic [4:0] slot_row;
  logic       slot_used;
  logic [1:0] single_slot;
  logic       single_owned;
  logic [5:0] read_index;
  logic [5:0] right_index;
  logic [5:0] root_index;
  logic       root_owned;
  logic       issue;
  logic       writes;

  logic [2:0]  op_1;
  logic [1:0]  slot_1;
  logic [5:0]  index_1;
  logic        issue_1;
  logic        writes_1;
  logic        first_1;
  logic        single_1;

  logic [2:0]  op_2;
  logic [1:0]  slot_2;
  logic [5:0]  index_2;
  logic        issue_2;
  logic        writes_2;
  logic signed [15:0] old_2;
  logic signed [22:0] weight_operand;

  logic [2:0]  op_3;
  logic [1:0]  slot_3;
  logic [5:0]  index_3;
  logic        issue_3;
  logic        writes_3;
  logic signed [16:0] difference_3;
  logic signed [23:0] high_3;
  logic signed [28:0] scaled_3;

  logic        write_valid;
  logic [5:0]  write_index;
  logic signed [15:0] write_data;
  logic signed [28:0] shifted;
  logic signed [11:0] factor_value;
  logic [4:0]  scale_shift;

  // reads past the last entry give zero
  assign entry_span = ((1 << INDEX_BITS) * 16)'(entry);

  // row choice
  // Micro-ops name the lane's n-th own row at or below the limit, so each lane skips the
  // rows that have left the trailing matrix. A single micro-op names the rows limit,
  // limit - 1 and limit - 2 (three lanes), one to multiply and two to read.
  assign back_op = op == OP_BACK_HIGH || op == OP_BACK_LOW;

  always_comb begin
    rows_below = '0;
    single_slot = '0;
    single_owned = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (row_of(s) < int'(limit)) begin
        rows_below = rows_below + 2'd1;
      end
      if (row_of(s) <= int'(limit) && row_of(s) + 2 >= int'(limit)) begin
        single_slot = 2'(s);
        single_owned = 1'b1;
      end
    end
  end

  assign chosen_slot = single ? 3'(single_slot) : 3'(rows_below) + 3'(index);

  always_comb begin
    slot_base = '0;
    slot_row = '0;
    slot_used = 1'b0;
    root_index = '0;
    root_owned = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (chosen_slot == 3'(s)) begin
        slot_base = 6'(base_of(s));
        slot_row = 5'(row_of(s));
        slot_used = length_of(s) > 0;
      end
      if (row_of(s) == int'(column)) begin
        root_index = 6'(base_of(s)) + 6'(column);
        root_owned = 1'b1;
      end
    end
  end

  // A single low micro-op multiplies the entry read by its high half, so its read port
  // fetches the right side for the controller instead.
  assign right_index = 6'(base_of(RIGHT_SLOT)) + 6'(column);
  assign read_index = (op == OP_BACK_LOW && single && RIGHT_OWNED) ? right_index : slot_base + 6'(column);
  assign issue = slot_used && op != OP_NONE &&
                 !(back_op && (slot_row == 5'(LAST_ROW) || (single && (!single_owned || slot_row != limit))));
  assign writes = (issue && (op == OP_SCALE_LOW || op == OP_UPDATE)) ||
                  (op == OP_SCALE_HIGH && root_write && root_owned);

  // read
  always_ff @(posedge clk) begin
    read_data <= $signed(entry_span[read_index[INDEX_BITS-1:0]]);
    op_1 <= op;
    slot_1 <= 2'(chosen_slot);
    index_1 <= (op == OP_SCALE_HIGH) ? root_index : read_index;
    issue_1 <= issue;
    writes_1 <= writes;
    first_1 <= first;
    single_1 <= single;
  end

  // issue
  // The first micro-op of a back substitution pass clears every accumulator, with zero
  // operands in the lanes that have no row in it.
  assign weight_operand = $signed(weights[slot_1]);

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    operand_valid = issue_1 || first_1;
    if (issue_1) begin
      case (op_1)
        OP_SCALE_HIGH: begin
          operand_a = 12'(read_data >>> 4);
          operand_b = $signed(root);
        end
        OP_SCALE_LOW: begin
          operand_a = $signed({8'd0, read_data[3:0]});
          operand_b = $signed(root);
        end
        OP_UPDATE: begin
          operand_a = $signed(factors[slot_1]);
          operand_b = factor;
        end
        OP_BACK_HIGH: begin
          operand_a = 12'(read_data);
          operand_b = 12'(weight_operand >>> 11);
        end
        default: begin
          operand_a = single_1 ? 12'(old_2) : 12'(read_data);
          operand_b = $signed({1'b0, weight_operand[10:0]});
        end
      endcase
    end
  end

  assign accumulate_clear = operand_valid && (first_1 || single_1 || !(op_1 == OP_BACK_HIGH || op_1 == OP_BACK_LOW));

  always_ff @(posedge clk) begin
    op_2 <= op_1;
    slot_2 <= slot_1;
    index_2 <= index_1;
    issue_2 <= issue_1;
    writes_2 <= writes_1;
    old_2 <= read_data;
  end

  // product
  assign scale_shift = 5'd14 - 5'(half_shift);

  always_ff @(posedge clk) begin
    op_3 <= op_2;
    slot_3 <= slot_2;
    index_3 <= index_2;
    issue_3 <= issue_2;
    writes_3 <= writes_2;
    difference_3 <= 17'(old_2) - 17'((product + 24'sd128) >>> 8);
    high_3 <= product;
    scaled_3 <= (29'(high_3) <<< 4) + 29'(product) + (29'sd1 <<< (scale_shift - 5'd1));
  end

  // write back
  assign shifted = scaled_3 >>> scale_shift;
  assign factor_value = (shifted > 29'sd2047) ? 12'sd2047 :
                        (shifted < -29'sd2048) ? -12'sd2048 :
                        12'(shifted);

  always_comb begin
    write_valid = 1'b0;
    write_index = index_3;
    write_data = '0;
    if (load_valid && load_lane == 4'(LANE)) begin
      write_valid = 1'b1;
      write_index = 6'(base_of(0)) + 6'(load_column);
      for (int s = 0; s < SLOTS; s++) begin
        if (load_slot == 2'(s)) begin
          write_index = 6'(base_of(s)) + 6'(load_column);
        end
      end
      write_data = load_data;
    end else if (writes_3) begin
      write_valid = 1'b1;
      case (op_3)
        OP_SCALE_HIGH: begin
          write_data = $signed({1'b0, half_shift, root});
        end
        OP_SCALE_LOW: begin
          write_data = 16'(factor_value);
        end
        default: begin
          write_data = (difference_3 > 17'sd32767) ? 16'sd32767 :
                       (difference_3 < -17'sd32768) ? -16'sd32768 :
                       16'(difference_3);
        end
      endcase
    end
  end

  // factor and weight of each own row, gated by row
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    if (row_of(s) >= 1 && row_of(s) <= LAST_ROW) begin : g_factor
      logic factor_clock;
      logic [11:0] stored;

      clock_gate u_factor_gate (
        .clk         (clk),
        .enable      (issue_3 && op_3 == OP_SCALE_LOW && slot_3 == 2'(s)),
        .test_enable (scan_en),
        .gated_clk   (factor_clock)
      );

      always_ff @(posedge factor_clock) begin
        stored <= factor_value;
      end

      assign factors[s] = stored;
    end else begin : g_no_factor
      assign factors[s] = '0;
    end

    if (row_of(s) < LAST_ROW) begin : g_weight
      logic weight_clock;
      logic [22:0] stored;

      clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (weight_valid && weight_lane == 4'(LANE) && weight_slot == 2'(s)),
        .test_enable (scan_en),
        .gated_clk   (weight_clock)
      );

      always_ff @(posedge weight_clock) begin
        stored <= weight;
      end

      assign weights[s] = stored;
    end else begin : g_no_weight
      assign weights[s] = '0;
    end
  end

  // row registers
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       entry_clock;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_index == 6'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

endmodule
