// Memories and the gating cell as the mutant proofs see them. A read returns a free value
// (proof_read_value), which the proof gives both designs alike, so no memory contents are
// modelled. A read in a write cycle passes the written word through, as the kit's model does.

// What the proof pairs of one memory port. Nothing reads these signals, so without keep
// synthesis would drop the write path and the addresses before the pairing. A read in a write
// cycle returns the word at the write's address, so read_address is that of the other reads.
module proof_port #(
  parameter int WIDTH = 32
) (
  input logic             MEN,
  input logic             WEN,
  input logic             REN,
  input logic [7:0]       ADDR,
  input logic [WIDTH-1:0] DIN,
  input logic [WIDTH-1:0] BM
);

  (* keep *) logic             write_enable;
  (* keep *) logic [7:0]       write_address;
  (* keep *) logic [WIDTH-1:0] write_mask;
  (* keep *) logic [WIDTH-1:0] write_data;
  (* keep *) logic             read_enable;
  (* keep *) logic [7:0]       read_address;

  assign write_enable = MEN && WEN;
  assign write_address = write_enable ? ADDR : '0;
  assign write_mask = write_enable ? BM : '0;
  assign write_data = write_enable ? DIN & BM : '0;
  assign read_enable = MEN && REN;
  assign read_address = (read_enable && !WEN) ? ADDR : '0;

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  (* keep *) logic [47:0] proof_read_value;

  proof_port #(.WIDTH(48)) port_a (.MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN), .BM(A_BM));

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN) begin
      A_DOUT <= (proof_read_value & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && !A_WEN && A_REN) begin
      A_DOUT <= proof_read_value;
    end
  end

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  (* keep *) logic [31:0] proof_read_value_a;
  (* keep *) logic [31:0] proof_read_value_b;

  proof_port #(.WIDTH(32)) port_a (.MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN), .BM(A_BM));
  proof_port #(.WIDTH(32)) port_b (.MEN(B_MEN), .WEN(B_WEN), .REN(B_REN), .ADDR(B_ADDR), .DIN(B_DIN), .BM(B_BM));

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN) begin
      A_DOUT <= (proof_read_value_a & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && !A_WEN && A_REN) begin
      A_DOUT <= proof_read_value_a;
    end
  end

  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_WEN && B_REN) begin
      B_DOUT <= (proof_read_value_b & ~B_BM) | (B_DIN & B_BM);
    end else if (B_MEN && !B_WEN && B_REN) begin
      B_DOUT <= proof_read_value_b;
    end
  end

endmodule

// kept as a box, and its flops become enable flops in the proof
(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
endmodule
