// Equalizer: 20-tap filter on the MAC lanes, four-state Viterbi, traceback and soft output.
module equalizer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // job control
  input  logic                   start,
  input  logic                   user,
  input  logic [25:0]            training_sequence,
  input  logic [7:0]             weight_base,
  output logic                   done,

  // sample store read port
  output logic                   sample_read_enable,
  output logic [7:0]             sample_read_address,
  input  logic [47:0]            sample_read_data,

  // coefficient store read port
  output logic                   weight_read_enable,
  output logic [7:0]             weight_read_address,
  input  logic [31:0]            weight_read_data,

  // mac_array lanes
  output logic [LANES-1:0][11:0] operand_a,
  output logic [LANES-1:0][11:0] operand_b,
  output logic [LANES-1:0]       operand_valid,
  output logic [LANES-1:0]       accumulate_clear,
  input  logic [LANES-1:0][31:0] accumulator,

  // trellis store port
  output logic                   trellis_enable,
  output logic                   trellis_write_enable,
  output logic [7:0]             trellis_address,
  output logic [47:0]            trellis_write_data,
  input  logic [47:0]            trellis_read_data,

  // decisions for the canceller
  output logic                   decision_valid,
  output logic [7:0]             decision_index,
  output logic                   decision_bit,

  // soft words
  output logic                   soft_valid,
  input  logic                   soft_ready,
  output logic [23:0]            soft_data,
  output logic [4:0]             soft_word,
  output logic                   soft_user
);

  assign done = 1'b0;
  assign sample_read_enable = 1'b0;
  assign sample_read_address = '0;
  assign weight_read_enable = 1'b0;
  assign weight_read_address = '0;
  assign operand_a = '0;
  assign operand_b = '0;
  assign operand_valid = '0;
  assign accumulate_clear = '0;
  assign trellis_enable = 1'b0;
  assign trellis_write_enable = 1'b0;
  assign trellis_address = '0;
  assign trellis_write_data = '0;
  assign decision_valid = 1'b0;
  assign decision_index = '0;
  assign decision_bit = 1'b0;
  assign soft_valid = 1'b0;
  assign soft_data = '0;
  assign soft_word = '0;
  assign soft_user = 1'b0;

endmodule
