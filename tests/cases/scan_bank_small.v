module occ_bank (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire chain_0_q0;
  wire chain_0_q1;
  wire chain_1_q0;
  wire chain_1_q1;
  wire chain_2_q0;
  wire chain_2_q1;
  wire chain_3_q0;
  wire chain_3_q1;
  wire chain_3_q2;

  SDFHx1_ASAP7_75t_R chain_0_flop_0 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_q0));
  SDFHx1_ASAP7_75t_R chain_0_flop_1 (.CLK(core_clk), .D(test_mode), .SE(scan_en), .SI(chain_0_q0), .QN(chain_0_q1));
  BUFx2_ASAP7_75t_R chain_0_out (.A(chain_0_q1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain_1_flop_0 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_q0));
  SDFHx1_ASAP7_75t_R chain_1_flop_1 (.CLK(core_clk), .D(test_mode), .SE(scan_en), .SI(chain_1_q0), .QN(chain_1_q1));
  BUFx2_ASAP7_75t_R chain_1_out (.A(chain_1_q1), .Y(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain_2_flop_0 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_q0));
  SDFHx1_ASAP7_75t_R chain_2_flop_1 (.CLK(core_clk), .D(test_mode), .SE(scan_en), .SI(chain_2_q0), .QN(chain_2_q1));
  BUFx2_ASAP7_75t_R chain_2_out (.A(chain_2_q1), .Y(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain_3_flop_0 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_q0));
  SDFHx1_ASAP7_75t_R chain_3_flop_1 (.CLK(core_clk), .D(test_mode), .SE(scan_en), .SI(chain_3_q0), .QN(chain_3_q1));
  SDFHx1_ASAP7_75t_R chain_3_flop_2 (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(chain_3_q1), .QN(chain_3_q2));
  BUFx2_ASAP7_75t_R chain_3_out (.A(chain_3_q2), .Y(scan_out[3]));
endmodule
