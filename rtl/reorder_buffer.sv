// Soft-decision reorder buffer. Each engine's soft port ends in a two-entry skid buffer in
// the band, and a round-robin arbiter writes one word a cycle to its reservation's
// base + 29 x user + word in two 256x32 memories, while a counter per reservation tells when
// all 58 words are in. The oldest complete reservation is then read out in address order
// through register slices to a small FIFO at the east edge, which returns a read credit for
// every word it sends.
module reorder_buffer (
  input  logic             clk,
  input  logic             rst_early_n,
  input  logic             rst_n,

  input  logic [3:0]       soft_valid,
  output logic [3:0]       soft_ready,
  input  logic [3:0][31:0] soft_data,
  input  logic [3:0][4:0]  soft_word,
  input  logic [3:0][2:0]  soft_reservation,

  output logic             egress_valid,
  output logic [31:0]      egress_data,
  input  logic             egress_ready,

  output logic             reservation_freed,
  output logic             burst_completed
);

  localparam int ENGINES = 4;
  localparam int BURST_SOFT_WORDS = 58;
  localparam int USER_SOFT_WORDS = 29;
  localparam int FIFO_DEPTH = 8;

  // engine soft-port skid buffers
  logic [ENGINES-1:0]       skid_take;
  logic [ENGINES-1:0]       skid_head_valid;
  logic [ENGINES-1:0]       skid_spare_valid;
  logic [ENGINES-1:0]       skid_spare_next;
  logic [ENGINES-1:0]       skid_pop;
  logic [ENGINES-1:0][39:0] skid_head;
  logic [ENGINES-1:0][39:0] skid_spare;
  logic [ENGINES-1:0][39:0] skid_in;

  // write side
  logic [ENGINES-1:0]       grant;
  logic [1:0]               priority_engine;
  logic [1:0]               grant_index;
  logic                     select_valid;
  logic [39:0]              select_word;
  logic                     write_valid;
  logic [8:0]               write_address;
  logic [31:0]              write_data;
  logic [2:0]               write_reservation;
  logic [8:0]               select_address;
  logic [1:0]               write_enable;
  logic [7:0]               memory_write_address;
  logic [31:0]              memory_write_data;

  // read side
  logic [7:0][5:0]          word_count;
  logic [2:0]               head_reservation;
  logic                     reading;
  logic [5:0]               read_offset;
  logic [8:0]               read_address;
  logic [1:0]               read_enable;
  logic                     read_issue;
  logic                     read_final;
  logic                     read_final_issued;
  logic [7:0]               memory_read_address;
  logic [3:0]               credits;
  logic [1:0]               return_valid;
  logic [1:0]               return_macro;
  logic [1:0]               return_end;
  logic [1:0][31:0]         memory_data;

  // read data slices toward the east edge
  logic                     slice_valid [3];
  logic [31:0]              slice_data [3];

  // east-edge FIFO and output register
  logic [FIFO_DEPTH-1:0][31:0] fifo_data;
  logic [2:0]               fifo_write_pointer;
  logic [2:0]               fifo_read_pointer;
  logic [3:0]               fifo_count;
  logic                     fifo_push;
  logic                     fifo_pop;
  logic                     output_load;
  logic                     credit_return [2];
  logic                     freed [2];

  function automatic logic [8:0] reservation_base(input logic [2:0] reservation);
    return 9'(BURST_SOFT_WORDS) * 9'(reservation);
  endfunction

  // soft-port skid buffers
  for (genvar e = 0; e < ENGINES; e++) begin : g_skid
    assign skid_in[e] = {soft_reservation[e], soft_word[e], soft_data[e]};
    assign skid_take[e] = soft_valid[e] & soft_ready[e];
    assign skid_spare_next[e] = skid_spare_valid[e] ? ~skid_pop[e] : skid_take[e] & skid_head_valid[e] & ~skid_pop[e];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_head_valid[e] <= 1'b0;
        skid_spare_valid[e] <= 1'b0;
        soft_ready[e] <= 1'b0;
      end else begin
        if (skid_pop[e] | ~skid_head_valid[e]) begin
          skid_head_valid[e] <= skid_spare_valid[e] | skid_take[e];
        end
        skid_spare_valid[e] <= skid_spare_next[e];
        soft_ready[e] <= ~skid_spare_next[e];
      end
    end

    always_ff @(posedge clk) begin
      if (skid_pop[e] | ~skid_head_valid[e]) begin
        skid_head[e] <= skid_spare_valid[e] ? skid_spare[e] : skid_in[e];
      end
      if (~skid_spare_valid[e]) begin
        skid_spare[e] <= skid_in[e];
      end
    end
  end

  // round-robin arbitration, the engine after the last one granted first
  always_comb begin
    grant = '0;
    grant_index = priority_engine;
    for (int step = ENGINES - 1; step >= 0; step--) begin
      if (skid_head_valid[2'(priority_engine + 2'(step))]) begin
        grant_index = 2'(priority_engine + 2'(step));
      end
    end
    select_valid = |skid_head_valid;
    if (select_valid) begin
      grant[grant_index] = 1'b1;
    end
    select_word = skid_head[grant_index];
  end

  assign skid_pop = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_engine <= 2'd0;
    end else if (select_valid) begin
      priority_engine <= grant_index + 2'd1;
    end
  end

  // word address: base + 29 x user + word
  assign select_address = reservation_base(select_word[39:37])
                        + (select_word[30] ? 9'(USER_SOFT_WORDS) : 9'd0)
                        + 9'(select_word[36:32]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      write_address <= select_address;
      write_data <= select_word[31:0];
      write_reservation <= select_word[39:37];
    end
  end

  // memory write and word count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 2'b00;
    end else begin
      write_enable[0] <= write_valid & ~write_address[8];
      write_enable[1] <= write_valid & write_address[8];
    end
  end

  always_ff @(posedge clk) begin
    memory_write_address <= write_address[7:0];
    memory_write_data <= write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (read_final & (head_reservation == 3'(r))) begin
          word_count[r] <= 6'd0;
        end else if (write_valid & (write_reservation == 3'(r))) begin
          word_count[r] <= word_count[r] + 6'd1;
        end
      end
    end
  end

  // in-order release of the oldest reservation
  assign read_issue = reading & (credits != 4'd0);
  assign read_final = read_issue & (read_offset == 6'(BURST_SOFT_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_reservation <= 3'd0;
      reading <= 1'b0;
      read_offset <= 6'd0;
      read_address <= 9'd0;
    end else begin
      if (~reading & (word_count[head_reservation] == 6'(BURST_SOFT_WORDS))) begin
        reading <= 1'b1;
        read_offset <= 6'd0;
        read_address <= reservation_base(head_reservation);
      end
      if (read_issue) begin
        read_offset <= read_offset + 6'd1;
        read_address <= read_address + 9'd1;
      end
      if (read_final) begin
        reading <= 1'b0;
        head_reservation <= head_reservation + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      return_valid <= 2'b00;
      return_end <= 2'b00;
    end else begin
      read_enable[0] <= read_issue & ~read_address[8];
      read_enable[1] <= read_issue & read_address[8];
      return_valid <= {return_valid[0], |read_enable};
      return_end <= {return_end[0], read_final_issued};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_final_issued <= 1'b0;
    end else begin
      read_final_issued <= read_final;
    end
  end

  always_ff @(posedge clk) begin
    memory_read_address <= read_address[7:0];
    return_macro <= {return_macro[0], read_enable[1]};
  end

  for (genvar m = 0; m < 2; m++) begin : g_memory
    dual_256x32 u_memory (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (write_enable[m]),
      .write_address (memory_write_address),
      .write_data    (memory_write_data),
      .read_enable   (read_enable[m]),
      .read_address  (memory_read_address),
      .read_data     (memory_data[m])
    );
  end

  // Read credits stand for free FIFO places, so the words in flight never overflow it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(FIFO_DEPTH);
    end else begin
      credits <= credits - {3'd0, read_issue} + {3'd0, credit_return[1]};
    end
  end

  // The read data crosses to the east edge through three registers. The engine marks the
  // word it sent last, which need not be the last in address order, so bit 31 is set here on
  // the burst's final word instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid[0] <= 1'b0;
      slice_valid[1] <= 1'b0;
      slice_valid[2] <= 1'b0;
    end else begin
      slice_valid[0] <= return_valid[1];
      slice_valid[1] <= slice_valid[0];
      slice_valid[2] <= slice_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    slice_data[0] <= {return_end[1], memory_data[return_macro[1]][30:0]};
    slice_data[1] <= slice_data[0];
    slice_data[2] <= slice_data[1];
  end

  // east-edge FIFO
  assign fifo_push = slice_valid[2];
  assign output_load = egress_ready | ~egress_valid;
  assign fifo_pop = output_load & (fifo_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 3'd0;
      fifo_read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_write_pointer] <= slice_data[2];
    end
  end

  // egress output register, enabled by egress_ready at the pin
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      egress_valid <= 1'b0;
    end else if (output_load) begin
      egress_valid <= fifo_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      egress_data <= fifo_data[fifo_read_pointer];
    end
  end

  // credit and release returns toward the south pocket and the band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return[0] <= 1'b0;
      credit_return[1] <= 1'b0;
      freed[0] <= 1'b0;
      freed[1] <= 1'b0;
    end else begin
      credit_return[0] <= fifo_pop;
      credit_return[1] <= credit_return[0];
      freed[0] <= egress_valid & egress_ready & egress_data[31];
      freed[1] <= freed[0];
    end
  end

  assign reservation_freed = freed[1];
  assign burst_completed = freed[0];

endmodule
