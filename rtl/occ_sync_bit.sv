// Two-stage synchronizer for one level signal.
module occ_sync_bit (
  input  logic clk,
  input  logic rst_n,      // the destination domain's synchronized reset
  input  logic data_in,
  output logic data_out
);

  logic [1:0] sync_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], data_in};
    end
  end

  assign data_out = sync_stage[1];

endmodule
