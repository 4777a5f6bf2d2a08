# ROUTING LAYERS
# Signals stop at M7, and M8 and M9 carry power only. OpenROAD has no layer
# range for a single signal net, so the spine buses are steered to M6 by
# estimating every placed wire at M4 to M6 and by keeping the camera tracks
# out of M7 capacity.
set_wire_rc -signal -layers {M4 M5 M6}

# Routed on M2 and M3, the core_clk insertion grew by about 200 ps and the
# levelled banks and top registers drifted apart, so clock nets are kept to
# M5 and above. The router still takes leaf nets on the signal layers.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# CLOCK WIRE MODEL
# Measured on the routed clock nets of top-route-2 against its extraction:
# 0.144 fF per um of estimated length (M5 reads 0.172), and 10.9 ohm/um on
# the M6 trunks. The M5 figures put the top's registers 84 ps and the bank
# clock pins 89 to 142 ps later than extraction. With these the estimate of
# the routed database came within 1 ps of the extracted register mean at the
# slow corner and 9 ps at the fast one.
# Leaf nets read about 40 ohm/um with their vias, but their wire delay
# averaged 2 ps, so the trunk figure serves every clock net. Leaf slews read
# low with it and want margin.
set_wire_rc -clock -resistance 0.0109 -capacitance 0.144

set layer_block [ord::get_db_block]
set layer_dbu [$layer_block getDbUnitsPerMicron]
set cam_left 1e9
set cam_right -1e9
foreach bterm [$layer_block getBTerms] {
  if {![string match cam_* [$bterm getName]] || ![llength [$bterm getBPins]]} continue
  set box [$bterm getBBox]
  set cam_left [expr {min($cam_left, double([$box xMin]) / $layer_dbu)}]
  set cam_right [expr {max($cam_right, double([$box xMax]) / $layer_dbu)}]
}
if {$cam_right > $cam_left} {
  set die_span [expr {double([[$layer_block getDieArea] dx]) / $layer_dbu}]
  set camera_share [expr {($cam_right - $cam_left) / $die_span / $::env(CAM_PIN_TRACKS)}]
  set_global_routing_layer_adjustment M7 [format %.2f [expr {0.1 + $camera_share}]]
}

# BANK ROWS
# Over the bank rows the top crosses on M7 only. The router took about 30
# camera output nets straight down M3 in the free edges of the banks and in
# the channels, 150 um of wire that slewed at 0.4 ns into the port buffers
# (top-request-1, top-unchain-1). M3 and M5 lose their capacity across both
# rows, from the outer edge to 3 um short of the bank pins, which moved
# every such net to M7 with no overflow in a trial on top-unchain-1's tree.
set row_spans {}
set row_left 1e9
set row_right -1e9
foreach inst [$layer_block getInsts] {
  if {[[$inst getMaster] getName] ne "occ_bank" || ![$inst isFixed]} continue
  set box [$inst getBBox]
  set row_left [expr {min($row_left, double([$box xMin]) / $layer_dbu - $::env(MACRO_HALO))}]
  set row_right [expr {max($row_right, double([$box xMax]) / $layer_dbu + $::env(MACRO_HALO))}]
  if {[$inst getOrient] eq "MX"} {
    dict set row_spans south [list [expr {double([$box yMin]) / $layer_dbu}] [expr {double([$box yMax]) / $layer_dbu - 3.0}]]
  } else {
    dict set row_spans north [list [expr {double([$box yMin]) / $layer_dbu + 3.0}] [expr {double([$box yMax]) / $layer_dbu}]]
  }
}
dict for {side span} $row_spans {
  lassign $span row_bottom row_top
  puts [format "%s bank row: no M3 or M5 capacity from %.1f to %.1f um, x %.1f to %.1f um" \
    $side $row_bottom $row_top $row_left $row_right]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment [list $row_left $row_bottom $row_right $row_top] -layer $layer -adjustment 1.0
  }
}
