module ilmenite_occ (core_clk, core_rst_n, cam_clk, cam_rst_n, reg_clk, reg_rst_n, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input cam_clk;
  input cam_rst_n;
  input reg_clk;
  input reg_rst_n;
  input scan_en;
  input test_mode;
  input [5:0] scan_in;
  output [5:0] scan_out;

  wire [3:0] core_qn;
  wire [3:0] bank_0_scan_out;
  wire cam_qn;
  wire reg_qn;

  SDFHx1_ASAP7_75t_R core_flop_0 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(core_qn[0]));
  SDFHx1_ASAP7_75t_R core_flop_1 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(core_qn[1]));
  SDFHx1_ASAP7_75t_R core_flop_2 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(core_qn[2]));
  SDFHx1_ASAP7_75t_R core_flop_3 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(core_qn[3]));
  occ_bank u_bank_0 (.core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(core_qn), .scan_out(bank_0_scan_out));
  occ_bank u_bank_1 (.core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(bank_0_scan_out), .scan_out(scan_out[3:0]));
  SDFHx1_ASAP7_75t_R cam_flop (.CLK(cam_clk), .D(cam_rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(cam_qn));
  BUFx2_ASAP7_75t_R cam_out (.A(cam_qn), .Y(scan_out[4]));
  SDFHx1_ASAP7_75t_R reg_flop (.CLK(reg_clk), .D(reg_rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(reg_qn));
  BUFx2_ASAP7_75t_R reg_out (.A(reg_qn), .Y(scan_out[5]));
endmodule
