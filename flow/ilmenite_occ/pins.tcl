# PIN GROUPS
# Updates, the register port, clocks, resets and scan enter on the west
# edge, readout on the east edge, both within the spine's height. Groups
# are listed from south to north.
set west_groups {
  register {reg_clk reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
  scan     {scan_en test_mode scan_in[*] scan_out[*]}
  clock    {core_clk core_rst_n}
  update   {upd_tvalid upd_tuser upd_tready upd_tkeep[*] upd_tdata[*]}
}
set east_groups {
  request  {rdq_tvalid rdq_tready rdq_tdata[*]}
  response {rdo_tvalid rdo_tready rdo_tuser[*] rdo_tdata[*]}
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {SIGNAL CLOCK RESET SCAN}} {
    lappend ports [$bterm getName]
  }
}

proc group_members {groups} {
  set members {}
  foreach {group patterns} $groups {
    set found {}
    foreach pattern $patterns {
      set glob [string map {[ \\[ ] \\]} $pattern]
      lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $::ports $glob]]
    }
    dict set members $group $found
  }
  return $members
}

# SIDE PINS
# Pins alternate between M4 and M6 tracks, so each layer keeps about four
# tracks between its pins, and groups are 2 um apart.
set side_layers {
  M4 {0.012 0.048 {0.192 0.024}}
  M6 {0.016 0.064 {0.256 0.032}}
}
set group_gap 2.0
set field_bottom [expr {$spine_bottom + 1.0}]
set field_top [expr {$spine_top - 1.0}]

proc place_side {groups edge_x} {
  set members [group_members $groups]
  set count 0
  dict for {group names} $members {
    incr count [llength $names]
  }
  set gaps [expr {([dict size $members] - 1) * $::group_gap}]
  set pitch [expr {($::field_top - $::field_bottom - $gaps) / $count}]
  set y $::field_bottom
  set index 0
  dict for {group names} $members {
    foreach name $names {
      set layer [lindex $::side_layers [expr {2 * ($index % 2)}]]
      lassign [dict get $::side_layers $layer] offset track size
      set pin_y [expr {$offset + round(($y - $offset) / $track) * $track}]
      place_pin -pin_name $name -layer $layer -location [list $edge_x $pin_y] \
        -pin_size $size -force_to_die_boundary
      lappend ::placed $name
      set y [expr {$y + $pitch}]
      incr index
    }
    set y [expr {$y + $::group_gap}]
  }
  return [format "%d pins at %.3f um" $count $pitch]
}

set placed {}
puts "west edge: [place_side $west_groups 0]"
puts "east edge: [place_side $east_groups $die_width]"

# CAMERA BUS
# Every bit enters north and leaves south at the same x, on M7 tracks
# 1.024 um apart, so it runs straight across both bank rows on M7. The
# clock and reset sit in the middle of the run, closest to the register
# band at the centre of the spine.
set cam_pitch [expr {$::env(CAM_PIN_TRACKS) * 0.064}]
set north_slots {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend north_slots "cam_in_data\[$bit\]"
}
lappend north_slots cam_in_valid cam_clk cam_rst_n
for {set bit 256} {$bit < 512} {incr bit} {
  lappend north_slots "cam_in_data\[$bit\]"
}
set first_x [expr {$die_width / 2 - ([lsearch -exact $north_slots cam_clk]) * $cam_pitch}]
set slot 0
foreach name $north_slots {
  set track [expr {round(($first_x + $slot * $cam_pitch - 0.016) / 0.064)}]
  set x [expr {0.016 + $track * 0.064}]
  place_pin -pin_name $name -layer M7 -location [list $x $die_height] \
    -pin_size {0.032 0.256} -force_to_die_boundary
  lappend placed $name
  set partner [string map {cam_in_ cam_out_} $name]
  if {$partner ne $name} {
    place_pin -pin_name $partner -layer M7 -location [list $x 0] \
      -pin_size {0.032 0.256} -force_to_die_boundary
    lappend placed $partner
  }
  incr slot
}
puts [format "camera bus: %d north and %d south pins on M7 from x = %.3f to %.3f um" \
  [llength $north_slots] [expr {[llength $north_slots] - 2}] $first_x $x]

foreach port $ports {
  if {$port ni $placed} {
    error "port $port belongs to no pin group"
  }
}
