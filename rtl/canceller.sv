// Regenerates the stronger user through its channel taps and writes the saturated difference
// into the residual store. Decisions arrive newest first from the traceback and shift into a
// register that the cancellation then walks from symbol 155 down to 0, so the five decisions
// a[n] to a[n-4] are always its top five bits. Each residual is written four cycles after the
// burst-store read that it cancels.
module canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,

  // channel taps of the stronger user
  input  logic        tap_load,
  input  logic        strong_user,
  output logic        coefficient_read,
  output logic [7:0]  coefficient_read_address,
  input  logic [31:0] coefficient_read_data,

  // decisions, newest first
  input  logic        decision_valid,
  input  logic        decision,

  // cancellation
  input  logic        start,
  output logic        done,
  output logic        sample_read,
  output logic [7:0]  sample_address,
  input  logic [47:0] sample_data,
  output logic        residual_write,
  output logic [7:0]  residual_address,
  output logic [47:0] residual_data
);

  localparam logic [7:0] TAP_BASE = 8'd230;

  // unit clocks
  // The cancellation runs on a clock that engine_control opens from the cycle of start to four
  // cycles after done. The tap read-back runs during the estimate, so its own clock also opens
  // from tap_load until the last tap word has arrived.
  logic       unit_clock;
  logic       tap_read_clock;
  logic       tap_read_enable;
  logic [4:0] tap_count;
  logic       tap_reading;
  logic [1:0] tap_arrival;

  assign tap_read_enable = clock_enable || tap_load || tap_reading || coefficient_read || tap_arrival != 0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  clock_gate u_tap_read_gate (
    .clk         (clk),
    .enable      (tap_read_enable),
    .test_enable (scan_en),
    .gated_clk   (tap_read_clock)
  );

  // tap read-back
  always_ff @(posedge tap_read_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_count <= '0;
      tap_reading <= 1'b0;
      coefficient_read <= 1'b0;
      coefficient_read_address <= '0;
      tap_arrival <= '0;
    end else begin
      coefficient_read <= 1'b0;
      coefficient_read_address <= '0;
      tap_arrival <= {tap_arrival[0], coefficient_read};
      if (tap_load) begin
        tap_reading <= 1'b1;
        tap_count <= '0;
      end else if (tap_reading) begin
        coefficient_read <= 1'b1;
        coefficient_read_address <= TAP_BASE + 8'(tap_count);
        tap_count <= tap_count + 5'd1;
        if (tap_count == 5'd19) begin
          tap_reading <= 1'b0;
        end
      end
    end
  end

  // tap registers, loaded once a burst
  logic              tap_clock;
  logic [19:0][11:0] taps;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_arrival[1]),
    .test_enable (scan_en),
    .gated_clk   (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    taps[19] <= strong_user ? coefficient_read_data[27:16] : coefficient_read_data[11:0];
    for (int index = 0; index < 19; index++) begin
      taps[index] <= taps[index + 1];
    end
  end

  // decision register
  logic         decision_clock;
  logic         decision_shift;
  logic [155:0] decisions;

  clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_shift),
    .test_enable (scan_en),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decisions <= {decisions[154:0], decision_valid && decision};
  end

  // read sequencer
  logic       running;
  logic [7:0] symbol;
  logic [7:0] issue_symbol;
  logic       issue_read;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      symbol <= '0;
      issue_read <= 1'b0;
      issue_symbol <= '0;
    end else begin
      issue_read <= 1'b0;
      issue_symbol <= '0;
      if (start) begin
        running <= 1'b1;
        symbol <= 8'd155;
      end else if (running) begin
        issue_read <= 1'b1;
        issue_symbol <= symbol;
        symbol <= symbol - 8'd1;
        if (symbol == 8'd0) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign decision_shift = decision_valid || issue_read;
  assign sample_read = issue_read;
  assign sample_address = issue_symbol;

  // decision window and regeneration, two adds deep to meet the read data
  logic [4:0]       window_bits;
  logic [4:0]       window_present;
  logic [1:0]       window_valid;
  logic [1:0][7:0]  window_symbol;
  logic [3:0][13:0] early_sum_next;
  logic [3:0][13:0] late_sum_next;
  logic [3:0][13:0] early_sum;
  logic [3:0][13:0] late_sum;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= {window_valid[0], issue_read};
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int tap = 0; tap < 5; tap++) begin
      window_bits[tap] <= decisions[155 - tap];
      window_present[tap] <= issue_symbol >= 8'(tap);
    end
    window_symbol[0] <= issue_symbol;
    window_symbol[1] <= window_symbol[0];
  end

  // taps 0 to 2 and taps 3 and 4, each negated as its complement plus a carry
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      logic [4:0][13:0] term;
      logic [4:0]       carry;
      for (int tap = 0; tap < 5; tap++) begin
        term[tap] = window_present[tap] ? (14'($signed(taps[5 * stream + tap])) ^ {14{window_bits[tap]}}) : 14'd0;
        carry[tap] = window_present[tap] && window_bits[tap];
      end
      early_sum_next[stream] = term[0] + term[1] + term[2] + 14'(carry[0]) + 14'(carry[1]) + 14'(carry[2]);
      late_sum_next[stream] = term[3] + term[4] + 14'(carry[3]) + 14'(carry[4]);
    end
  end

  always_ff @(posedge unit_clock) begin
    early_sum <= early_sum_next;
    late_sum <= late_sum_next;
  end

  // regeneration and sample
  logic [3:0][14:0] regenerated;
  logic             sample_valid;
  logic [7:0]       sample_symbol;
  logic [47:0]      sample_word;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= window_valid[1];
    end
  end

  always_ff @(posedge unit_clock) begin
    for (int stream = 0; stream < 4; stream++) begin
      regenerated[stream] <= 15'($signed(early_sum[stream])) + 15'($signed(late_sum[stream]));
    end
    sample_symbol <= window_symbol[1];
    sample_word <= sample_data;
  end

  // subtraction and saturation
  logic [3:0][15:0] difference;
  logic [3:0][11:0] residual_next;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      difference[stream] = 16'($signed(sample_word[12 * stream +: 12])) - 16'($signed(regenerated[stream]));
      if ($signed(difference[stream]) > 16'sd2047) begin
        residual_next[stream] = 12'h7ff;
      end else if ($signed(difference[stream]) < -16'sd2048) begin
        residual_next[stream] = 12'h800;
      end else begin
        residual_next[stream] = difference[stream][11:0];
      end
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      residual_write <= 1'b0;
      residual_address <= '0;
      residual_data <= '0;
      done <= 1'b0;
    end else begin
      residual_write <= sample_valid;
      residual_address <= sample_valid ? sample_symbol : 8'd0;
      residual_data <= sample_valid ? residual_next : 48'd0;
      done <= sample_valid && (sample_symbol == 8'd0);
    end
  end

  // residual latency, four cycles against the six allowed
  logic [3:0]      read_history;
  logic [3:0][7:0] address_history;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= '0;
      address_history <= '0;
    end else begin
      read_history <= {read_history[2:0], issue_read};
      address_history <= {address_history[2:0], issue_symbol};
    end
  end

  // Checks count only once the unit's own clock has seen reset low, because the state
  // before it is undefined. A reset that is low from the start with the gate closed reaches
  // the gated registers in simulation only on such an edge. Only the assertions read this
  // flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always @(posedge unit_clock) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (residual_write == read_history[3]);
      assert (!residual_write || residual_address == address_history[3]);
    end
  end

  // unit gate check
  // A gate left open changes nothing at the ports, so the registers that follow their inputs
  // on every open edge must hold after a cycle whose enable was 0. The copies run on the free
  // clock, and a cycle after rst_n was low is left out, since the reset also clears registers.
  // The tap read-back needs no such check, because with its enable at 0 each of its registers
  // already loads its own value.
  logic        reset_before;
  logic        unit_enable_before;
  logic [4:0]  window_bits_before;
  logic [47:0] sample_word_before;

  always @(posedge clk) begin
    reset_before <= !rst_n;
    unit_enable_before <= clock_enable;
    window_bits_before <= window_bits;
    sample_word_before <= sample_word;
    if (reset_seen && rst_n && !reset_before && !unit_enable_before) begin
      assert (window_bits === window_bits_before);
      assert (sample_word === sample_word_before);
    end
  end

  // The decision gate must not shift on the cancellation's side while the unit clock stops.
  always @(posedge clk) begin
    if (reset_seen && rst_n && !clock_enable) begin
      assert (!issue_read);
    end
  end

endmodule
