// One-port 256x48 store on two sky130 1RW+1R 32x256 macros, 48 bits over 64
module store_256x48 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic [31:0] low_data;
  logic [31:0] high_data;
  logic        read_returning;

  // bits 31:0
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write_enable),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data[31:0]),
    .dout0  (low_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // bits 47:32, upper two bytes never written
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write_enable),
    .wmask0 (4'b0011),
    .addr0  (address),
    .din0   ({16'd0, write_data[47:32]}),
    .dout0  (high_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // These macros drive their outputs only after the falling edge of a read's second cycle
  // and leave them undefined otherwise, so the register loads only when a read returns.
  always_ff @(posedge clk) begin
    read_returning <= enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      read_data <= {high_data[15:0], low_data};
    end
  end

endmodule
