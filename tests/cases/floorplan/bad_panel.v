module bse_panel (clk, rst_n, scan_en, ing_valid, err_framing, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input ing_valid;
  output err_framing;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire first_qn;
  wire second_qn;
  wire [63:0] read_data;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(ing_valid), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn));
  SDFHx1_ASAP7_75t_L \u_apb_regs.u_config_ack_sync.stage1$_SDFF_PN0_ (.CLK(clk), .D(first_qn), .SE(scan_en), .SI(first_qn), .QN(second_qn));
  BUFx2_ASAP7_75t_L last (.A(second_qn), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L error (.A(read_data[0]), .Y(err_framing));
  fakeram_256x64 store (.clk(clk), .ce_in(rst_n), .we_in(1'b0), .addr_in(8'b0), .wd_in(64'b0), .rd_out(read_data));
endmodule
