// Cholesky solver for the widely linear MMSE weights.
module solver #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // job control
  input  logic                   start,
  output logic                   done,
  input  logic [4:0]             shift_a,
  input  logic [4:0]             shift_b,

  // write-back chain snoop
  input  logic                   snoop_valid,
  input  logic [7:0]             snoop_index,
  input  logic [31:0]            snoop_data,

  // mac_array lanes
  output logic [LANES-1:0][11:0] operand_a,
  output logic [LANES-1:0][11:0] operand_b,
  output logic [LANES-1:0]       operand_valid,
  output logic [LANES-1:0]       accumulate_clear,
  input  logic [LANES-1:0][23:0] product,
  input  logic [LANES-1:0][31:0] accumulator,

  // weight stream
  output logic                   weight_valid,
  output logic [4:0]             weight_index,
  output logic [11:0]            weight
);

  assign done = 1'b0;
  assign operand_a = '0;
  assign operand_b = '0;
  assign operand_valid = '0;
  assign accumulate_clear = '0;
  assign weight_valid = 1'b0;
  assign weight_index = '0;
  assign weight = '0;

endmodule
