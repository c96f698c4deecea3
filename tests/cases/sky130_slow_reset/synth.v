// Reference netlist stand-in whose core reset reaches its registers through 16 delay cells, too late for recovery at 85 MHz
module vamos_canceller (
  input core_clk,
  input core_rst_n,
  input hclk,
  input hresetn,
  input ingress_valid,
  output ingress_ready,
  input [47:0] ingress_data,
  input [7:0] ingress_tag,
  output egress_valid,
  input egress_ready,
  output [31:0] egress_data,
  input slot_strobe,
  input hsel,
  input [11:0] haddr,
  input [1:0] htrans,
  input hwrite,
  input [2:0] hsize,
  input [31:0] hwdata,
  input hready,
  output hreadyout,
  output [31:0] hrdata,
  output hresp,
  input scan_en,
  input [8:0] scan_in,
  output [8:0] scan_out
);

  wire one;
  wire [1:0] sync;
  wire core_reset_n;
  wire ahb_reset_n;
  wire [15:0] reset_chain;
  wire data;

  sky130_fd_sc_hd__conb_1 tie (.HI(one));

  // core reset synchronizer
  sky130_fd_sc_hd__dfrtp_1 sync_0 (.CLK(core_clk), .D(one), .RESET_B(core_rst_n), .Q(sync[0]));
  sky130_fd_sc_hd__dfrtp_1 sync_1 (.CLK(core_clk), .D(sync[0]), .RESET_B(core_rst_n), .Q(sync[1]));
  sky130_fd_sc_hd__buf_4 core_reset_buffer (.A(sync[1]), .X(reset_chain[0]));

  // slow reset
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_0 (.A(reset_chain[0]), .X(reset_chain[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_1 (.A(reset_chain[1]), .X(reset_chain[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_2 (.A(reset_chain[2]), .X(reset_chain[3]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_3 (.A(reset_chain[3]), .X(reset_chain[4]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_4 (.A(reset_chain[4]), .X(reset_chain[5]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_5 (.A(reset_chain[5]), .X(reset_chain[6]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_6 (.A(reset_chain[6]), .X(reset_chain[7]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_7 (.A(reset_chain[7]), .X(reset_chain[8]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_8 (.A(reset_chain[8]), .X(reset_chain[9]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_9 (.A(reset_chain[9]), .X(reset_chain[10]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_10 (.A(reset_chain[10]), .X(reset_chain[11]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_11 (.A(reset_chain[11]), .X(reset_chain[12]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_12 (.A(reset_chain[12]), .X(reset_chain[13]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_13 (.A(reset_chain[13]), .X(reset_chain[14]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_14 (.A(reset_chain[14]), .X(reset_chain[15]));
  sky130_fd_sc_hd__dlygate4sd3_1 reset_stage_15 (.A(reset_chain[15]), .X(core_reset_n));

  // short path
  sky130_fd_sc_hd__dfrtp_1 launch (.CLK(core_clk), .D(ingress_valid), .RESET_B(core_reset_n), .Q(data));
  sky130_fd_sc_hd__dfrtp_1 capture (.CLK(core_clk), .D(data), .RESET_B(core_reset_n), .Q(egress_valid));

  // AHB side
  // The port gives no minimum delay, so one delay cell holds removal.
  sky130_fd_sc_hd__dlygate4sd3_1 ahb_reset_delay (.A(hresetn), .X(ahb_reset_n));
  sky130_fd_sc_hd__dfrtp_1 response (.CLK(hclk), .D(hsel), .RESET_B(ahb_reset_n), .Q(hreadyout));

endmodule
