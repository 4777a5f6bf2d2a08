# BANK ARRAY
# Banks 2k and 2k + 1 share column k, so the two banks of a readout pair
# sit one above the other. The top row stands in R0 with its SRAMs to the
# north, the bottom row is mirrored (MX) with its SRAMs to the south, and
# every bank then has its pin edge on the spine. place_macro puts the
# mirrored copies on the routing tracks.
set top_row_y $spine_top
set bottom_row_y $ring

foreach name $banks {
  regexp {(\d+)$} $name -> number
  set column [expr {$number / 2}]
  set x [expr {$ring + $column * ($bank_width + $channel)}]
  if {$number % 2 == 0} {
    place_macro -macro_name $name -location [list $x $top_row_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $bottom_row_y] -orientation MX
  }
  [$block findInst $name] setPlacementStatus FIRM
}

foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "%s %s at (%.3f, %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
