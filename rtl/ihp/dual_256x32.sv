// Two-port 256x32 memory on the IHP dual-port macro, port A writes and port B reads
module dual_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // output register at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // The macro has no collision handling, so a read of the word being written returns
  // undefined data. Collisions count only once the user's reset has been seen low, because
  // the state before it is undefined. Only the assertion reads the flag, so synthesis
  // drops it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && write_enable && read_enable) begin
      assert (write_address != read_address);
    end
  end

endmodule
