module occ_bank (core_clk, bank_in, bank_out);
  input core_clk;
  input bank_in;
  output bank_out;

  wire clock_bank;
  wire input_qn;
  wire middle;
  wire output_qn;

  BUFx4_ASAP7_75t_R clock_leaf (.A(core_clk), .Y(clock_bank));
  DFFHQNx1_ASAP7_75t_R input_register (.CLK(clock_bank), .D(bank_in), .QN(input_qn));
  INVx1_ASAP7_75t_R invert (.A(input_qn), .Y(middle));
  DFFHQNx1_ASAP7_75t_R output_register (.CLK(clock_bank), .D(middle), .QN(output_qn));
  BUFx2_ASAP7_75t_R output_buffer (.A(output_qn), .Y(bank_out));
endmodule
