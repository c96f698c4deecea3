`timescale 1ns/1ps

// The equalizer at its own ports, against its document (Equalizer, Ports and Schedule). Two
// copies run the same jobs side by side. The first reads from stores that hold their output
// between reads, as the wrappers do, and the second from stores whose read data are random
// in every cycle but the second after a read, so the copies agree only while every read is
// taken in cycle n+2. The first copy is also held to the schedule: a job reads the words of
// the training blocks and then of the symbol blocks, words base to base + LANES + 3 of each
// block up to word 155, each as often as the blocks name it, and no word outside a job.
// The first copy's clock gate opens only in the window that engine_control gives it, while
// the second copy's stays open, so the comparison also shows that the gate changes nothing.
module equalizer_tb;

  localparam real PERIOD_NS = 7.142;
  localparam int  LANES = vamos_pkg::LANES;
  localparam int  JOBS = 6;
  localparam int  RESET_JOB = 3;
  localparam int  LAST_SYMBOL = 155;
  localparam int  CORE_FIRST = 66;
  localparam int  CORE_LAST = 81;
  localparam int  SOFT_WORDS = 29;
  localparam int  JOB_LIMIT = 20000;
  localparam int  GATE_TAIL = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        user = 1'b0;
  logic [25:0] training_sequence = '0;
  logic [7:0]  weight_base = '0;
  logic        soft_ready = 1'b1;
  logic        gate_window;

  logic [47:0] sample_words [256];
  logic [31:0] weight_words [256];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // copy 0 reads held data, copy 1 random data outside cycle n+2
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                   done;
    logic                   sample_read_enable;
    logic [7:0]             sample_read_address;
    logic [47:0]            sample_read_data = '0;
    logic                   weight_read_enable;
    logic [7:0]             weight_read_address;
    logic [31:0]            weight_read_data = '0;
    logic [LANES-1:0][11:0] operand_a;
    logic [LANES-1:0][11:0] operand_b;
    logic [LANES-1:0]       operand_valid;
    logic [LANES-1:0]       accumulate_clear;
    logic [LANES-1:0][31:0] accumulator;
    logic                   trellis_enable;
    logic                   trellis_write_enable;
    logic [7:0]             trellis_address;
    logic [47:0]            trellis_write_data;
    logic [47:0]            trellis_read_data = '0;
    logic                   decision_valid;
    logic [7:0]             decision_index;
    logic                   decision_bit;
    logic                   soft_valid;
    logic [23:0]            soft_data;
    logic [4:0]             soft_word;
    logic                   soft_user;
    logic                   clock_enable;

    assign clock_enable = (copy == 0) ? gate_window : 1'b1;

    equalizer #(
      .LANES (LANES)
    ) u_equalizer (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (1'b0),
      .clock_enable         (clock_enable),
      .start                (start),
      .user                 (user),
      .training_sequence    (training_sequence),
      .weight_base          (weight_base),
      .done                 (done),
      .sample_read_enable   (sample_read_enable),
      .sample_read_address  (sample_read_address),
      .sample_read_data     (sample_read_data),
      .weight_read_enable   (weight_read_enable),
      .weight_read_address  (weight_read_address),
      .weight_read_data     (weight_read_data),
      .operand_a            (operand_a),
      .operand_b            (operand_b),
      .operand_valid        (operand_valid),
      .accumulate_clear     (accumulate_clear),
      .accumulator          (accumulator),
      .trellis_enable       (trellis_enable),
      .trellis_write_enable (trellis_write_enable),
      .trellis_address      (trellis_address),
      .trellis_write_data   (trellis_write_data),
      .trellis_read_data    (trellis_read_data),
      .decision_valid       (decision_valid),
      .decision_index       (decision_index),
      .decision_bit         (decision_bit),
      .soft_valid           (soft_valid),
      .soft_ready           (soft_ready),
      .soft_data            (soft_data),
      .soft_word            (soft_word),
      .soft_user            (soft_user)
    );

    mac_array #(
      .LANES (LANES)
    ) u_mac_array (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .operand_a        (operand_a),
      .operand_b        (operand_b),
      .operand_valid    (operand_valid),
      .accumulate_clear (accumulate_clear),
      .product          (),
      .accumulator      (accumulator),
      .capture          (1'b0),
      .shift            (1'b0),
      .chain_out        ()
    );

    // store models, a read's word two cycles after the read
    logic        sample_pending = 1'b0;
    logic [47:0] sample_word = '0;
    logic        weight_pending = 1'b0;
    logic [31:0] weight_word = '0;
    logic        trellis_pending = 1'b0;
    logic [47:0] trellis_word = '0;
    logic [47:0] trellis_words [256];

    always @(posedge clk) begin
      sample_pending <= sample_read_enable;
      sample_word <= sample_words[sample_read_address];
      weight_pending <= weight_read_enable;
      weight_word <= weight_words[weight_read_address];
      trellis_pending <= trellis_enable && !trellis_write_enable;
      trellis_word <= trellis_words[trellis_address];
      if (trellis_enable && trellis_write_enable) begin
        trellis_words[trellis_address] <= trellis_write_data;
      end
    end

    if (copy == 0) begin : g_held
      always @(posedge clk) begin
        if (sample_pending) begin
          sample_read_data <= sample_word;
        end
        if (weight_pending) begin
          weight_read_data <= weight_word;
        end
        if (trellis_pending) begin
          trellis_read_data <= trellis_word;
        end
      end
    end else begin : g_random
      always @(posedge clk) begin
        sample_read_data <= sample_pending ? sample_word : 48'({$urandom, $urandom});
        weight_read_data <= weight_pending ? weight_word : $urandom;
        trellis_read_data <= trellis_pending ? trellis_word : 48'({$urandom, $urandom});
      end
    end
  end

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 8) begin
      $display("equalizer: at %0t %s", $time, message);
    end
  endfunction

  // words a job reads, from the block schedule
  int scheduled [256];

  function automatic void add_block(input int base);
    for (int word = base; word <= base + LANES + 3 && word <= LAST_SYMBOL; word++) begin
      scheduled[word]++;
    end
  endfunction

  initial begin
    for (int word = 0; word < 256; word++) begin
      scheduled[word] = 0;
    end
    for (int base = CORE_FIRST; base <= CORE_LAST; base += LANES) begin
      add_block(base);
    end
    for (int base = 0; base <= LAST_SYMBOL; base += LANES) begin
      add_block(base);
    end
  end

  // job state, updated with what the equalizer samples at each edge
  logic        running = 1'b0;
  logic        job_user = 1'b0;
  logic [7:0]  job_weight_base = '0;
  int          read_count [256];
  int          trellis_writes [256];
  int          trellis_reads [256];
  int          next_decision = LAST_SYMBOL;
  int          next_soft = SOFT_WORDS - 1;
  int          jobs_done = 0;
  int          sample_reads = 0;
  int          compared = 0;
  int          stalled = 0;
  logic        soft_held = 1'b0;
  logic [28:0] soft_before = '0;

  // clock enable as engine_control drives it: open while in reset, from the cycle of start
  // through the cycle of done, and for four cycles after done or reset
  int gate_tail = GATE_TAIL;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_tail <= GATE_TAIL;
    end else if (running && g_copy[0].done) begin
      gate_tail <= GATE_TAIL;
    end else if (gate_tail != 0) begin
      gate_tail <= gate_tail - 1;
    end
  end

  assign gate_window = !rst_n || start || running || (gate_tail != 0);

  task automatic clear_job();
    for (int word = 0; word < 256; word++) begin
      read_count[word] = 0;
      trellis_writes[word] = 0;
      trellis_reads[word] = 0;
    end
    next_decision = LAST_SYMBOL;
    next_soft = SOFT_WORDS - 1;
  endtask

  task automatic close_job();
    for (int word = 0; word < 256; word++) begin
      if (read_count[word] != scheduled[word]) begin
        fail($sformatf("word %0d read %0d times in a job, the schedule reads it %0d times",
                       word, read_count[word], scheduled[word]));
        break;
      end
    end
    for (int word = 0; word <= LAST_SYMBOL; word++) begin
      if (trellis_writes[word] != 1) begin
        fail($sformatf("trellis word %0d written %0d times in a job", word, trellis_writes[word]));
        break;
      end
    end
    if (next_decision != -1) begin
      fail($sformatf("done with decision %0d still to come", next_decision));
    end
    if (next_soft != -1) begin
      fail($sformatf("done with soft word %0d still to come", next_soft));
    end
    jobs_done++;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      soft_held <= 1'b0;
    end else begin
      if (!running && start) begin
        running <= 1'b1;
        job_user <= user;
        job_weight_base <= weight_base;
        clear_job();
      end
      if (running && g_copy[0].done) begin
        running <= 1'b0;
        close_job();
      end
      if (running && g_copy[0].sample_read_enable) begin
        read_count[g_copy[0].sample_read_address]++;
        sample_reads++;
      end
      if (running && g_copy[0].trellis_enable) begin
        if (g_copy[0].trellis_write_enable) begin
          trellis_writes[g_copy[0].trellis_address]++;
        end else begin
          trellis_reads[g_copy[0].trellis_address]++;
        end
      end
      if (running && g_copy[0].decision_valid) begin
        next_decision--;
      end
      if (g_copy[0].soft_valid && soft_ready) begin
        next_soft--;
      end
      soft_held <= g_copy[0].soft_valid && !soft_ready;
      soft_before <= {g_copy[0].soft_data, g_copy[0].soft_word};
    end
  end

  // checks half a period after each edge
  always @(negedge clk) begin
    if (rst_n) begin
      compare_copies();
      if (!running) begin
        check_idle();
      end else begin
        check_job();
      end
    end
  end

  task automatic compare_copies();
    compared++;
    if ({g_copy[0].sample_read_enable, g_copy[0].sample_read_address} !==
        {g_copy[1].sample_read_enable, g_copy[1].sample_read_address}) begin
      fail("sample reads differ between the copies");
    end
    if ({g_copy[0].weight_read_enable, g_copy[0].weight_read_address} !==
        {g_copy[1].weight_read_enable, g_copy[1].weight_read_address}) begin
      fail("weight reads differ between the copies");
    end
    if ({g_copy[0].operand_a, g_copy[0].operand_b, g_copy[0].operand_valid, g_copy[0].accumulate_clear} !==
        {g_copy[1].operand_a, g_copy[1].operand_b, g_copy[1].operand_valid, g_copy[1].accumulate_clear}) begin
      fail("operands differ between the copies");
    end
    if ({g_copy[0].trellis_enable, g_copy[0].trellis_write_enable, g_copy[0].trellis_address,
         g_copy[0].trellis_write_data} !==
        {g_copy[1].trellis_enable, g_copy[1].trellis_write_enable, g_copy[1].trellis_address,
         g_copy[1].trellis_write_data}) begin
      fail("trellis port differs between the copies");
    end
    if ({g_copy[0].decision_valid, g_copy[0].decision_index, g_copy[0].decision_bit} !==
        {g_copy[1].decision_valid, g_copy[1].decision_index, g_copy[1].decision_bit}) begin
      fail("decisions differ between the copies");
    end
    if ({g_copy[0].soft_valid, g_copy[0].soft_data, g_copy[0].soft_word, g_copy[0].soft_user, g_copy[0].done} !==
        {g_copy[1].soft_valid, g_copy[1].soft_data, g_copy[1].soft_word, g_copy[1].soft_user, g_copy[1].done}) begin
      fail("soft words or done differ between the copies");
    end
  endtask

  task automatic check_idle();
    if (g_copy[0].sample_read_enable) begin
      fail($sformatf("sample read of word %0d while idle", g_copy[0].sample_read_address));
    end
    if (g_copy[0].weight_read_enable) begin
      fail($sformatf("weight read of address %0d while idle", g_copy[0].weight_read_address));
    end
    if ({g_copy[0].trellis_enable, g_copy[0].trellis_write_enable, g_copy[0].trellis_address,
         g_copy[0].trellis_write_data} !== '0) begin
      fail("trellis port not zero while idle");
    end
    if ({g_copy[0].operand_a, g_copy[0].operand_b, g_copy[0].operand_valid, g_copy[0].accumulate_clear} !== '0) begin
      fail("operands not zero while idle");
    end
    if (g_copy[0].decision_valid || g_copy[0].soft_valid || g_copy[0].done) begin
      fail("decision, soft word or done while idle");
    end
  endtask

  task automatic check_job();
    if (g_copy[0].sample_read_enable && g_copy[0].sample_read_address > LAST_SYMBOL) begin
      fail($sformatf("sample read of word %0d", g_copy[0].sample_read_address));
    end
    if (g_copy[0].weight_read_enable &&
        (g_copy[0].weight_read_address < job_weight_base || g_copy[0].weight_read_address > job_weight_base + 8'd19)) begin
      fail($sformatf("weight read of address %0d with weights at %0d", g_copy[0].weight_read_address, job_weight_base));
    end
    if (g_copy[0].trellis_enable) begin
      if (g_copy[0].trellis_address > LAST_SYMBOL) begin
        fail($sformatf("trellis access to word %0d", g_copy[0].trellis_address));
      end else if (!g_copy[0].trellis_write_enable &&
                   (trellis_writes[g_copy[0].trellis_address] == 0 || trellis_reads[g_copy[0].trellis_address] != 0)) begin
        fail($sformatf("trellis word %0d read before its write or twice", g_copy[0].trellis_address));
      end
    end
    if (g_copy[0].decision_valid && g_copy[0].decision_index != 8'(next_decision)) begin
      fail($sformatf("decision %0d, expected %0d", g_copy[0].decision_index, next_decision));
    end
    if (g_copy[0].soft_valid) begin
      if (g_copy[0].soft_word != 5'(next_soft) || g_copy[0].soft_user != job_user) begin
        fail($sformatf("soft word %0d of user %0d, expected word %0d of user %0d",
                       g_copy[0].soft_word, g_copy[0].soft_user, next_soft, job_user));
      end
    end
    if (soft_held) begin
      stalled++;
      if (!g_copy[0].soft_valid || {g_copy[0].soft_data, g_copy[0].soft_word} !== soft_before) begin
        fail("soft word changed while soft_ready was low");
      end
    end
    if (g_copy[0].done && (g_copy[0].decision_valid || g_copy[0].soft_valid)) begin
      fail("done before the last decision or soft word");
    end
  endtask

  // a job's inputs, with weights sign-extended as the coefficient store holds them
  task automatic new_job();
    for (int word = 0; word < 256; word++) begin
      sample_words[word] = 48'({$urandom, $urandom});
      weight_words[word] = $urandom;
    end
    weight_base = 8'($urandom_range(0, 236));
    for (int tap = 0; tap < 20; tap++) begin
      weight_words[weight_base + 8'(tap)] = 32'($signed(12'($urandom)));
    end
    training_sequence = 26'($urandom);
    user = 1'($urandom);
  endtask

  // soft_ready held at 1, toggling at random, or low for long stretches
  int ready_mode = 0;

  initial begin
    forever begin
      @(negedge clk);
      case (ready_mode)
        0: soft_ready = 1'b1;
        1: soft_ready = ($urandom_range(0, 2) != 0);
        default: begin
          soft_ready = 1'b0;
          repeat ($urandom_range(20, 60)) @(negedge clk);
          soft_ready = 1'b1;
          repeat ($urandom_range(1, 10)) @(negedge clk);
        end
      endcase
    end
  end

  int seed;
  int waited;
  int reset_after;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    new_job();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int job = 0; job < JOBS; job++) begin
      ready_mode = job % 3;
      repeat ($urandom_range(1, 20)) @(negedge clk);
      new_job();
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      // a start while the job runs is not taken, and one job is cut short by a reset
      reset_after = (job == RESET_JOB) ? $urandom_range(50, 600) : 0;
      waited = 0;
      while (running && waited < JOB_LIMIT) begin
        @(negedge clk);
        waited++;
        if (waited == 30) begin
          start = 1'b1;
          @(negedge clk);
          start = 1'b0;
          waited++;
        end
        if (waited == reset_after) begin
          rst_n = 1'b0;
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
        end
      end
      if (waited >= JOB_LIMIT) begin
        fail($sformatf("job %0d not done after %0d cycles", job, JOB_LIMIT));
        break;
      end
    end
    repeat (20) @(negedge clk);
    if (jobs_done != JOBS - 1 || stalled < 100) begin
      fail($sformatf("too little traffic: %0d jobs done, %0d cycles with a soft word held", jobs_done, stalled));
    end
    if (errors != 0) begin
      $display("UNIT FAIL equalizer: %0d errors", errors);
      $error("equalizer: %0d errors", errors);
    end else begin
      $display("UNIT PASS equalizer: %0d jobs and one cut short by a reset, %0d sample reads, %0d cycles compared, %0d with a soft word held",
               jobs_done, sample_reads, compared, stalled);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 200000.0);
    $display("UNIT FAIL equalizer: watchdog");
    $error("equalizer: watchdog");
    $finish;
  end

endmodule
