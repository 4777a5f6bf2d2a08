// Clock gate that never opens, so registers behind it keep their unknown start value.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = 1'b0;

endmodule
