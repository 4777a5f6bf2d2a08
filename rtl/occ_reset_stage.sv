// Reset synchronizer with a staged copy for the logic behind the ports.
module occ_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_early_n,   // port readies, acknowledge and request registers
  output logic rst_late_n     // everything behind them
);

  occ_reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_early_n)
  );

  // The late copy enters reset at the first edge after the pin falls, by
  // which time the ports have stopped taking transfers, and it leaves reset
  // one edge after them.
  always_ff @(posedge clk) begin
    rst_late_n <= rst_early_n;
  end

endmodule
