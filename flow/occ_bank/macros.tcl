# SRAM ROW
# Eight SRAMs stand along the north edge of the core as four pairs. In each
# pair the left SRAM is mirrored (MY), so both face the pin channel between
# them, and neighbouring pairs stand back to back.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set sram_y [expr {$core_bottom + floor(($core_top - $core_bottom - $sram_height) / $row_height) * $row_height}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "expected eight SRAMs, found [llength $srams]"
}

set index 0
foreach name $srams {
  set pair [expr {$index / 2}]
  set pair_left [expr {$core_left + $pair * $pair_width}]
  # With SRAM_ROW_FLIP the row is also mirrored about its horizontal axis,
  # so the address, enables and clock face the channel mouths.
  if {$index % 2 == 0} {
    set x $pair_left
    set orientation [expr {$::env(SRAM_ROW_FLIP) ? "R180" : "MY"}]
  } else {
    set x [expr {$pair_left + $sram_width + $channel}]
    set orientation [expr {$::env(SRAM_ROW_FLIP) ? "MX" : "R0"}]
  }
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
