// Two-port 256x32 memory on one sky130 1RW+1R macro, port 0 writes and port 1 reads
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
  logic        read_returning;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // The macro drives read data only after the falling edge of the read's second cycle and
  // leaves it undefined otherwise, so the register loads only when a read returns.
  always_ff @(posedge clk) begin
    read_returning <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      read_data <= macro_data;
    end
  end

  // Both ports act on the falling edge, so a read of the word being written is undefined.
  // Collisions count only once the user's reset has been seen low, because the state before
  // it is undefined. Only the assertion reads the flag, so synthesis drops it.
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
