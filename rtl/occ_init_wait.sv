// Wait for the initial clear of every bank.
module occ_init_wait (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [occ_pkg::BANKS-1:0] rcy_busy,
  output logic       init_busy,
  output logic       accept_enable
);

  logic [occ_pkg::BANKS-1:0] busy_seen;

  // The samples read busy throughout the top's reset, which outlasts the
  // banks' entry into reset, so a stale 0 from before it is never used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen     <= '1;
      accept_enable <= 1'b0;
    end else begin
      busy_seen     <= rcy_busy;
      accept_enable <= ~|busy_seen;
    end
  end

  assign init_busy = ~accept_enable;

endmodule
