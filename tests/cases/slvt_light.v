module occ_bank (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire clock_buffered;
  wire stage_1;
  wire stage_2;
  wire stage_3;
  wire stage_4;
  wire register_qn;
  wire tie_low;

  BUFx4_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(clock_buffered));
  INVx2_ASAP7_75t_SL invert_1 (.A(data_in), .Y(stage_1));
  INVx2_ASAP7_75t_R invert_2 (.A(stage_1), .Y(stage_2));
  NAND2x1_ASAP7_75t_L nand_1 (.A(stage_2), .B(data_in), .Y(stage_3));
  AND2x2_ASAP7_75t_L and_1 (.A(stage_3), .B(tie_low), .Y(stage_4));
  DFFHQNx1_ASAP7_75t_R register (.CLK(clock_buffered), .D(stage_4), .QN(register_qn));
  BUFx2_ASAP7_75t_R output_buffer (.A(register_qn), .Y(data_out));
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  TAPCELL_ASAP7_75t_R tap_1 ();
  TAPCELL_ASAP7_75t_R tap_2 ();
  FILLER_ASAP7_75t_R filler_1 ();
  FILLER_ASAP7_75t_R filler_2 ();
  FILLER_ASAP7_75t_R filler_3 ();
  FILLERxp5_ASAP7_75t_R filler_4 ();
  DECAPx2_ASAP7_75t_R decap_1 ();
endmodule
