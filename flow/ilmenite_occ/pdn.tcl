set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# BUMP STRAPS
# The flip-chip bumps stand on a 35 um grid centred on the die, VDD and VSS
# in a checkerboard. Under each 16 um pad run four M9 straps (VDD, VSS, VDD,
# VSS) and across it four M8 straps, so every pad lies over two straps of
# its own net on each layer whichever net it carries. Offsets count from
# the core's edge to a strap's centre.
set bump_pitch $::env(BUMP_PITCH)
set strap_width $::env(TOP_STRAP_WIDTH)
set strap_step $::env(TOP_STRAP_STEP)
set strap_gap [expr {$strap_step - $strap_width}]
proc first_strap {centre start shift} {
  set offset [expr {fmod($centre + $shift - $start, $::bump_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::bump_pitch}]
  }
  return $offset
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The top's own cells are fed by M5 straps at twice the stock pitch, which
# leaves most M5 tracks in the spine to the crossbar slices.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(CELL_STRAP_PITCH) -offset 0.300

foreach shift [list [expr {-1.5 * $strap_step}] [expr {0.5 * $strap_step}]] {
  add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_gap -pitch $bump_pitch \
    -offset [first_strap [expr {$die_height / 2}] $core_bottom $shift] -nets {VDD VSS} -extend_to_core_ring
  add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_gap -pitch $bump_pitch \
    -offset [first_strap [expr {$die_width / 2}] $core_left $shift] -nets {VDD VSS} -extend_to_core_ring
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# pdngen's default via arrays break the deck's V6 and V8 spacing, so both
# connections get a wider cut pitch. A stack from M5 to an M8 strap is cut
# to eight rows, since the full strap width left 1.536 um of M6 in each
# stack against its 0.64 um maximum (M6.W.2, 1,004 markers in top-route-2).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BANKS
# Each bank's M5 supply straps are reached by stacks from the M8 straps
# that cross it. The bank grid adds connections only: straps of its own
# would replace the top's M8 straps over the bank. With the bump rows 35 um
# apart, three groups of four M8 straps run along each SRAM row.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "occ_bank"} {
    lappend banks [$inst getName]
  }
}
define_pdn_grid -name banks -voltage_domains CORE -macro -instances $banks -grid_over_boundary
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
