// West-edge ingress. Words are taken at the pins into a two-entry skid buffer, so that
// ingress_ready leaves a register and one word in flight always has a place. A framing state
// machine behind it cuts the stream into bursts of exactly 156 samples: the first word of a
// burst waits at the head until the scheduler issues its job or drops the burst, a short
// burst is padded with zero words, and stray or surplus words and bursts on carriers above
// 47 are dropped here. Each first word is also marked at the pins with whether it begins a
// slot and with the strobes seen so far, which the table lookup needs.
module ingress_port (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        rst_n,

  input  logic        ingress_valid,
  input  logic [47:0] ingress_data,
  input  logic [7:0]  ingress_tag,
  output logic        ingress_ready,

  input  logic        strobe,
  input  logic        burst_waiting,
  output logic        strobe_toggle,

  input  logic        accept_allowed,
  input  logic        tables_ready,
  output logic        start_valid,
  output logic [5:0]  start_carrier,
  output logic        start_begins,
  output logic        start_stamp,
  input  logic        start_accept,
  input  logic        start_drop,

  output logic        sample_valid,
  output logic [47:0] sample_data,

  output logic        burst_padded,
  output logic        burst_bad_carrier,
  output logic        word_dropped,
  output logic        word_mismatched
);

  localparam int BURST_WORDS = 156;
  localparam int CARRIERS = 48;

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    DISCARD,
    PAD
  } frame_state_t;

  logic        take;
  logic        head_valid;
  logic [47:0] head_data;
  logic [7:0]  head_tag;
  logic [1:0]  head_mark;
  logic        spare_valid;
  logic [47:0] spare_data;
  logic [7:0]  spare_tag;
  logic [1:0]  spare_mark;
  logic [1:0]  take_mark;
  logic        spare_next;
  logic        head_pop;

  frame_state_t state;
  frame_state_t state_next;
  logic [7:0]   word_count;
  logic         count_step;
  logic         count_last;
  logic [5:0]   carrier;
  logic         head_first;
  logic         head_bad_carrier;
  logic         emit;
  logic         accept_seen;
  logic         drop_seen;
  logic         ready_next;

  logic         offer_first;
  logic         take_first;
  logic         idle_strobe;
  logic         phase_known;
  logic         current_parity;
  logic         learn;
  logic         late;
  logic         begins;
  logic         strobe_previous;
  logic         strobe_event;
  logic         offer_held;
  logic [1:0]   offer_mark;
  logic [1:0]   offer_strobes;
  logic         offer_waited;
  logic         stream_started;
  logic         stream_parity;
  logic [5:0]   stream_carrier;
  logic [1:0]   slot_strobes;
  logic [1:0]   start_strobes;
  logic         start_clean;
  logic         start_waited;

  // skid buffer at the pins
  assign take = ingress_valid & ingress_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_pop | ~head_valid) begin
        head_valid <= spare_valid | take;
      end
      spare_valid <= spare_next;
    end
  end

  assign spare_next = spare_valid ? ~head_pop : take & head_valid & ~head_pop;

  always_ff @(posedge clk) begin
    if (head_pop | ~head_valid) begin
      head_data <= spare_valid ? spare_data : ingress_data;
      head_tag <= spare_valid ? spare_tag : ingress_tag;
      head_mark <= spare_valid ? spare_mark : take_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (~spare_valid) begin
      spare_data <= ingress_data;
      spare_tag <= ingress_tag;
      spare_mark <= take_mark;
    end
  end

  // slot starts, judged at the pins
  // A first word begins a slot at a parity change, at a carrier that is not above the last
  // one, or two strobes after a slot began cleanly with no engine wait since, because no
  // burst of that slot can be so late. The first burst after a reset may itself be a late
  // one, so its start is not clean. Each first word is judged, and stamped with the strobe
  // toggle of its slot, in the first cycle in which it is offered, since the sender holds it
  // while ingress_ready is 0. Our own waits can still push a slot's first burst past the
  // next strobe, so the current slot's parity is learned from a slot that begins after a
  // strobe at which the sender offered nothing, and a slot of the other parity then gets
  // the toggle of the strobe before.
  assign strobe_event = strobe & ~strobe_previous;
  assign offer_first = ingress_valid & ingress_tag[7] & (ingress_tag[5:0] < 6'(CARRIERS));
  assign take_first = offer_first & ingress_ready;
  assign begins = ~stream_started | (ingress_tag[6] != stream_parity) | (ingress_tag[5:0] <= stream_carrier)
                | ((slot_strobes == 2'd2) & start_clean & ~start_waited);
  assign late = begins & phase_known & ~learn & (ingress_tag[6] != current_parity);
  assign learn = begins & stream_started & idle_strobe;
  assign take_mark = offer_held ? offer_mark : {strobe_toggle ^ late, begins};

  always_comb begin
    start_strobes = {1'b0, strobe_event};
    if (offer_held) begin
      start_strobes = offer_strobes;
      if (strobe_event & (offer_strobes != 2'd2)) begin
        start_strobes = offer_strobes + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_previous <= 1'b0;
      strobe_toggle <= 1'b0;
      idle_strobe <= 1'b0;
      phase_known <= 1'b0;
      current_parity <= 1'b0;
      offer_held <= 1'b0;
      offer_mark <= 2'd0;
      offer_strobes <= 2'd0;
      offer_waited <= 1'b0;
      stream_started <= 1'b0;
      stream_parity <= 1'b0;
      stream_carrier <= 6'd0;
      slot_strobes <= 2'd0;
      start_clean <= 1'b0;
      start_waited <= 1'b0;
    end else begin
      strobe_previous <= strobe;
      if (strobe_event) begin
        idle_strobe <= ~ingress_valid;
      end
      if (offer_first & ~offer_held & learn) begin
        phase_known <= 1'b1;
        current_parity <= ingress_tag[6] ^ strobe_event;
      end else if (strobe_event) begin
        current_parity <= ~current_parity;
      end
      if (burst_waiting) begin
        start_waited <= 1'b1;
        offer_waited <= 1'b1;
      end
      if (strobe_event) begin
        strobe_toggle <= ~strobe_toggle;
        if (slot_strobes != 2'd2) begin
          slot_strobes <= slot_strobes + 2'd1;
        end
        if (offer_strobes != 2'd2) begin
          offer_strobes <= offer_strobes + 2'd1;
        end
      end
      if (offer_first & ~ingress_ready & ~offer_held) begin
        offer_held <= 1'b1;
        offer_mark <= {strobe_toggle ^ late, begins};
        offer_strobes <= {1'b0, strobe_event};
        offer_waited <= burst_waiting;
      end
      if (take_first) begin
        offer_held <= 1'b0;
        stream_started <= 1'b1;
        stream_parity <= ingress_tag[6];
        stream_carrier <= ingress_tag[5:0];
        if (take_mark[0]) begin
          slot_strobes <= start_strobes;
          start_clean <= stream_started;
          start_waited <= burst_waiting | (offer_held & offer_waited);
        end
      end
    end
  end

  // The scheduler's answer comes across the band and is registered here before it moves the
  // 56-bit head, so the scheduler keeps clear of start_valid for one more cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_seen <= 1'b0;
      drop_seen <= 1'b0;
    end else begin
      accept_seen <= start_accept;
      drop_seen <= start_drop;
    end
  end

  // burst framing
  assign head_first = head_tag[7];
  assign count_last = word_count == 8'(BURST_WORDS - 1);

  assign head_bad_carrier = head_tag[5:0] >= 6'(CARRIERS);
  assign start_valid = head_valid & head_first & ~head_bad_carrier & (state == IDLE);
  assign start_carrier = head_tag[5:0];
  assign start_begins = head_mark[0];
  assign start_stamp = head_mark[1];

  always_comb begin
    state_next = state;
    head_pop = 1'b0;
    emit = 1'b0;
    count_step = 1'b0;
    case (state)
      IDLE: begin
        if (head_valid & ~head_first) begin
          head_pop = 1'b1;
        end
        if (start_valid & accept_seen) begin
          head_pop = 1'b1;
          emit = 1'b1;
          state_next = OPEN;
        end
        if ((start_valid & drop_seen) | (head_valid & head_first & head_bad_carrier)) begin
          head_pop = 1'b1;
          state_next = DISCARD;
        end
      end
      OPEN: begin
        if (head_valid & head_first) begin
          state_next = PAD;
        end
        if (head_valid & ~head_first) begin
          head_pop = 1'b1;
          emit = 1'b1;
          count_step = 1'b1;
          if (count_last) begin
            state_next = IDLE;
          end
        end
      end
      DISCARD: begin
        if (head_valid & head_first) begin
          state_next = IDLE;
        end
        if (head_valid & ~head_first) begin
          head_pop = 1'b1;
          count_step = 1'b1;
          if (count_last) begin
            state_next = IDLE;
          end
        end
      end
      default: begin
        emit = 1'b1;
        count_step = 1'b1;
        if (count_last) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word_count <= 8'd0;
    end else begin
      state <= state_next;
      if (head_pop & (state == IDLE)) begin
        word_count <= 8'd1;
      end else if (count_step) begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid & accept_seen) begin
      carrier <= head_tag[5:0];
    end
  end

  // sample stream, zero words while padding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      sample_data <= (state == PAD) ? 48'd0 : head_data;
    end
  end

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_dropped <= 1'b0;
      burst_padded <= 1'b0;
      burst_bad_carrier <= 1'b0;
      word_mismatched <= 1'b0;
    end else begin
      word_dropped <= (state == IDLE) & head_valid & ~head_first;
      burst_padded <= (state == OPEN) & head_valid & head_first;
      burst_bad_carrier <= (state == IDLE) & head_valid & head_first & head_bad_carrier;
      word_mismatched <= (state == OPEN) & head_valid & ~head_first & (head_tag[5:0] != carrier);
    end
  end

  // ready leaves a register
  // The engine and reservation check holds only words that can open a burst. The words of a
  // burst already given to an engine, or being dropped, keep flowing, so the burst that took
  // the last reservation fills its store while the other seven are in flight.
  assign ready_next = rst_early_n
                    & ~spare_next
                    & (state_next != PAD)
                    & (accept_allowed | (state_next == OPEN) | (state_next == DISCARD))
                    & tables_ready;

  always_ff @(posedge clk) begin
    ingress_ready <= ready_next;
  end

endmodule
