// Wrapping 32-bit event counter that adds up to four events a cycle.
module occ_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [31:0] value
);

  logic [7:0]  low;
  logic [8:0]  low_sum;
  logic [23:0] high;
  logic [23:0] high_plus_one;

  // The upper 24 bits take a precomputed increment, so no carry runs the
  // full width in one cycle. That register lags the upper bits by one cycle
  // after a carry, which is safe because the low byte, restarting at 3 or
  // less, cannot carry again in the next cycle.
  assign low_sum = {1'b0, low} + 9'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low           <= 8'd0;
      high          <= 24'd0;
      high_plus_one <= 24'd1;
    end else begin
      low           <= low_sum[7:0];
      high_plus_one <= high + 24'd1;
      if (low_sum[8]) begin
        high <= high_plus_one;
      end
    end
  end

  assign value = {high, low};

endmodule
