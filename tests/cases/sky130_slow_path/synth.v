// Reference netlist stand-in with one register-to-register path of 16 delay cells, too slow for 85 MHz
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
  wire [16:0] chain;

  sky130_fd_sc_hd__conb_1 tie (.HI(one));

  // core reset synchronizer
  sky130_fd_sc_hd__dfrtp_1 sync_0 (.CLK(core_clk), .D(one), .RESET_B(core_rst_n), .Q(sync[0]));
  sky130_fd_sc_hd__dfrtp_1 sync_1 (.CLK(core_clk), .D(sync[0]), .RESET_B(core_rst_n), .Q(sync[1]));
  sky130_fd_sc_hd__buf_4 core_reset_buffer (.A(sync[1]), .X(core_reset_n));

  // slow path
  sky130_fd_sc_hd__dfrtp_1 launch (.CLK(core_clk), .D(ingress_valid), .RESET_B(core_reset_n), .Q(chain[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_0 (.A(chain[0]), .X(chain[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_1 (.A(chain[1]), .X(chain[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_2 (.A(chain[2]), .X(chain[3]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_3 (.A(chain[3]), .X(chain[4]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_4 (.A(chain[4]), .X(chain[5]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_5 (.A(chain[5]), .X(chain[6]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_6 (.A(chain[6]), .X(chain[7]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_7 (.A(chain[7]), .X(chain[8]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_8 (.A(chain[8]), .X(chain[9]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_9 (.A(chain[9]), .X(chain[10]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_10 (.A(chain[10]), .X(chain[11]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_11 (.A(chain[11]), .X(chain[12]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_12 (.A(chain[12]), .X(chain[13]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_13 (.A(chain[13]), .X(chain[14]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_14 (.A(chain[14]), .X(chain[15]));
  sky130_fd_sc_hd__dlygate4sd3_1 stage_15 (.A(chain[15]), .X(chain[16]));
  sky130_fd_sc_hd__dfrtp_1 capture (.CLK(core_clk), .D(chain[16]), .RESET_B(core_reset_n), .Q(egress_valid));

  // AHB side
  // The port gives no minimum delay, so one delay cell holds removal.
  sky130_fd_sc_hd__dlygate4sd3_1 ahb_reset_delay (.A(hresetn), .X(ahb_reset_n));
  sky130_fd_sc_hd__dfrtp_1 response (.CLK(hclk), .D(hsel), .RESET_B(ahb_reset_n), .Q(hreadyout));

endmodule
