// Window test of one world coordinate against the origin.
module occ_window_match (
  input  logic [occ_pkg::COORD_BITS-1:0] coord,
  input  logic [occ_pkg::COORD_BITS-1:0] origin,
  output logic                           in_window
);

  localparam int HIGH_BITS = occ_pkg::COORD_BITS - 7;

  logic                 borrow;
  logic [HIGH_BITS-1:0] origin_high_next;

  // (coord - origin) mod 2^15 < 128 holds when the high bits of coord equal
  // those of the origin, plus one when the low seven bits borrow. Comparing
  // against both candidates avoids a full-width subtraction.
  assign borrow           = coord[6:0] < origin[6:0];
  assign origin_high_next = origin[occ_pkg::COORD_BITS-1:7] + HIGH_BITS'(1);
  assign in_window        = borrow ? (coord[occ_pkg::COORD_BITS-1:7] == origin_high_next) : (coord[occ_pkg::COORD_BITS-1:7] == origin[occ_pkg::COORD_BITS-1:7]);

endmodule
