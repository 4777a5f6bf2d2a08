set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# BANK OUTLINE
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "occ_bank"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected eight occ_bank instances, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# DIE
# Two rows of four banks around the spine, with the channels between banks
# and the ring around the array. Both sizes are kept to whole rows and sites.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set ring [snap_up $::env(BANK_RING) $row_height]
set channel [snap_up $::env(BANK_CHANNEL) $site_width]
set spine [snap_up $::env(SPINE_HEIGHT) $row_height]
if {$channel > 12.0} {
  error "bank channel $channel um is over 12 um"
}
set die_width [snap_up [expr {2 * $ring + 4 * $bank_width + 3 * $channel}] [expr {2 * $site_width}]]
set die_height [snap_up [expr {2 * $ring + 2 * $bank_height + $spine}] [expr {2 * $row_height}]]
set margin $::env(CORE_MARGIN)

puts [format "bank %.3f x %.3f um, channel %.3f, ring %.3f, spine %.3f" \
  $bank_width $bank_height $channel $ring $spine]
puts [format "die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

set spine_bottom [expr {$ring + $bank_height}]
set spine_top [expr {$spine_bottom + $spine}]
