set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# AREAS
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    set sram_master $master
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}

# Scan swaps every register for SDFH after this stage, so the core is sized
# for the scan netlist.
set db [ord::get_db]
proc master_area {name} {
  set master [$::db findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set scan_growth [expr {$flops * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set cell_area [expr {$cell_area + $scan_growth}]

# SRAM ROW AND PIN CHANNELS
# Each channel carries the read data, write data and controls of the two
# SRAMs that face it, on the vertical layers M3 and M5.
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set tracks_per_um [expr {1.0 / 0.036 + 1.0 / 0.048}]
set channel [expr {$::env(CHANNEL_WIRES) / ($::env(CHANNEL_TRACK_USE) * $tracks_per_um)}]
set channel [expr {ceil($channel / $site_width) * $site_width}]
set pair_width [expr {2 * $sram_width + $channel}]
set core_width [expr {ceil(4 * $pair_width / $site_width) * $site_width}]

# CORE HEIGHT
# Taps depend on the rows, so the height is found in a few passes.
set tap_area [master_area TAPCELL_ASAP7_75t_R]
set utilisation [expr {$::env(CORE_UTILISATION) / 100.0}]
set core_height [expr {$sram_height * 1.5}]
for {set pass 0} {$pass < 4} {incr pass} {
  set rows [expr {$core_height / $row_height}]
  set taps [expr {$rows * (2 + $core_width / $::env(TAP_DISTANCE)) + 4 * ($sram_height / $row_height) * 2}]
  set total [expr {$cell_area + $sram_area + $taps * $tap_area}]
  set core_height [expr {ceil($total / $utilisation / $core_width / $row_height) * $row_height}]
}

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.0f um2 (%d registers, %.0f um2 for scan), SRAMs %.0f um2, taps about %.0f um2" \
  $cell_area $flops $scan_growth $sram_area [expr {$taps * $tap_area}]]
puts [format "pin channel %.2f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $channel $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers
