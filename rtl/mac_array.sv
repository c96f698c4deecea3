// LANES lanes of 12x12 signed multiply and 32-bit accumulate with a write-back chain.
// Each lane registers its product in the cycle after the operands and adds it into the
// accumulator one cycle later. The chain takes every accumulator at once on capture and
// then moves one lane up a cycle, so the accumulators reach the coefficient store one word
// a cycle from lane LANES-1 without a wide multiplexer.
module mac_array #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0][11:0] operand_a,
  input  logic [LANES-1:0][11:0] operand_b,
  input  logic [LANES-1:0]       operand_valid,
  input  logic [LANES-1:0]       accumulate_clear,
  output logic [LANES-1:0][23:0] product,
  output logic [LANES-1:0][31:0] accumulator,
  input  logic                   capture,
  input  logic                   shift,
  output logic [31:0]            chain_out
);

  logic [LANES-1:0]       product_valid;
  logic [LANES-1:0]       product_clear;
  logic [LANES-1:0][31:0] chain;
  logic                   chain_clock;

  // multiply stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_clear <= '0;
    end else begin
      product_valid <= operand_valid;
      product_clear <= operand_valid & accumulate_clear;
    end
  end

  // Checks count only once reset has been seen low, because the state before it is
  // undefined. Only the assertions read these flags, so synthesis drops them.
  logic reset_seen = 1'b0;
  logic reset_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    reset_before <= !rst_n;
  end

  // A lane's product loads only with its operands and its accumulator only with its product
  // (a clear always comes with a valid product), so each has a gate on that enable.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        product_clock;
    logic        accumulator_clock;
    logic [23:0] lane_product;
    logic [31:0] lane_accumulator;

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (operand_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock) begin
      lane_product <= $signed(operand_a[lane]) * $signed(operand_b[lane]);
    end

    // accumulate stage
    clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (product_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock or negedge rst_n) begin
      if (!rst_n) begin
        lane_accumulator <= '0;
      end else if (product_clear[lane]) begin
        lane_accumulator <= 32'($signed(lane_product));
      end else begin
        lane_accumulator <= lane_accumulator + 32'($signed(lane_product));
      end
    end

    assign product[lane] = lane_product;
    assign accumulator[lane] = lane_accumulator;

    // A gate left open changes nothing at the ports, so each register must hold after a
    // cycle whose enable was 0. The copies run on the free clock.
    logic        product_enable_before;
    logic        accumulator_enable_before;
    logic [23:0] product_before;
    logic [31:0] accumulator_before;

    always @(posedge clk) begin
      product_enable_before <= operand_valid[lane];
      accumulator_enable_before <= product_valid[lane];
      product_before <= lane_product;
      accumulator_before <= lane_accumulator;
      if (reset_seen && rst_n && !reset_before) begin
        if (!product_enable_before) begin
          assert (lane_product === product_before);
        end
        if (!accumulator_enable_before) begin
          assert (lane_accumulator === accumulator_before);
        end
      end
    end
  end

  // write-back chain
  // Every drain shifts the chain LANES times after its capture, so it holds zeros whenever
  // capture and shift are 0, and a hold check could not see its gate left open.
  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (capture || shift),
    .test_enable (scan_en),
    .gated_clk   (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    if (capture) begin
      chain <= accumulator;
    end else begin
      chain[0] <= '0;
      for (int lane = 1; lane < LANES; lane++) begin
        chain[lane] <= chain[lane - 1];
      end
    end
  end

  assign chain_out = chain[LANES-1];

endmodule
