// AHB-Lite slave on hclk for the identification, control, status and counter registers and
// the shadow tables. The address phase is decoded straight from the pins into the response
// registers, so writes and IDLE take no wait state, reads take one, and ERROR is the usual
// two-cycle response. It also runs the hclk side of the table copy handshake and of the
// counter snapshot, with every core_clk level synchronized here.
module ahb_slave #(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        shadow_write,
  output logic [5:0]  shadow_write_index,
  output logic [25:0] shadow_write_data,
  output logic [5:0]  shadow_read_index,
  input  logic [25:0] shadow_read_data,
  output logic        commit_image,

  output logic        copy_request,
  output logic        copy_recovery,
  output logic        copy_empty,
  input  logic        copy_acknowledge,
  input  logic        copy_busy,
  input  logic        tables_ready,

  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_accepted,
  input  logic [31:0] snapshot_completed,
  input  logic [15:0] snapshot_padded,
  input  logic [15:0] snapshot_bad_carrier,
  input  logic [15:0] snapshot_unpaired,
  input  logic [15:0] snapshot_dropped,
  input  logic [15:0] snapshot_mismatched,
  input  logic [15:0] snapshot_burst_cycles,
  input  logic [3:0]  snapshot_overflow
);

  localparam logic [31:0] IDENTIFICATION = 32'h5641_4D02;
  localparam logic [7:0] ENGINES = 8'd4;
  localparam logic [7:0] CARRIERS = 8'd48;

  // word index of the control registers (haddr[11:2])
  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CAPABILITY = 10'h001;
  localparam logic [9:0] INDEX_COMMIT = 10'h002;
  localparam logic [9:0] INDEX_SNAPSHOT = 10'h003;
  localparam logic [9:0] INDEX_STATUS = 10'h004;
  localparam logic [9:0] INDEX_ENGINE_STATUS = 10'h018;

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_COMMIT,
    COPY_RECOVERY,
    COPY_RELEASE
  } copy_state_t;

  logic        acknowledge_seen;
  logic        copy_busy_seen;
  logic        tables_ready_seen;
  logic        core_running;
  logic        core_reset_draining;
  logic        core_in_reset;
  logic        core_ready;
  logic        core_ready_now;
  logic        recovery_start;
  logic        handshake_busy;
  logic        snapshot_acknowledge_seen;

  logic        transfer;
  logic        word_access;
  logic [9:0]  address_index;
  logic        address_control;
  logic        address_counter;
  logic        address_engine_status;
  logic        address_training;
  logic        address_pairing;
  logic        address_mapped;
  logic        shadow_locked;
  logic        commit_locked;
  logic        read_error;
  logic        write_error;
  logic        access_error;

  logic        write_phase;
  logic        read_phase;
  logic        error_phase;
  logic [9:0]  access_index;
  logic        access_training;
  logic        access_pairing;
  logic        commit_write;
  logic        snapshot_write;
  logic        status_write;
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic [31:0] status_value;
  logic [31:0] engine_status_value;

  copy_state_t copy_state;
  logic        commit_pending;
  logic        committed_valid;
  logic        core_reset;
  logic        snapshot_pending;
  logic        snapshot_valid;

  // core_clk levels
  // acknowledge and copy_busy start at 1 after hresetn, and tables_ready at 0, so nothing
  // that touches the core's copy is taken until the core's real state has come through.
  synchronizer #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (copy_acknowledge),
    .q     (acknowledge_seen)
  );

  synchronizer #(.RESET_VALUE(1'b1)) u_copy_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (copy_busy),
    .q     (copy_busy_seen)
  );

  synchronizer u_tables_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (tables_ready),
    .q     (tables_ready_seen)
  );

  synchronizer #(.RESET_VALUE(1'b1)) u_snapshot_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_seen)
  );

  // core reset as hclk sees it
  // core_rst_n clears core_running at once, so core-side requests get ERROR from the moment
  // the reset is asserted. The core's tables_ready falls only a few edges later and takes
  // two more here, so after a short pulse the flag is held until tables_ready_seen is 0.
  synchronizer u_core_reset_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_running)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_reset_draining <= 1'b0;
    end else if (!core_running) begin
      core_reset_draining <= 1'b1;
    end else if (!tables_ready_seen) begin
      core_reset_draining <= 1'b0;
    end
  end

  assign core_in_reset = ~core_running | core_reset_draining;

  // address phase decode from the pins
  assign transfer = hsel & htrans[1] & hready;
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign address_index = haddr[11:2];
  assign address_control = (address_index <= INDEX_STATUS);
  assign address_counter = (haddr[11:5] == 7'b0000_010);
  assign address_engine_status = (address_index == INDEX_ENGINE_STATUS);
  assign address_training = (haddr[11:6] == 6'b0001_00);
  assign address_pairing = (haddr[11:8] == 4'h2) & (haddr[7:6] != 2'b11);
  assign address_mapped = address_control | address_counter | address_engine_status | address_training | address_pairing;

  assign shadow_locked = commit_pending | handshake_busy | commit_write;
  assign commit_locked = (copy_state != COPY_IDLE) | commit_write | handshake_busy | ~core_ready_now;

  assign read_error = (address_counter | address_engine_status) & ~snapshot_valid;

  always_comb begin
    write_error = 1'b0;
    if (address_counter | address_engine_status) begin
      write_error = 1'b1;
    end
    if ((address_index == INDEX_ID) | (address_index == INDEX_CAPABILITY)) begin
      write_error = 1'b1;
    end
    if ((address_training | address_pairing) & shadow_locked) begin
      write_error = 1'b1;
    end
    if ((address_index == INDEX_COMMIT) & commit_locked) begin
      write_error = 1'b1;
    end
    if ((address_index == INDEX_SNAPSHOT) & ~core_ready_now) begin
      write_error = 1'b1;
    end
  end

  assign access_error = ~word_access | ~address_mapped | (hwrite ? write_error : read_error);

  // response registers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      error_phase <= 1'b0;
    end else begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      error_phase <= 1'b0;
      if (transfer) begin
        if (access_error) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
          error_phase <= 1'b1;
        end else if (hwrite) begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          write_phase <= 1'b1;
        end else begin
          hreadyout <= 1'b0;
          hresp <= 1'b0;
          read_phase <= 1'b1;
        end
      end else if (error_phase) begin
        hreadyout <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      access_index <= address_index;
    end
  end

  // data phase decode
  assign access_training = (access_index[9:4] == 6'b0001_00);
  assign access_pairing = (access_index[9:6] == 4'h2);
  assign commit_write = write_phase & (access_index == INDEX_COMMIT);
  assign snapshot_write = write_phase & (access_index == INDEX_SNAPSHOT);
  assign status_write = write_phase & (access_index == INDEX_STATUS);

  // shadow table port
  always_comb begin
    shadow_read_index = {2'b00, access_index[3:0]};
    if (access_pairing) begin
      shadow_read_index = access_index[5:0] + 6'd16;
    end
  end

  assign shadow_write = write_phase & (access_training | access_pairing);
  assign shadow_write_index = shadow_read_index;
  assign shadow_write_data = hwdata[25:0];

  // copy handshake
  assign recovery_start = (copy_state == COPY_IDLE) & ~commit_write & ~tables_ready_seen & ~acknowledge_seen & ~copy_busy_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      copy_state <= COPY_IDLE;
      copy_request <= 1'b0;
      copy_recovery <= 1'b0;
      copy_empty <= 1'b0;
      committed_valid <= 1'b0;
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (commit_write) begin
            copy_state <= COPY_COMMIT;
            copy_request <= 1'b1;
            copy_recovery <= 1'b0;
            copy_empty <= 1'b0;
          end else if (recovery_start) begin
            copy_state <= COPY_RECOVERY;
            copy_request <= 1'b1;
            copy_recovery <= 1'b1;
            copy_empty <= ~committed_valid;
          end
        end
        COPY_COMMIT: begin
          if (acknowledge_seen) begin
            copy_state <= COPY_RELEASE;
            copy_request <= 1'b0;
            committed_valid <= 1'b1;
          end else if (~tables_ready_seen) begin
            copy_state <= COPY_RELEASE;
            copy_request <= 1'b0;
          end
        end
        COPY_RECOVERY: begin
          if (acknowledge_seen) begin
            copy_state <= COPY_RELEASE;
            copy_request <= 1'b0;
          end
        end
        default: begin
          if (~acknowledge_seen & ~copy_busy_seen) begin
            copy_state <= COPY_IDLE;
          end
        end
      endcase
    end
  end

  assign commit_pending = (copy_state == COPY_COMMIT);
  assign commit_image = commit_pending & acknowledge_seen;
  assign handshake_busy = copy_busy_seen | acknowledge_seen | (copy_state == COPY_RELEASE);

  // core ready once its recovery handshake has ended
  assign core_ready_now = tables_ready_seen & ~core_in_reset & (core_ready | (~acknowledge_seen & ~copy_busy_seen & ((copy_state == COPY_IDLE) | (copy_state == COPY_RELEASE))));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_ready_now;
    end
  end

  // core reset record
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_reset <= 1'b0;
    end else begin
      if (status_write & hwdata[4]) begin
        core_reset <= 1'b0;
      end
      if (recovery_start) begin
        core_reset <= 1'b1;
      end
    end
  end

  // snapshot handshake
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (snapshot_request & snapshot_acknowledge_seen) begin
        snapshot_request <= 1'b0;
        snapshot_pending <= 1'b0;
        snapshot_valid <= 1'b1;
      end else if (snapshot_pending & ~snapshot_acknowledge_seen) begin
        snapshot_request <= 1'b1;
      end
      if (snapshot_write) begin
        snapshot_pending <= 1'b1;
        snapshot_valid <= 1'b0;
      end
    end
  end

  // read data
  // The snapshot values are core_clk registers. They stand still while snapshot_valid is 1,
  // and are masked otherwise, so nothing that moves reaches hrdata.
  always_comb begin
    counter_value = 32'd0;
    case (access_index[2:0])
      3'd0: counter_value = snapshot_accepted;
      3'd1: counter_value = snapshot_completed;
      3'd2: counter_value[15:0] = snapshot_padded;
      3'd3: counter_value[15:0] = snapshot_bad_carrier;
      3'd4: counter_value[15:0] = snapshot_unpaired;
      3'd5: counter_value[15:0] = snapshot_dropped;
      3'd6: counter_value[15:0] = snapshot_mismatched;
      default: counter_value[15:0] = snapshot_burst_cycles;
    endcase
    if (!snapshot_valid) begin
      counter_value = 32'd0;
    end
  end

  assign engine_status_value = snapshot_valid ? {28'd0, snapshot_overflow} : 32'd0;

  assign status_value = {25'd0, snapshot_valid, snapshot_pending, core_reset, core_ready_now, committed_valid, handshake_busy, commit_pending};

  always_comb begin
    read_value = 32'd0;
    if (access_training | access_pairing) begin
      read_value[25:0] = shadow_read_data;
    end else if (access_index[9:3] == 7'd2) begin
      read_value = counter_value;
    end else if (access_index == INDEX_ENGINE_STATUS) begin
      read_value = engine_status_value;
    end else begin
      case (access_index[2:0])
        3'd0: read_value = IDENTIFICATION;
        3'd1: read_value = {8'd0, CARRIERS, 8'(LANES), ENGINES};
        3'd4: read_value = status_value;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (read_phase) begin
      hrdata <= read_value;
    end
  end

endmodule
