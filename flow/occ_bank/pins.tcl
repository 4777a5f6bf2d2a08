# PIN ORDER
# Signal pins sit on the south edge, the one that faces the spine, in the
# spine's order from west to east. Scan chains enter at the west and leave at
# the east, so a chain runs along a row of banks. The queue write port and
# the credit and clear returns face the allocator and scheduler at the west
# end, the read request and response face the read check and FIFO at the
# east end, and the clock enters near the middle.
set groups {
  scan_in  {scan_in* scan_en test_mode}
  clear    {rcy_done rcy_busy}
  credit   {qcr_valid}
  queue    {qin_valid* qin_data*}
  clock    {core_clk core_rst_n}
  request  {rdq_valid rdq_addr* rdq_lane rdq_marker rdq_epoch}
  response {rsp_valid rsp_lane rsp_starved rsp_data*}
  scan_out {scan_out*}
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}

set group_ports {}
set placed {}
foreach {group patterns} $groups {
  set members {}
  foreach pattern $patterns {
    lappend members {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
  }
  dict set group_ports $group $members
  lappend placed {*}$members
}
foreach port $ports {
  if {$port ni $placed} {
    error "port $port belongs to no pin group"
  }
}

# PIN POSITIONS
# Each group takes a share of the edge by its pin count, with a gap of
# 2 um between groups, and its pins are spread evenly on M5 tracks.
set layer $::env(PIN_LAYER)
set track_pitch 0.048
set track_offset 0.012
set edge_start [expr {$margin + 1.0}]
set edge_length [expr {$core_width - 2.0}]
set gap 2.0
set group_count [dict size $group_ports]
set pin_total [llength $placed]
set pin_pitch [expr {($edge_length - ($group_count - 1) * $gap) / $pin_total}]

# The M5 supply straps run to the die edge in VSS and VDD pairs. A pin on a
# track beside a pair shorted to it, and the router kept those shorts
# (16 qin_data pins, bank-route-13), so such a pin moves east to the first
# track that leaves two free tracks between it and the pair.
set strap_left [expr {$margin + $::env(STRAP_OFFSET) - $::env(STRAP_WIDTH) / 2.0}]
set strap_right [expr {$strap_left + 2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING)}]
set clearance [expr {2 * $track_pitch + 0.012}]
proc beside_strap {pin_x} {
  set pitch $::env(STRAP_PITCH)
  set pair [expr {floor(($pin_x - $::strap_left) / $pitch)}]
  foreach index [list [expr {$pair - 1}] $pair [expr {$pair + 1}]] {
    set left [expr {$::strap_left + $index * $pitch - $::clearance}]
    set right [expr {$::strap_right + $index * $pitch + $::clearance}]
    if {$pin_x > $left && $pin_x < $right} {
      return 1
    }
  }
  return 0
}

set x $edge_start
set last_track -1
dict for {group members} $group_ports {
  foreach port $members {
    set track [expr {round(($x - $track_offset) / $track_pitch)}]
    while {[beside_strap [expr {$track_offset + $track * $track_pitch}]]} {
      incr track
    }
    if {$track <= $last_track} {
      error "pin $port has no free track after the strap at $x um"
    }
    set last_track $track
    set pin_x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $port -layer $layer -location [list $pin_x 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x + $gap}]
}
puts [format "%d signal pins at %.3f um on the south edge" $pin_total $pin_pitch]
