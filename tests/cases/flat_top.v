module ilmenite_occ (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire clock_top;
  wire clock_registers;
  wire launch_qn;
  wire bank0_out;
  wire bank1_out;
  wire capture_qn;

  BUFx4_ASAP7_75t_R clock_root (.A(core_clk), .Y(clock_top));
  BUFx4_ASAP7_75t_R clock_balance (.A(clock_top), .Y(clock_registers));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clock_registers), .D(data_in), .QN(launch_qn));
  occ_bank u_bank_0 (.core_clk(clock_top), .bank_in(launch_qn), .bank_out(bank0_out));
  occ_bank u_bank_1 (.core_clk(clock_top), .bank_in(bank0_out), .bank_out(bank1_out));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock_registers), .D(bank1_out), .QN(capture_qn));
  BUFx2_ASAP7_75t_R output_buffer (.A(capture_qn), .Y(data_out));
endmodule
