// One-port 256x48 store on the IHP single-port macro
module store_256x48 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic [47:0] macro_data;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (~write_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // The macro's clock-to-output takes about 5.3 ns of the period at the slow corner, so
  // this register sits directly on its outputs. The macro holds its outputs between reads,
  // which keeps read_data until the next read returns.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
