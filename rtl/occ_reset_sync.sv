// Reset synchronizer with asynchronous assertion and synchronous release.
module occ_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] sync_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Scan controls the reset straight from the pin.
  assign rst_n_out = test_mode ? rst_n_in : sync_stage[1];

endmodule
