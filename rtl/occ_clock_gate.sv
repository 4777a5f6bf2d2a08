// Integrated clock gate that also opens while its domain's reset is asserted.
module occ_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,      // synchronous reset of the gated registers
  input  logic scan_en,
  output logic gated_clk
);

  logic open;

  // Registers behind the gate must see their synchronous reset, so the gate
  // opens for every edge of the reset.
  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
