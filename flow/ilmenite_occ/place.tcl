set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

# SPINE
set spine_bottom 1e9
set spine_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "occ_bank"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {min($spine_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set spine_top [expr {max($spine_top, double([$box yMin]) / $dbu)}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# CAMERA BAND
# Both camera register stages and their reset stay in one band at the middle
# of the spine, under the span of the camera pins. The second stage's
# registers take the output port names in synthesis. Their M7 to M1 via
# stacks then stay out of the bus bands above and below it.
set cam_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_cam*} [$inst getName]] || [string match {cam_out_*} [$inst getName]]} {
    lappend cam_cells $inst
  }
}
if {![llength $cam_cells]} {
  error "no camera register cells (u_cam*, cam_out_*) found"
}
set cam_left $die_width
set cam_right 0
foreach bterm [$block getBTerms] {
  if {![string match cam_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set cam_left [expr {min($cam_left, double([$box xMin]) / $dbu)}]
  set cam_right [expr {max($cam_right, double([$box xMax]) / $dbu)}]
}
set half_band [expr {$::env(CAM_BAND) / 2.0}]
set band [odb::dbRegion_create $block cam_band]
$band setRegionType INCLUSIVE
odb::dbBox_create $band [expr {round($cam_left * $dbu)}] [expr {round(($spine_middle - $half_band) * $dbu)}] \
  [expr {round($cam_right * $dbu)}] [expr {round(($spine_middle + $half_band) * $dbu)}]
set group [odb::dbGroup_create $band cam_registers]
foreach inst $cam_cells {
  $group addInst $inst
}
puts [format "camera band %.1f to %.1f um high, %.1f to %.1f um wide, %d cells" \
  [expr {$spine_middle - $half_band}] [expr {$spine_middle + $half_band}] $cam_left $cam_right [llength $cam_cells]]

# ROUTING LAYERS
# Signals stop at M7, and M8 and M9 carry power only. OpenROAD has no layer
# range for a single signal net, so the spine buses are steered to M6 by
# estimating every placed wire at M4 and M6 and by keeping the camera
# tracks out of M7 capacity.
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layers {M4 M5 M6}
set camera_share [expr {($cam_right - $cam_left) / $die_width / $::env(CAM_PIN_TRACKS)}]
set_global_routing_layer_adjustment M7 [format %.2f [expr {0.1 + $camera_share}]]
