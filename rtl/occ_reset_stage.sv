// Reset synchronizer with a staged copy for the logic behind the ports.
module occ_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_early_n,   // ready and acknowledge registers
  output logic rst_late_n     // everything behind them
);

  occ_reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_early_n)
  );

  // The late copy enters reset one edge after the port registers, so a
  // transfer is never taken at the edge where the logic behind it is cleared.
  always_ff @(posedge clk) begin
    rst_late_n <= rst_early_n;
  end

endmodule
