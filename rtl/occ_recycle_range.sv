// Slab range of one axis for a scroll step.
module occ_recycle_range (
  input  logic [14:0] step,          // new minus old origin, signed
  input  logic [6:0]  old_index,
  input  logic [6:0]  new_index,
  output logic [6:0]  start_index,
  output logic [7:0]  count
);

  logic [14:0] magnitude;

  // The most negative step negates to itself, which read unsigned is 16384,
  // so it still recycles the whole axis.
  assign magnitude   = step[14] ? (~step + 15'd1) : step;
  assign count       = (magnitude[14:7] != 8'd0) ? 8'd128 : {1'b0, magnitude[6:0]};
  assign start_index = step[14] ? new_index : old_index;

endmodule
