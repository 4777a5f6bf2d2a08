// Window and pending-slab test of one coordinate.
module occ_window_test (
  input  logic [occ_pkg::COORD_BITS-1:0] x,
  input  logic [occ_pkg::COORD_BITS-1:0] origin_x,
  input  logic [6:0]                     index,       // first slab still pending on this axis
  input  logic [7:0]                     left,        // slabs still pending on this axis
  output logic                           in_window,
  output logic                           pending
);

  logic [6:0] distance;

  occ_window_match u_match (
    .coord     (x),
    .origin    (origin_x),
    .in_window (in_window)
  );

  assign distance = x[6:0] - index;
  assign pending  = {1'b0, distance} < left;

endmodule
