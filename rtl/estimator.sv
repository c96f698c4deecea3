// Stream energies, channel taps, covariance and training cross-correlation on the MAC lanes.
// Sample words stream into a five-word window that holds the observation x_n, and batches of
// LANES entries, one a lane, run back and forth over the window positions while the previous
// batch drains through the write-back chain. Only the 74 covariance entries with k = 0 or
// k' = 0 are summed over the window, and every other one is its base entry plus the products
// that enter and leave the window at the ends of the range, added on the way to the store.
module estimator #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clock_enable,

  // job control
  input  logic                   start,
  input  logic                   weak_pass,
  input  logic [25:0]            sequence_0,
  input  logic [25:0]            sequence_1,
  output logic                   strong_valid,
  output logic                   strong_user,
  output logic                   done,
  output logic [4:0]             shift_a,
  output logic [4:0]             shift_b,

  // sample store read
  output logic                   sample_read,
  output logic [7:0]             sample_address,
  input  logic [47:0]            sample_data,

  // coefficient store
  output logic                   coefficient_write,
  output logic [7:0]             coefficient_write_address,
  output logic [31:0]            coefficient_write_data,
  output logic                   coefficient_read,
  output logic [7:0]             coefficient_read_address,
  input  logic [31:0]            coefficient_read_data,

  // mac_array lanes
  output logic [LANES-1:0][11:0] operand_a,
  output logic [LANES-1:0][11:0] operand_b,
  output logic [LANES-1:0]       operand_valid,
  output logic [LANES-1:0]       accumulate_clear,
  input  logic [LANES-1:0][31:0] accumulator,
  output logic                   capture,
  output logic                   shift,
  input  logic [31:0]            chain_out
);

  localparam int TAP_BATCHES = (44 + LANES - 1) / LANES - 1;
  localparam int BASE_BATCHES = (94 + LANES - 1) / LANES;
  localparam int DERIVED_BATCHES = (136 + LANES - 1) / LANES;
  localparam bit ENDS_HIGH = (BASE_BATCHES % 2) == 1;
  localparam logic [7:0] TAP_BASE = 8'd230;

  typedef enum logic [3:0] {
    IDLE,
    SCAN_START,
    SCAN_FILL,
    SCAN_RUN,
    DERIVED_WAIT,
    DERIVED_RUN,
    SCAN_DRAIN,
    POWER_READ,
    POWER_DRAIN,
    SHIFT_WAIT
  } state_t;

  typedef enum logic [1:0] {
    SCAN_ENERGY_TAPS,
    SCAN_TAPS,
    SCAN_BASE,
    SCAN_DERIVED
  } scan_t;

  localparam logic [2:0] KIND_ENERGY = 3'd0;
  localparam logic [2:0] KIND_TAP = 3'd1;
  localparam logic [2:0] KIND_BASE = 3'd2;
  localparam logic [2:0] KIND_CROSS = 3'd3;
  localparam logic [2:0] KIND_DERIVED = 3'd4;

  localparam logic [1:0] RANGE_FULL = 2'd0;
  localparam logic [1:0] RANGE_TAPS = 2'd1;
  localparam logic [1:0] RANGE_TRAINING = 2'd2;
  localparam logic [4:0] SELECT_TRAINING = 5'd20;

  // step modes: plain product, entering product, leaving product as (~a) b + b
  localparam logic [1:0] MODE_PLAIN = 2'd0;
  localparam logic [1:0] MODE_ENTER = 2'd1;
  localparam logic [1:0] MODE_LEAVE = 2'd2;
  localparam logic [1:0] MODE_LEAVE_FIX = 2'd3;

  typedef struct packed {
    logic       active;
    logic [4:0] select_a;
    logic [4:0] select_b;
    logic       user;
    logic [1:0] range;
    logic [2:0] level;
  } lane_config_t;

  // unit clock
  // Every register here but the lane configurations and the windows runs on this clock, which
  // engine_control opens from the cycle of start to four cycles after done. The gates of those
  // groups stay on clk, since their enables come from registers here that are idle before this
  // gate closes.
  logic unit_clock;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clock)
  );

  state_t state;
  scan_t  scan;
  logic   pass_weak;
  logic   cross_user;

  // scan limits
  logic [6:0] scan_low;
  logic [6:0] scan_high;
  logic [5:0] scan_batches;

  always_comb begin
    case (scan)
      SCAN_TAPS: begin
        scan_low = 7'd66;
        scan_high = 7'd81;
        scan_batches = 6'(TAP_BATCHES);
      end
      SCAN_BASE: begin
        scan_low = 7'd61;
        scan_high = 7'd86;
        scan_batches = 6'(BASE_BATCHES);
      end
      SCAN_DERIVED: begin
        scan_low = 7'd61;
        scan_high = 7'd86;
        scan_batches = 6'(DERIVED_BATCHES);
      end
      default: begin
        scan_low = 7'd46;
        scan_high = 7'd97;
        scan_batches = 6'd1;
      end
    endcase
  end

  // entry walkers
  //
  // Both walkers step through the entries in batch order: stream energies and channel taps,
  // then the covariance base entries and the cross-correlation, then the derived covariance
  // entries by level. A base entry has k = 0 or k' = 0 in its 5x5 block, and a derived entry
  // of level a = min(k, k') is its base entry at (k - a, k' - a) plus a edge corrections.
  // One walker configures the lanes and the other names the words leaving the chain.
  localparam logic [2:0] KIND_NONE = 3'd7;

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] stream;
    logic [1:0] stream_2;
    logic [2:0] tap_k;
    logic [2:0] tap_k2;
    logic [2:0] level;
    logic [5:0] tap;
  } walker_t;

  localparam walker_t WALKER_IDLE = '{kind: KIND_NONE, default: '0};

  function automatic walker_t walker_start(input logic [1:0] first);
    walker_t walker;
    walker = '0;
    case (first)
      2'd0: walker.kind = KIND_ENERGY;
      2'd1: walker.kind = KIND_BASE;
      default: begin
        walker.kind = KIND_DERIVED;
        walker.tap_k = 3'd1;
        walker.tap_k2 = 3'd1;
        walker.level = 3'd1;
      end
    endcase
    return walker;
  endfunction

  function automatic walker_t walker_step(input walker_t walker, input logic energy_only);
    walker_t next;
    logic    diagonal_block;
    logic    last_block;
    next = walker;
    diagonal_block = (walker.stream == walker.stream_2);
    last_block = (walker.stream == 2'd3) && diagonal_block;
    case (walker.kind)
      KIND_ENERGY: begin
        next.stream = walker.stream + 2'd1;
        if (walker.stream == 2'd3) begin
          next.kind = energy_only ? KIND_NONE : KIND_TAP;
          next.stream = '0;
        end
      end

      KIND_TAP: begin
        next.tap = walker.tap + 6'd1;
        if (walker.tap == 6'd39) begin
          next.kind = KIND_NONE;
        end
      end

      // (k, 0) for k = 0 to 4, then (0, k2) for k2 = 1 to 4 off the diagonal blocks
      KIND_BASE: begin
        if (walker.tap_k2 == 3'd0 && walker.tap_k != 3'd4) begin
          next.tap_k = walker.tap_k + 3'd1;
        end else if (walker.tap_k2 == 3'd0 && !diagonal_block) begin
          next.tap_k = 3'd0;
          next.tap_k2 = 3'd1;
        end else if (walker.tap_k2 != 3'd0 && walker.tap_k2 != 3'd4) begin
          next.tap_k2 = walker.tap_k2 + 3'd1;
        end else begin
          next.tap_k = '0;
          next.tap_k2 = '0;
          if (last_block) begin
            next.kind = KIND_CROSS;
            next.stream = '0;
            next.stream_2 = '0;
            next.tap = '0;
          end else if (diagonal_block) begin
            next.stream = walker.stream + 2'd1;
            next.stream_2 = '0;
          end else begin
            next.stream_2 = walker.stream_2 + 2'd1;
          end
        end
      end

      KIND_CROSS: begin
        next.tap = walker.tap + 6'd1;
        if (walker.tap == 6'd19) begin
          next.kind = KIND_NONE;
        end
      end

      // (k, a) for k = a to 4, then (a, k2) for k2 = a + 1 to 4 off the diagonal blocks
      KIND_DERIVED: begin
        if (walker.tap_k2 == walker.level && walker.tap_k != 3'd4) begin
          next.tap_k = walker.tap_k + 3'd1;
        end else if (walker.tap_k2 == walker.level && !diagonal_block && walker.level != 3'd4) begin
          next.tap_k = walker.level;
          next.tap_k2 = walker.level + 3'd1;
        end else if (walker.tap_k2 != walker.level && walker.tap_k2 != 3'd4) begin
          next.tap_k2 = walker.tap_k2 + 3'd1;
        end else if (last_block) begin
          next.stream = '0;
          next.stream_2 = '0;
          next.tap_k = walker.level + 3'd1;
          next.tap_k2 = walker.level + 3'd1;
          next.level = walker.level + 3'd1;
          if (walker.level == 3'd4) begin
            next.kind = KIND_NONE;
          end
        end else if (diagonal_block) begin
          next.stream = walker.stream + 2'd1;
          next.stream_2 = '0;
          next.tap_k = walker.level;
          next.tap_k2 = walker.level;
        end else begin
          next.stream_2 = walker.stream_2 + 2'd1;
          next.tap_k = walker.level;
          next.tap_k2 = walker.level;
        end
      end

      default: begin
        next.kind = KIND_NONE;
      end
    endcase
    return next;
  endfunction

  function automatic logic [4:0] walker_row(input walker_t walker);
    if (walker.kind == KIND_ENERGY) begin
      return 5'(5 * walker.stream) + 5'd4;
    end else if (walker.kind == KIND_CROSS) begin
      return 5'(walker.tap);
    end
    return 5'(5 * walker.stream) + 5'(walker.tap_k);
  endfunction

  function automatic logic [4:0] walker_column(input walker_t walker);
    if (walker.kind == KIND_ENERGY) begin
      return 5'(5 * walker.stream) + 5'd4;
    end
    return 5'(5 * walker.stream_2) + 5'(walker.tap_k2);
  endfunction

  function automatic logic [7:0] triangle(input logic [4:0] value);
    return 8'((9'(value) * (9'(value) + 9'd1)) >> 1);
  endfunction

  logic       walk_restart;
  logic [1:0] walk_first;
  logic [4:0] walk_count;
  walker_t    config_walker;
  logic [2:0] walk_kind;
  logic [4:0] walk_row;
  logic [4:0] walk_column;
  logic [2:0] walk_level;
  logic [5:0] walk_tap;
  logic       word_valid;
  walker_t    write_walker;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_walker <= WALKER_IDLE;
      write_walker <= WALKER_IDLE;
    end else if (walk_restart) begin
      config_walker <= walker_start(walk_first);
      write_walker <= walker_start(walk_first);
    end else begin
      if (walk_count != 0) begin
        config_walker <= walker_step(config_walker, pass_weak);
      end
      if (word_valid) begin
        write_walker <= walker_step(write_walker, pass_weak);
      end
    end
  end

  assign walk_kind = config_walker.kind;
  assign walk_row = walker_row(config_walker);
  assign walk_column = walker_column(config_walker);
  assign walk_level = config_walker.level;
  assign walk_tap = config_walker.tap;

  lane_config_t walk_config;

  always_comb begin
    walk_config = '0;
    case (walk_kind)
      KIND_ENERGY: begin
        walk_config.active = 1'b1;
        walk_config.select_a = walk_row;
        walk_config.select_b = walk_column;
        walk_config.range = RANGE_FULL;
      end
      KIND_TAP: begin
        walk_config.active = 1'b1;
        walk_config.select_a = walk_tap[5:1];
        walk_config.select_b = SELECT_TRAINING;
        walk_config.user = walk_tap[0];
        walk_config.range = RANGE_TAPS;
      end
      KIND_BASE: begin
        walk_config.active = 1'b1;
        walk_config.select_a = walk_row;
        walk_config.select_b = walk_column;
        walk_config.range = RANGE_FULL;
      end
      KIND_CROSS: begin
        walk_config.active = 1'b1;
        walk_config.select_a = walk_row;
        walk_config.select_b = SELECT_TRAINING;
        walk_config.user = cross_user;
        walk_config.range = RANGE_TRAINING;
      end
      KIND_DERIVED: begin
        walk_config.active = 1'b1;
        walk_config.select_a = walk_row - 5'(walk_level);
        walk_config.select_b = walk_column - 5'(walk_level);
        walk_config.range = RANGE_FULL;
        walk_config.level = walk_level;
      end
      default: begin
        walk_config = '0;
      end
    endcase
  end

  // lane configurations, each group clocked only when it loads
  lane_config_t [LANES-1:0] next_config;
  lane_config_t [LANES-1:0] batch_config;
  logic                     config_load;
  logic [2:0]               next_level;
  logic                     next_config_clock;
  logic                     batch_config_clock;

  clock_gate u_next_config_gate (
    .clk         (clk),
    .enable      (walk_count != 0),
    .test_enable (scan_en),
    .gated_clk   (next_config_clock)
  );

  clock_gate u_batch_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (batch_config_clock)
  );

  always_ff @(posedge next_config_clock) begin
    next_config[0] <= walk_config;
    for (int lane = 1; lane < LANES; lane++) begin
      next_config[lane] <= next_config[lane - 1];
    end
  end

  always_ff @(posedge batch_config_clock or negedge rst_n) begin
    if (!rst_n) begin
      batch_config <= '0;
    end else begin
      batch_config <= next_config;
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_level <= '0;
    end else if (walk_restart) begin
      next_level <= '0;
    end else if (walk_count != 0 && walk_kind == KIND_DERIVED) begin
      next_level <= walk_level;
    end
  end

  // issue stage
  logic [2:0] fill_count;
  logic [5:0] batch_count;
  logic [5:0] walks_left;
  logic       direction_down;
  logic [6:0] position;
  logic       issue_read;
  logic [6:0] issue_address;
  logic       issue_shift_up;
  logic       issue_shift_down;
  logic       issue_swap;
  logic       issue_mac;
  logic       issue_clear;
  logic       issue_last;
  logic       issue_edge;
  logic [1:0] issue_mode;
  logic [2:0] issue_offset;
  logic [2:0] issue_step;
  logic       drain_busy;
  logic       power_done;
  logic [4:0] power_count;
  logic       shift_settled;
  logic       first_derived;

  // pipeline from issue to operands
  logic [1:0]       delay_shift_up;
  logic [1:0]       delay_shift_down;
  logic [1:0]       delay_swap;
  logic [2:0]       delay_mac;
  logic [2:0]       delay_clear;
  logic [2:0]       delay_last;
  logic [2:0]       delay_edge;
  logic [2:0][1:0]  delay_mode;
  logic [2:0][2:0]  delay_offset;
  logic [2:0][2:0]  delay_step;
  logic [1:0][6:0]  delay_position;

  // derived batch program
  logic [2:0] program_level;
  logic       program_phase;
  logic [3:0] program_count;
  logic [3:0] phase_length;
  logic       phase_enter;
  logic [1:0] step_mode;
  logic [2:0] step_number;

  assign phase_enter = (program_phase == 1'b0) ? ENDS_HIGH : !ENDS_HIGH;
  assign phase_length = phase_enter ? 4'(program_level) : 4'(2 * program_level);

  always_comb begin
    if (phase_enter) begin
      step_mode = MODE_ENTER;
      step_number = 3'(program_count) + 3'd1;
    end else if (program_count < 4'(program_level)) begin
      step_mode = MODE_LEAVE;
      step_number = 3'(program_count) + 3'd1;
    end else begin
      step_mode = MODE_LEAVE_FIX;
      step_number = 3'(program_count - 4'(program_level)) + 3'd1;
    end
  end

  logic at_end;

  assign at_end = direction_down ? (position == scan_low) : (position == scan_high);

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan <= SCAN_ENERGY_TAPS;
      pass_weak <= 1'b0;
      fill_count <= '0;
      batch_count <= '0;
      walks_left <= '0;
      direction_down <= 1'b0;
      position <= '0;
      walk_count <= '0;
      walk_restart <= 1'b0;
      walk_first <= '0;
      issue_read <= 1'b0;
      issue_address <= '0;
      issue_shift_up <= 1'b0;
      issue_shift_down <= 1'b0;
      issue_swap <= 1'b0;
      issue_mac <= 1'b0;
      issue_clear <= 1'b0;
      issue_last <= 1'b0;
      issue_edge <= 1'b0;
      issue_mode <= MODE_PLAIN;
      issue_offset <= '0;
      issue_step <= '0;
      program_level <= '0;
      program_phase <= 1'b0;
      program_count <= '0;
      first_derived <= 1'b0;
      power_count <= '0;
      done <= 1'b0;
    end else begin
      issue_read <= 1'b0;
      issue_address <= '0;
      issue_shift_up <= 1'b0;
      issue_shift_down <= 1'b0;
      issue_swap <= 1'b0;
      issue_mac <= 1'b0;
      issue_clear <= 1'b0;
      issue_last <= 1'b0;
      issue_edge <= 1'b0;
      issue_mode <= MODE_PLAIN;
      issue_offset <= '0;
      issue_step <= '0;
      walk_restart <= 1'b0;
      done <= 1'b0;

      if (config_load && walks_left != 0) begin
        walk_count <= 5'(LANES);
        walks_left <= walks_left - 6'd1;
      end else if (walk_count != 0) begin
        walk_count <= walk_count - 5'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            pass_weak <= weak_pass;
            scan <= SCAN_ENERGY_TAPS;
            walk_first <= 2'd0;
            walk_restart <= 1'b1;
            state <= SCAN_START;
          end
        end

        SCAN_START: begin
          walk_count <= 5'(LANES);
          walks_left <= scan_batches - 6'd1;
          fill_count <= '0;
          batch_count <= scan_batches;
          direction_down <= 1'b0;
          first_derived <= 1'b1;
          state <= (scan == SCAN_DERIVED) ? DERIVED_WAIT : SCAN_FILL;
        end

        // The first batch's configuration is shifted in while the window fills.
        SCAN_FILL: begin
          if (fill_count < 3'd4) begin
            issue_read <= 1'b1;
            issue_address <= scan_low + 7'(fill_count);
            issue_shift_up <= 1'b1;
            fill_count <= fill_count + 3'd1;
          end else if (walk_count < 5'd4) begin
            issue_read <= 1'b1;
            issue_address <= scan_low + 7'd4;
            issue_shift_up <= 1'b1;
            issue_mac <= 1'b1;
            issue_clear <= 1'b1;
            issue_edge <= (batch_count == 6'd1);
            position <= scan_low;
            state <= SCAN_RUN;
          end
        end

        SCAN_RUN: begin
          issue_mac <= 1'b1;
          if (at_end) begin
            batch_count <= batch_count - 6'd1;
            direction_down <= !direction_down;
            if (batch_count == 6'd1) begin
              issue_mac <= 1'b0;
              state <= SCAN_DRAIN;
            end else begin
              issue_clear <= 1'b1;
              issue_edge <= (batch_count == 6'd2);
            end
          end else if (direction_down) begin
            issue_read <= 1'b1;
            issue_address <= position - 7'd1;
            issue_shift_down <= 1'b1;
            position <= position - 7'd1;
            issue_last <= (position == scan_low + 7'd1);
          end else begin
            issue_read <= 1'b1;
            issue_address <= position + 7'd5;
            issue_shift_up <= 1'b1;
            position <= position + 7'd1;
            issue_last <= (position == scan_high - 7'd1);
          end
        end

        // a derived batch waits for its configuration, since its length is its highest level
        DERIVED_WAIT: begin
          if (walk_count == 0 && !issue_clear && delay_clear[1:0] == 2'b00) begin
            program_level <= next_level;
            program_phase <= 1'b0;
            program_count <= '0;
            state <= DERIVED_RUN;
          end
        end

        // The window holds one end of the range and the edge register the other, so the two
        // swap once in the middle of every batch and once again before the next batch.
        DERIVED_RUN: begin
          issue_mac <= 1'b1;
          issue_mode <= step_mode;
          issue_step <= step_number;
          issue_offset <= (step_mode == MODE_ENTER) ? step_number : step_number - 3'd1;
          issue_clear <= (program_phase == 1'b0) && (program_count == 4'd0);
          issue_swap <= (program_count == 4'd0) && (program_phase || !first_derived);
          program_count <= program_count + 4'd1;
          if (program_count == phase_length - 4'd1) begin
            program_count <= '0;
            program_phase <= 1'b1;
            if (program_phase) begin
              issue_last <= 1'b1;
              first_derived <= 1'b0;
              batch_count <= batch_count - 6'd1;
              state <= (batch_count == 6'd1) ? SCAN_DRAIN : DERIVED_WAIT;
            end
          end
        end

        SCAN_DRAIN: begin
          if (!drain_busy) begin
            case (scan)
              SCAN_ENERGY_TAPS: begin
                if (pass_weak) begin
                  state <= SHIFT_WAIT;
                end else begin
                  scan <= SCAN_TAPS;
                  state <= SCAN_START;
                end
              end
              SCAN_TAPS: begin
                power_count <= '0;
                state <= POWER_READ;
              end
              SCAN_BASE: begin
                scan <= SCAN_DERIVED;
                walk_first <= 2'd2;
                walk_restart <= 1'b1;
                state <= SCAN_START;
              end
              default: begin
                done <= 1'b1;
                state <= IDLE;
              end
            endcase
          end
        end

        // tap energy of both users from the packed tap words
        POWER_READ: begin
          power_count <= power_count + 5'd1;
          if (power_count == 5'd19) begin
            state <= POWER_DRAIN;
          end
        end

        POWER_DRAIN: begin
          if (power_done) begin
            state <= SHIFT_WAIT;
          end
        end

        SHIFT_WAIT: begin
          if (shift_settled) begin
            scan <= SCAN_BASE;
            walk_first <= 2'd1;
            walk_restart <= 1'b1;
            state <= SCAN_START;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign sample_read = issue_read;
  assign sample_address = {1'b0, issue_address};

  // read latency
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      delay_shift_up <= '0;
      delay_shift_down <= '0;
      delay_swap <= '0;
      delay_mac <= '0;
      delay_clear <= '0;
      delay_last <= '0;
    end else begin
      delay_shift_up <= {delay_shift_up[0], issue_shift_up};
      delay_shift_down <= {delay_shift_down[0], issue_shift_down};
      delay_swap <= {delay_swap[0], issue_swap};
      delay_mac <= {delay_mac[1:0], issue_mac};
      delay_clear <= {delay_clear[1:0], issue_clear};
      delay_last <= {delay_last[1:0], issue_last};
    end
  end

  // step fields, used only with delay_mac
  always_ff @(posedge unit_clock) begin
    delay_edge <= {delay_edge[1:0], issue_edge};
    delay_mode <= {delay_mode[1:0], issue_mode};
    delay_offset <= {delay_offset[1:0], issue_offset};
    delay_step <= {delay_step[1:0], issue_step};
    delay_position <= {delay_position[0], position};
  end

  assign config_load = delay_mac[1] && delay_clear[1];

  // window of five sample words and the edge window
  logic [4:0][47:0] window;
  logic [4:0][47:0] edge_window;
  logic             edge_load;
  logic             window_clock;
  logic             edge_clock;

  assign edge_load = delay_mac[2] && delay_edge[2];

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (delay_shift_up[1] || delay_shift_down[1] || delay_swap[1]),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_load || delay_swap[1]),
    .test_enable (scan_en),
    .gated_clk   (edge_clock)
  );

  always_ff @(posedge window_clock) begin
    if (delay_shift_up[1]) begin
      for (int word = 0; word < 4; word++) begin
        window[word] <= window[word + 1];
      end
      window[4] <= sample_data;
    end else if (delay_shift_down[1]) begin
      for (int word = 1; word < 5; word++) begin
        window[word] <= window[word - 1];
      end
      window[0] <= sample_data;
    end else begin
      window <= edge_window;
    end
  end

  always_ff @(posedge edge_clock) begin
    edge_window <= window;
  end

  // position flags
  logic [6:0] flag_position;
  logic [4:0] training_index;
  logic       in_taps;
  logic       in_training;
  logic [1:0] training_bit;

  assign flag_position = delay_position[1];
  assign training_index = 5'(flag_position - 7'd61);

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_taps <= 1'b0;
      in_training <= 1'b0;
      training_bit <= '0;
    end else begin
      in_taps <= (flag_position >= 7'd66) && (flag_position <= 7'd81);
      in_training <= (flag_position >= 7'd61) && (flag_position <= 7'd86);
      if (training_index < 5'd26) begin
        training_bit[0] <= sequence_0[training_index];
        training_bit[1] <= sequence_1[training_index];
      end
    end
  end

  // operand select
  logic [19:0][11:0] observation;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      for (int tap = 0; tap < 5; tap++) begin
        observation[5 * stream + tap] = window[tap][12 * stream +: 12];
      end
    end
  end

  logic [11:0]            power_word_0;
  logic [11:0]            power_word_1;
  logic [2:0]             power_valid;
  logic [2:0]             power_first;
  logic [LANES-1:0]       lane_enabled;
  logic [LANES-1:0][11:0] select_a_value;
  logic [LANES-1:0][11:0] select_b_value;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] element_a;
      logic [4:0] element_b;
      element_a = batch_config[lane].select_a + 5'(delay_offset[2]);
      element_b = batch_config[lane].select_b + 5'(delay_offset[2]);
      case (batch_config[lane].range)
        RANGE_TAPS: lane_enabled[lane] = delay_mac[2] && batch_config[lane].active && in_taps;
        RANGE_TRAINING: lane_enabled[lane] = delay_mac[2] && batch_config[lane].active && in_training;
        default: lane_enabled[lane] = delay_mac[2] && batch_config[lane].active
                                      && (delay_step[2] <= batch_config[lane].level);
      endcase
      case (delay_mode[2])
        MODE_LEAVE: select_a_value[lane] = ~observation[element_a];
        MODE_LEAVE_FIX: select_a_value[lane] = 12'd1;
        default: select_a_value[lane] = observation[element_a];
      endcase
      if (batch_config[lane].select_b == SELECT_TRAINING) begin
        select_b_value[lane] = training_bit[batch_config[lane].user] ? 12'hfff : 12'h001;
      end else begin
        select_b_value[lane] = observation[element_b];
      end
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      operand_valid <= '0;
      accumulate_clear <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        operand_a[lane] <= lane_enabled[lane] ? select_a_value[lane] : '0;
        operand_b[lane] <= lane_enabled[lane] ? select_b_value[lane] : '0;
        operand_valid[lane] <= delay_mac[2] && batch_config[lane].active;
        accumulate_clear[lane] <= delay_mac[2] && delay_clear[2] && batch_config[lane].active;
      end
      if (power_valid[2]) begin
        operand_a[0] <= power_word_0;
        operand_b[0] <= power_word_0;
        operand_a[1] <= power_word_1;
        operand_b[1] <= power_word_1;
        operand_valid[1:0] <= 2'b11;
        accumulate_clear[1:0] <= {2{power_first[2]}};
      end
    end
  end

  // power read-back
  logic       power_read;
  logic [7:0] power_address;

  assign power_read = (state == POWER_READ);
  assign power_address = TAP_BASE + 8'(power_count);

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= '0;
      power_first <= '0;
      power_word_0 <= '0;
      power_word_1 <= '0;
    end else begin
      power_valid <= {power_valid[1:0], power_read};
      power_first <= {power_first[1:0], power_read && (power_count == 5'd0)};
      power_word_0 <= coefficient_read_data[11:0];
      power_word_1 <= coefficient_read_data[27:16];
    end
  end

  logic [3:0] power_tail;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      power_tail <= '0;
      strong_user <= 1'b0;
      strong_valid <= 1'b0;
    end else begin
      strong_valid <= 1'b0;
      power_tail <= {power_tail[2:0], power_valid[2]};
      if (power_tail[3:2] == 2'b10) begin
        strong_user <= $signed(accumulator[1]) > $signed(accumulator[0]);
        strong_valid <= 1'b1;
      end
    end
  end

  assign power_done = strong_valid;
  assign cross_user = pass_weak ? !strong_user : strong_user;

  // write-back chain
  logic [1:0]       capture_delay;
  logic [LANES-1:0] batch_active;
  logic [LANES-1:0] drain_valid;
  logic [4:0]       drain_count;

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_delay <= '0;
      batch_active <= '0;
    end else begin
      capture_delay <= {capture_delay[0], delay_mac[2] && delay_last[2]};
      if (delay_mac[2] && delay_last[2]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          batch_active[lane] <= batch_config[lane].active;
        end
      end
    end
  end

  // The last operand of a batch is in the operand register one cycle after this stage and its
  // sum in the accumulator two cycles after that, in the one cycle before the next batch's
  // first product replaces it.
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= capture_delay[1];
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= '0;
      drain_count <= '0;
    end else if (capture) begin
      drain_valid <= batch_active;
      drain_count <= 5'(LANES);
    end else if (drain_count != 0) begin
      drain_valid <= {drain_valid[LANES-2:0], 1'b0};
      drain_count <= drain_count - 5'd1;
    end
  end

  // chain words
  logic [2:0]  word_kind;
  logic [7:0]  word_index;
  logic [7:0]  word_base_index;
  logic [5:0]  word_tap;
  logic [2:0]  derived_valid;
  logic [2:0][7:0]  derived_index;
  logic [2:0][31:0] derived_word;
  logic        derived_read;
  logic [7:0]  derived_address;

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

  // a capture during a drain would drop the words still in the chain
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(capture && drain_count > 5'd1));
    end
  end

  // A group gate left open while the unit clock stops would load its group on every edge.
  always @(posedge clk) begin
    if (reset_seen && rst_n && !clock_enable) begin
      assert (walk_count == 0 && !config_load);
      assert (!(delay_shift_up[1] || delay_shift_down[1] || delay_swap[1] || edge_load));
    end
  end

  assign shift = (drain_count != 0) && !capture;
  assign word_valid = (drain_count != 0) && drain_valid[LANES-1];
  assign drain_busy = (drain_count != 0) || capture || (capture_delay != 0) || (delay_mac != 0) || issue_mac
                      || (derived_valid != 0);

  assign word_kind = write_walker.kind;
  assign word_tap = write_walker.tap;
  assign word_index = (write_walker.kind == KIND_CROSS) ? 8'd210 + 8'(write_walker.tap)
                      : triangle(walker_row(write_walker)) + 8'(walker_column(write_walker));
  assign word_base_index = triangle(walker_row(write_walker) - 5'(write_walker.level))
                           + 8'(walker_column(write_walker) - 5'(write_walker.level));

  // A derived word waits for its base entry, read from the store three cycles before the sum.
  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      derived_valid <= '0;
      derived_index <= '0;
      derived_word <= '0;
      derived_read <= 1'b0;
      derived_address <= '0;
    end else begin
      derived_valid <= {derived_valid[1:0], word_valid && (word_kind == KIND_DERIVED)};
      derived_index <= {derived_index[1:0], word_index};
      derived_word <= {derived_word[1:0], chain_out};
      derived_read <= word_valid && (word_kind == KIND_DERIVED);
      derived_address <= word_base_index;
    end
  end

  assign coefficient_read = power_read || derived_read;
  assign coefficient_read_address = (power_read ? power_address : 8'd0) | (derived_read ? derived_address : 8'd0);

  // stored words
  logic [31:0] energy_largest;
  logic [11:0] tap_low;
  logic [31:0] tap_shifted;
  logic [11:0] tap_value;

  assign tap_shifted = $signed(chain_out) >>> 4;

  always_comb begin
    if ($signed(tap_shifted) > 32'sd2047) begin
      tap_value = 12'h7ff;
    end else if ($signed(tap_shifted) < -32'sd2048) begin
      tap_value = 12'h800;
    end else begin
      tap_value = tap_shifted[11:0];
    end
  end

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      energy_largest <= '0;
      tap_low <= '0;
      coefficient_write <= 1'b0;
      coefficient_write_address <= '0;
      coefficient_write_data <= '0;
    end else begin
      coefficient_write <= 1'b0;
      coefficient_write_address <= '0;
      coefficient_write_data <= '0;
      if (walk_restart && walk_first == 2'd0) begin
        energy_largest <= '0;
      end
      if (derived_valid[2]) begin
        coefficient_write <= 1'b1;
        coefficient_write_address <= derived_index[2];
        coefficient_write_data <= derived_word[2] + coefficient_read_data;
      end else if (word_valid) begin
        case (word_kind)
          KIND_ENERGY: begin
            if ($signed(chain_out) > $signed(energy_largest)) begin
              energy_largest <= chain_out;
            end
          end
          KIND_TAP: begin
            if (!word_tap[0]) begin
              tap_low <= tap_value;
            end else begin
              coefficient_write <= 1'b1;
              coefficient_write_address <= TAP_BASE + 8'(word_tap[5:1]);
              coefficient_write_data <= {{4{tap_value[11]}}, tap_value, {4{tap_low[11]}}, tap_low};
            end
          end
          KIND_BASE, KIND_CROSS: begin
            coefficient_write <= 1'b1;
            coefficient_write_address <= word_index;
            coefficient_write_data <= chain_out;
              end
          default: begin
            coefficient_write <= 1'b0;
          end
        endcase
      end
    end
  end

  // normalizing shifts
  logic [32:0] energy_scaled;
  logic [5:0]  energy_length;
  logic [5:0]  scaled_length;
  logic [1:0]  shift_stage;

  function automatic logic [5:0] bit_length(input logic [32:0] value);
    logic [5:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  always_ff @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      energy_scaled <= '0;
      energy_length <= '0;
      scaled_length <= '0;
      shift_a <= '0;
      shift_b <= '0;
      shift_stage <= '0;
    end else begin
      energy_scaled <= {1'b0, energy_largest} * 33'd26;
      energy_length <= bit_length({1'b0, energy_largest});
      scaled_length <= bit_length(energy_scaled);
      shift_a <= (energy_length > 6'd14) ? 5'(energy_length - 6'd14) : 5'd0;
      shift_b <= (scaled_length > 6'd26) ? 5'(((scaled_length + 6'd1) >> 1) - 6'd13) : 5'd0;
      shift_stage <= (state == SHIFT_WAIT) ? {shift_stage[0], 1'b1} : 2'b00;
    end
  end

  assign shift_settled = shift_stage[1];

endmodule
