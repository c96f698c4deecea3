// Training and pairing tables. Software writes the shadow copy on hclk; a commit or a
// recovery copies one image, an entry a cycle, into one of two active banks on core_clk,
// and a commit then fills the committed image on hclk. A commit waits in the spare bank
// until the first burst that begins a slot after the strobe that took it, so one slot sees
// one version, and the lookup port gives each burst its pairing and both training sequences.
module tables (
  input  logic        hclk,
  input  logic        shadow_write,
  input  logic [5:0]  shadow_write_index,
  input  logic [25:0] shadow_write_data,
  input  logic [5:0]  shadow_read_index,
  output logic [25:0] shadow_read_data,
  input  logic        commit_image,
  input  logic        copy_request,
  input  logic        copy_recovery,
  input  logic        copy_empty,

  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        copy_acknowledge,
  output logic        copy_busy,
  output logic        tables_ready,

  input  logic        strobe,
  input  logic        strobe_toggle,
  input  logic        lookup_request,
  input  logic [5:0]  lookup_carrier,
  input  logic        lookup_begins,
  input  logic        lookup_stamp,
  output logic        lookup_done,
  output logic        lookup_valid,
  output logic [25:0] lookup_sequence_0,
  output logic [25:0] lookup_sequence_1
);

  localparam int TRAINING_ENTRIES = 16;
  localparam int PAIRING_ENTRIES = 48;
  localparam int SEQUENCE_BITS = 26;
  localparam int PAIRING_BITS = 9;

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_RUN,
    COPY_FINISH,
    COPY_HOLD
  } copy_state_t;

  typedef enum logic [2:0] {
    LOOKUP_IDLE,
    LOOKUP_BANK,
    LOOKUP_PAIR,
    LOOKUP_USER_0,
    LOOKUP_USER_1
  } lookup_state_t;

  logic [SEQUENCE_BITS-1:0] shadow_training [TRAINING_ENTRIES];
  logic [PAIRING_BITS-1:0]  shadow_pairing [PAIRING_ENTRIES];
  logic [SEQUENCE_BITS-1:0] committed_training [TRAINING_ENTRIES];
  logic [PAIRING_BITS-1:0]  committed_pairing [PAIRING_ENTRIES];
  logic [SEQUENCE_BITS-1:0] bank_training [2][TRAINING_ENTRIES];
  logic [PAIRING_BITS-1:0]  bank_pairing [2][PAIRING_ENTRIES];
  logic                     commit_clk;
  logic [5:0]               shadow_pairing_read;

  logic                     request_seen;
  logic                     strobe_previous;
  logic                     strobe_event;

  copy_state_t              copy_state;
  logic                     start_recovery;
  logic                     start_commit;
  logic                     copy_is_recovery;
  logic                     copy_abandoned;
  logic [5:0]               copy_index;
  logic [5:0]               copy_pairing_index;
  logic [SEQUENCE_BITS-1:0] copy_source;
  logic [SEQUENCE_BITS-1:0] copy_data;
  logic                     copy_write;
  logic [5:0]               copy_write_index;
  logic                     copy_bank;
  logic                     current_bank;
  logic                     commit_copying;
  logic                     commit_armed;
  logic                     commit_toggle;
  logic                     commit_strobe_passed;
  logic                     commit_reached;

  lookup_state_t            lookup_state;
  logic                     bank_free_to_use;
  logic                     bank_switch;
  logic [5:0]               carrier;
  logic                     lookup_bank;
  logic [PAIRING_BITS-1:0]  pairing_selected;
  logic [PAIRING_BITS-1:0]  pairing;
  logic [3:0]               training_index;
  logic [SEQUENCE_BITS-1:0] training_selected;

  // shadow and committed image (hclk)
  // Neither is reset: a copy that a reset cuts must never read cleared bits.
  clock_gate u_commit_gate (
    .clk         (hclk),
    .enable      (commit_image),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  for (genvar entry = 0; entry < TRAINING_ENTRIES; entry++) begin : g_training
    logic                     write_clk;
    logic [SEQUENCE_BITS-1:0] shadow_value;
    logic [SEQUENCE_BITS-1:0] committed_value;

    clock_gate u_gate (
      .clk         (hclk),
      .enable      (shadow_write & (shadow_write_index == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      shadow_value <= shadow_write_data;
    end

    always_ff @(posedge commit_clk) begin
      committed_value <= shadow_value;
    end

    assign shadow_training[entry] = shadow_value;
    assign committed_training[entry] = committed_value;
  end

  for (genvar entry = 0; entry < PAIRING_ENTRIES; entry++) begin : g_pairing
    logic                    write_clk;
    logic [PAIRING_BITS-1:0] shadow_value;
    logic [PAIRING_BITS-1:0] committed_value;

    clock_gate u_gate (
      .clk         (hclk),
      .enable      (shadow_write & (shadow_write_index == 6'(entry + TRAINING_ENTRIES))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      shadow_value <= shadow_write_data[PAIRING_BITS-1:0];
    end

    always_ff @(posedge commit_clk) begin
      committed_value <= shadow_value;
    end

    assign shadow_pairing[entry] = shadow_value;
    assign committed_pairing[entry] = committed_value;
  end

  // shadow read for the bus
  assign shadow_pairing_read = shadow_read_index - 6'd16;

  always_comb begin
    shadow_read_data = '0;
    if (shadow_read_index[5:4] == 2'b00) begin
      shadow_read_data = shadow_training[shadow_read_index[3:0]];
    end else begin
      shadow_read_data[PAIRING_BITS-1:0] = shadow_pairing[shadow_pairing_read];
    end
  end

  // request and strobe (core_clk)
  synchronizer u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (copy_request),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_previous <= 1'b0;
    end else begin
      strobe_previous <= strobe;
    end
  end

  assign strobe_event = strobe & ~strobe_previous;


  // copy source
  // The images are hclk registers that stand still while the request is high, and
  // copy_recovery and copy_empty are held with the request. The copy register takes them
  // only while the synchronized request is seen.
  assign copy_pairing_index = copy_index - 6'd16;

  always_comb begin
    copy_source = '0;
    if (copy_index[5:4] == 2'b00) begin
      copy_source = copy_recovery ? committed_training[copy_index[3:0]] : shadow_training[copy_index[3:0]];
    end else begin
      copy_source[PAIRING_BITS-1:0] = copy_recovery ? committed_pairing[copy_pairing_index] : shadow_pairing[copy_pairing_index];
    end
    if (copy_empty) begin
      copy_source = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if ((copy_state == COPY_RUN) & request_seen) begin
      copy_data <= copy_source;
    end
  end

  // copy control
  assign start_recovery = (copy_state == COPY_IDLE) & ~tables_ready & request_seen & copy_recovery;
  assign start_commit = (copy_state == COPY_IDLE) & tables_ready & request_seen & ~copy_recovery & strobe_event & ~commit_armed;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state <= COPY_IDLE;
      copy_index <= 6'd0;
      copy_is_recovery <= 1'b0;
      copy_abandoned <= 1'b0;
      copy_write <= 1'b0;
      copy_write_index <= 6'd0;
      copy_bank <= 1'b0;
      copy_busy <= 1'b0;
      copy_acknowledge <= 1'b0;
      tables_ready <= 1'b0;
      current_bank <= 1'b0;
      commit_copying <= 1'b0;
      commit_armed <= 1'b0;
      commit_toggle <= 1'b0;
      commit_strobe_passed <= 1'b0;
    end else begin
      copy_write <= (copy_state == COPY_RUN);
      copy_write_index <= copy_index;

      case (copy_state)
        COPY_IDLE: begin
          copy_index <= 6'd0;
          copy_abandoned <= 1'b0;
          if (start_recovery) begin
            copy_state <= COPY_RUN;
            copy_is_recovery <= 1'b1;
            copy_bank <= current_bank;
            copy_busy <= 1'b1;
          end
          if (start_commit) begin
            copy_state <= COPY_RUN;
            copy_is_recovery <= 1'b0;
            copy_bank <= ~current_bank;
            copy_busy <= 1'b1;
            commit_copying <= 1'b1;
            commit_toggle <= ~strobe_toggle;
            commit_strobe_passed <= 1'b0;
          end
        end
        COPY_RUN: begin
          copy_index <= copy_index + 6'd1;
          if (!request_seen) begin
            copy_abandoned <= 1'b1;
          end
          if (copy_index == 6'd63) begin
            copy_state <= COPY_FINISH;
          end
        end
        COPY_FINISH: begin
          commit_copying <= 1'b0;
          if (copy_abandoned | ~request_seen) begin
            copy_state <= COPY_IDLE;
            copy_busy <= 1'b0;
          end else begin
            copy_state <= COPY_HOLD;
            copy_acknowledge <= 1'b1;
            if (copy_is_recovery) begin
              tables_ready <= 1'b1;
            end else begin
              commit_armed <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            copy_state <= COPY_IDLE;
            copy_acknowledge <= 1'b0;
            copy_busy <= 1'b0;
          end
        end
      endcase

      if (strobe_event & (commit_copying | commit_armed)) begin
        commit_strobe_passed <= 1'b1;
      end

      if (bank_switch) begin
        current_bank <= ~current_bank;
        commit_armed <= 1'b0;
        commit_strobe_passed <= 1'b0;
      end
    end
  end

  // active banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar entry = 0; entry < TRAINING_ENTRIES; entry++) begin : g_training
      logic                     write_clk;
      logic [SEQUENCE_BITS-1:0] value;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (copy_write & (copy_bank == 1'(bank)) & (copy_write_index == 6'(entry))),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        value <= copy_data;
      end

      assign bank_training[bank][entry] = value;
    end

    for (genvar entry = 0; entry < PAIRING_ENTRIES; entry++) begin : g_pairing
      logic                    write_clk;
      logic [PAIRING_BITS-1:0] value;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (copy_write & (copy_bank == 1'(bank)) & (copy_write_index == 6'(entry + TRAINING_ENTRIES))),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        value <= copy_data[PAIRING_BITS-1:0];
      end

      assign bank_pairing[bank][entry] = value;
    end
  end

  // bank choice
  // Only a burst that begins a slot may switch banks, and only if its first word came after
  // the strobe that took the commit: its stamp is the strobe toggle at the pins, and any
  // later strobe makes every such burst late enough. A burst never decides in a strobe
  // cycle, so a commit taken at that strobe is seen.
  assign commit_reached = lookup_begins & ((lookup_stamp == commit_toggle) | commit_strobe_passed);
  assign bank_free_to_use = tables_ready & ~strobe_event & ~(commit_copying & commit_reached);
  assign bank_switch = (lookup_state == LOOKUP_BANK) & bank_free_to_use & commit_armed & commit_reached;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_IDLE;
      lookup_bank <= 1'b0;
      lookup_done <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      lookup_done <= 1'b0;

      case (lookup_state)
        LOOKUP_IDLE: begin
          if (lookup_request) begin
            lookup_state <= LOOKUP_BANK;
          end
        end
        LOOKUP_BANK: begin
          if (bank_free_to_use) begin
            lookup_state <= LOOKUP_PAIR;
            lookup_bank <= current_bank ^ bank_switch;
          end
        end
        LOOKUP_PAIR: begin
          lookup_state <= LOOKUP_USER_0;
        end
        LOOKUP_USER_0: begin
          lookup_state <= LOOKUP_USER_1;
        end
        default: begin
          lookup_state <= LOOKUP_IDLE;
          lookup_done <= 1'b1;
          lookup_valid <= pairing[8];
        end
      endcase
    end
  end

  // table reads
  always_ff @(posedge core_clk) begin
    if (lookup_request & (lookup_state == LOOKUP_IDLE)) begin
      carrier <= lookup_carrier;
    end
  end

  assign pairing_selected = bank_pairing[lookup_bank][carrier];
  assign training_index = (lookup_state == LOOKUP_USER_0) ? pairing[7:4] : pairing[3:0];
  assign training_selected = bank_training[lookup_bank][training_index];

  always_ff @(posedge core_clk) begin
    if (lookup_state == LOOKUP_PAIR) begin
      pairing <= pairing_selected;
    end
    if (lookup_state == LOOKUP_USER_0) begin
      lookup_sequence_0 <= training_selected;
    end
    if (lookup_state == LOOKUP_USER_1) begin
      lookup_sequence_1 <= training_selected;
    end
  end

endmodule
