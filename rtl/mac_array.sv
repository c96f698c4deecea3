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

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (operand_valid[lane]) begin
        product[lane] <= $signed(operand_a[lane]) * $signed(operand_b[lane]);
      end
    end
  end

  // accumulate stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (product_clear[lane]) begin
          accumulator[lane] <= 32'($signed(product[lane]));
        end else if (product_valid[lane]) begin
          accumulator[lane] <= accumulator[lane] + 32'($signed(product[lane]));
        end
      end
    end
  end

  // write-back chain
  always_ff @(posedge clk) begin
    if (capture) begin
      chain <= accumulator;
    end else if (shift) begin
      chain[0] <= '0;
      for (int lane = 1; lane < LANES; lane++) begin
        chain[lane] <= chain[lane - 1];
      end
    end
  end

  assign chain_out = chain[LANES-1];

endmodule
