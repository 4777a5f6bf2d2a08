// Two register stages of the camera feature bus.
module occ_cam_stage (
  input  logic         cam_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         first_valid;
  logic [511:0] first_data;
  logic         second_clk;

  // VALID STAGES
  always_ff @(posedge cam_clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      first_valid <= in_valid;
      out_valid   <= first_valid;
    end
  end

  // DATA STAGES
  // The first stage loads at every edge, because cam_in_valid arrives too
  // late for a clock-gate enable. Only the second stage is gated, so the
  // output still holds the last valid beat.
  occ_clock_gate u_second_gate (
    .clk       (cam_clk),
    .enable    (first_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge cam_clk) begin
    first_data <= in_data;
  end

  always_ff @(posedge second_clk) begin
    out_data <= first_data;
  end

endmodule
