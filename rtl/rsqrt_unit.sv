// Reciprocal square root of a pivot, with its own 12x12 multiplier.
// The pivot is raised to the floor, shifted left by an even count into [2^14, 2^16),
// and a table seed is refined by one Newton step in two multiplies. Between roots the
// multiplier takes outside operands, which the back substitution uses.
module rsqrt_unit #(
  parameter int PIVOT_FLOOR = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic signed [15:0] pivot,
  output logic               root_soon,
  output logic               root_valid,
  output logic [11:0]        root,
  output logic [2:0]         half_shift,

  input  logic signed [11:0] multiply_a,
  input  logic signed [11:0] multiply_b,
  output logic signed [23:0] product
);

  typedef enum logic [2:0] {
    IDLE,
    SEED,
    SQUARE,
    ERROR,
    CORRECT,
    RESULT
  } state_t;

  localparam logic signed [15:0] FLOOR = 16'(PIVOT_FLOOR);

  state_t state;

  logic [15:0] guarded;
  logic [3:0]  shift_pairs;
  logic [15:0] normal;
  logic [15:0] normal_q;
  logic [2:0]  half_q;
  logic [11:0] seed;
  logic [11:0] square;
  logic [11:0] seed_q;
  logic [11:0] square_q;
  logic [11:0] normal_short_q;
  logic signed [11:0] error_q;
  logic signed [23:0] deviation;
  logic signed [11:0] error_value;
  logic signed [12:0] corrected;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;

  // pivot guard and normalization
  assign guarded = (pivot < FLOOR) ? FLOOR : pivot;

  always_comb begin
    shift_pairs = 4'd0;
    for (int pair = 1; pair <= 7; pair++) begin
      if ((guarded >> (16 - 2 * pair)) == '0) begin
        shift_pairs = 4'(pair);
      end
    end
  end

  assign normal = guarded << (2 * shift_pairs);

  rsqrt_seed u_seed (
    .index  (normal_q[15:10]),
    .seed   (seed),
    .square (square)
  );

  // Newton step
  assign deviation = product - 24'sd1048576;
  assign error_value = (deviation >= 24'sd32760) ? 12'sd2047 :
                       (deviation < -24'sd32776) ? -12'sd2048 :
                       12'(24'(deviation + 24'sd8) >>> 4);
  assign corrected = 13'($signed({1'b0, seed_q})) - 13'(24'(product + 24'sd65536) >>> 17);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: state <= start ? SEED : IDLE;
        SEED: state <= SQUARE;
        SQUARE: state <= ERROR;
        ERROR: state <= CORRECT;
        CORRECT: state <= RESULT;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      normal_q <= normal;
      half_q <= 3'(shift_pairs);
    end

    if (state == SEED) begin
      seed_q <= seed;
      square_q <= square;
      normal_short_q <= (normal_q >= 16'hFFF0) ? 12'd2047 : 12'((normal_q + 16'd16) >> 5);
    end

    if (state == ERROR) begin
      error_q <= error_value;
    end
  end

  // The root leaves unregistered, and the broadcast registers beside the lanes take it.
  assign root = (corrected > 13'sd2047) ? 12'd2047 : (corrected < 13'sd1024) ? 12'd1024 : 12'(corrected);
  assign half_shift = half_q;
  assign root_valid = state == RESULT;
  assign root_soon = state == SQUARE;

  // shared multiplier
  always_comb begin
    operand_a = multiply_a;
    operand_b = multiply_b;
    if (state == SQUARE) begin
      operand_a = $signed(normal_short_q);
      operand_b = $signed(square_q);
    end else if (state == CORRECT) begin
      operand_a = $signed(seed_q);
      operand_b = error_q;
    end
  end

  always_ff @(posedge clk) begin
    product <= operand_a * operand_b;
  end

endmodule
