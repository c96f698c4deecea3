// Traceback of the Viterbi trellis from the best final state, newest symbol first.
// Every trellis word read gives the decision on the symbol two steps back and its margin, which
// is scaled by the reciprocal of the first training level into a soft value. Soft values pass a
// small FIFO into words of four, and reads of soft symbols are issued only against free FIFO
// space, so a stalled soft port stops the traceback without losing the reads in flight. A
// finished word waits in a pending register, so soft_ready only enables the output register.
module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  final_state,
  input  logic [12:0] scale,

  // trellis store reads
  output logic        trellis_enable,
  output logic [7:0]  trellis_address,
  input  logic [47:0] trellis_read_data,

  // decisions
  output logic        decision_valid,
  output logic [7:0]  decision_index,
  output logic        decision_bit,

  // soft words
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [23:0] soft_data,
  output logic [4:0]  soft_word,

  output logic        done
);

  localparam int LAST_STEP = 155;
  localparam int FIFO_DEPTH = 8;

  logic              active;
  logic              opening;
  logic              issuing;
  logic [7:0]        issue_step;
  logic              issue_soft;
  logic              issue_allowed;
  logic [2:0]        read_valid;
  logic [2:0]        read_soft;
  logic [7:0]        arrival_step;
  logic [1:0]        state;
  logic [11:0]       field;
  logic              product_valid;
  logic              product_sign;
  logic [22:0]       product;
  logic [4:0]        magnitude;
  logic [5:0]        value;
  logic [FIFO_DEPTH-1:0][5:0] fifo;
  logic [2:0]        fifo_write;
  logic [2:0]        fifo_read;
  logic [3:0]        fifo_count;
  logic [3:0]        in_flight;
  logic              fifo_push;
  logic              fifo_pop;
  logic [5:0]        fifo_head;
  logic [6:0]        soft_index;
  logic [3:1][5:0]   collector;
  logic              pending_valid;
  logic [23:0]       pending_data;
  logic [4:0]        pending_word;
  logic              word_load;
  logic              steps_finished;
  logic              soft_finished;

  function automatic logic soft_symbol(input logic [7:0] symbol);
    soft_symbol = ((symbol >= 8'd3) && (symbol <= 8'd60)) || ((symbol >= 8'd87) && (symbol <= 8'd144));
  endfunction

  // read issue
  assign issue_soft = soft_symbol(issue_step - 8'd2);
  assign in_flight = 4'(read_soft[0]) + 4'(read_soft[1]) + 4'(read_soft[2]) + 4'(product_valid);
  assign issue_allowed = issuing && (!issue_soft || ((fifo_count + in_flight) < 4'(FIFO_DEPTH)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      opening <= 1'b0;
      issuing <= 1'b0;
      issue_step <= '0;
      trellis_enable <= 1'b0;
      trellis_address <= '0;
      read_valid <= '0;
      read_soft <= '0;
    end else begin
      opening <= start;
      if (start) begin
        active <= 1'b1;
        issuing <= 1'b1;
        issue_step <= 8'(LAST_STEP);
      end else if (done) begin
        active <= 1'b0;
      end else if (issue_allowed) begin
        issue_step <= issue_step - 8'd1;
        issuing <= (issue_step != 8'd2);
      end
      trellis_enable <= issue_allowed;
      trellis_address <= issue_allowed ? issue_step : 8'd0;
      read_valid <= {read_valid[1:0], issue_allowed};
      read_soft <= {read_soft[1:0], issue_allowed && issue_soft};
    end
  end

  // state recursion and decisions
  assign field = trellis_read_data[12 * state +: 12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      arrival_step <= '0;
      decision_valid <= 1'b0;
      decision_index <= '0;
      decision_bit <= 1'b0;
      steps_finished <= 1'b0;
    end else begin
      if (start) begin
        state <= final_state;
        arrival_step <= 8'(LAST_STEP);
        decision_valid <= 1'b1;
        decision_index <= 8'(LAST_STEP);
        decision_bit <= final_state[1];
        steps_finished <= 1'b0;
      end else if (opening) begin
        decision_valid <= 1'b1;
        decision_index <= 8'(LAST_STEP - 1);
        decision_bit <= state[0];
      end else if (read_valid[2]) begin
        state <= {state[0], field[0]};
        arrival_step <= arrival_step - 8'd1;
        decision_valid <= 1'b1;
        decision_index <= arrival_step - 8'd2;
        decision_bit <= field[0];
        steps_finished <= (arrival_step == 8'd2);
      end else begin
        decision_valid <= 1'b0;
        decision_index <= '0;
        decision_bit <= 1'b0;
      end
    end
  end

  // margin scaling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= read_soft[2];
    end
  end

  always_ff @(posedge clk) begin
    product <= field[10:1] * scale;
    product_sign <= field[0];
  end

  assign magnitude = (product[22:16] > 7'd31) ? 5'd31 : product[20:16];
  assign value = product_sign ? -{1'b0, magnitude} : {1'b0, magnitude};

  // soft value FIFO
  assign fifo_push = product_valid;
  assign fifo_head = fifo[fifo_read];
  assign word_load = (fifo_count != 4'd0) && (soft_index[1:0] == 2'd0) && !pending_valid;
  assign fifo_pop = (fifo_count != 4'd0) && ((soft_index[1:0] != 2'd0) || !pending_valid);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= value;
    end
  end

  // Checks count only once reset has been seen low, because the state before it is
  // undefined. Only the assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the read credit keeps the FIFO from overflowing
  always @(posedge clk) begin
    if (reset_seen && rst_n && fifo_push && !fifo_pop) begin
      assert (fifo_count != 4'(FIFO_DEPTH));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  // words of four, newest value first
  always_ff @(posedge clk) begin
    if (fifo_pop && (soft_index[1:0] != 2'd0)) begin
      collector[soft_index[1:0]] <= fifo_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_index <= '0;
      pending_valid <= 1'b0;
      pending_data <= '0;
      pending_word <= '0;
    end else begin
      if (start) begin
        soft_index <= 7'd115;
      end else if (fifo_pop) begin
        soft_index <= soft_index - 7'd1;
      end
      if (word_load) begin
        pending_valid <= 1'b1;
        pending_data <= {collector[3], collector[2], collector[1], fifo_head};
        pending_word <= soft_index[6:2];
      end else if (!soft_valid || soft_ready) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // output register: soft_ready is its load enable and nothing more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_data <= '0;
      soft_word <= '0;
    end else if (!soft_valid || soft_ready) begin
      soft_valid <= pending_valid;
      soft_data <= pending_data;
      soft_word <= pending_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_finished <= 1'b0;
    end else if (start) begin
      soft_finished <= 1'b0;
    end else if (soft_valid && soft_ready && (soft_word == 5'd0)) begin
      soft_finished <= 1'b1;
    end
  end

  assign done = active && steps_finished && soft_finished;

endmodule
