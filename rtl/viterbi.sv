// Forward pass of the four-state Viterbi detector, one add-compare-select step per sample.
// Branch metrics are registered a stage ahead of the loop. The compare forms the difference of
// the two candidates as one four-operand sum beside the two adds, so the loop is one carry chain
// and a select per state. Path metrics wrap at 16 bits and are compared modulo 2^16.
// Each step writes one trellis word holding every state's decision and saturated margin.
module viterbi (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,

  // equalized samples in symbol order
  input  logic                    sample_valid,
  input  logic [7:0]              sample_index,
  input  logic signed [12:0]      sample,
  input  logic [3:0][12:0]        level,

  // trellis words
  output logic                    trellis_enable,
  output logic [7:0]              trellis_address,
  output logic [47:0]             trellis_write_data,

  output logic                    forward_done,
  output logic [1:0]              final_state
);

  localparam int LAST_STEP = 155;
  localparam int MARGIN_LIMIT = 1023;

  logic [7:0][13:0]              difference;
  logic [7:0][13:0]              reverse;
  logic                          metric_valid;
  logic [7:0]                    metric_index;
  logic [7:0][12:0]              branch;
  logic [3:0][15:0]              path;
  logic [3:0][15:0]              survivor;
  logic [3:0]                    choose;
  logic [3:0][9:0]               margin;
  logic                          select_low_high;
  logic                          select_final;
  logic [1:0]                    low_state;
  logic [1:0]                    high_state;
  logic [15:0]                   low_path;
  logic [15:0]                   high_path;
  logic [15:0]                   low_difference;
  logic [15:0]                   high_difference;
  logic [15:0]                   final_difference;

  // branch metrics: index 4x+2y+z, new symbol x, older symbols y and z
  always_comb begin
    for (int branch_index = 0; branch_index < 8; branch_index++) begin
      logic signed [13:0] expected;
      expected = (branch_index < 4) ? 14'(signed'(level[branch_index])) : -14'(signed'(level[7 - branch_index]));
      difference[branch_index] = 14'(sample) - expected;
      reverse[branch_index] = expected - 14'(sample);
    end
  end

  always_ff @(posedge clk) begin
    for (int branch_index = 0; branch_index < 8; branch_index++) begin
      branch[branch_index] <= difference[branch_index][13] ? reverse[branch_index][12:0] : difference[branch_index][12:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    metric_index <= sample_index;
  end

  // add-compare-select
  always_comb begin
    for (int state = 0; state < 4; state++) begin
      logic [15:0] candidate_0;
      logic [15:0] candidate_1;
      logic [15:0] forward_difference;
      logic [15:0] backward_difference;
      logic [15:0] magnitude;
      candidate_0 = path[2 * (state & 1)] + 16'(branch[2 * state]);
      candidate_1 = path[2 * (state & 1) + 1] + 16'(branch[2 * state + 1]);
      forward_difference = path[2 * (state & 1)] + 16'(branch[2 * state]) - path[2 * (state & 1) + 1] - 16'(branch[2 * state + 1]);
      backward_difference = path[2 * (state & 1) + 1] + 16'(branch[2 * state + 1]) - path[2 * (state & 1)] - 16'(branch[2 * state]);
      choose[state] = !forward_difference[15] && (forward_difference != 16'd0);
      survivor[state] = choose[state] ? candidate_1 : candidate_0;
      magnitude = choose[state] ? forward_difference : backward_difference;
      margin[state] = (magnitude > 16'(MARGIN_LIMIT)) ? 10'(MARGIN_LIMIT) : magnitude[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path <= '0;
    end else if (clear) begin
      path <= '0;
    end else if (metric_valid) begin
      path <= survivor;
    end
  end

  // trellis word write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trellis_enable <= 1'b0;
      trellis_address <= '0;
      trellis_write_data <= '0;
    end else if (metric_valid) begin
      trellis_enable <= 1'b1;
      trellis_address <= metric_index;
      for (int state = 0; state < 4; state++) begin
        trellis_write_data[12 * state +: 12] <= {1'b0, margin[state], choose[state]};
      end
    end else begin
      trellis_enable <= 1'b0;
      trellis_address <= '0;
      trellis_write_data <= '0;
    end
  end

  // best final state
  assign low_difference = path[0] - path[1];
  assign high_difference = path[2] - path[3];
  assign final_difference = low_path - high_path;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_low_high <= 1'b0;
      select_final <= 1'b0;
    end else begin
      select_low_high <= metric_valid && (metric_index == 8'(LAST_STEP));
      select_final <= select_low_high;
    end
  end

  always_ff @(posedge clk) begin
    if (select_low_high) begin
      if (!low_difference[15] && (low_difference != 16'd0)) begin
        low_state <= 2'd1;
        low_path <= path[1];
      end else begin
        low_state <= 2'd0;
        low_path <= path[0];
      end
      if (!high_difference[15] && (high_difference != 16'd0)) begin
        high_state <= 2'd3;
        high_path <= path[3];
      end else begin
        high_state <= 2'd2;
        high_path <= path[2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_done <= 1'b0;
      final_state <= '0;
    end else begin
      forward_done <= select_final;
      if (select_final) begin
        if (!final_difference[15] && (final_difference != 16'd0)) begin
          final_state <= high_state;
        end else begin
          final_state <= low_state;
        end
      end
    end
  end

endmodule
