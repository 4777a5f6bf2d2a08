# REPEATERS AND ELECTRICAL REPAIR
# Long nets get repeaters at a fixed spacing, which keeps their delay linear
# in length ("Timing-driven placement and repeater insertion", Taming the
# tyranny: the miracle of buffering). Slew, capacitance and fanout are
# repaired at the same time.
proc repair_electrical {} {
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(REPEATER_SPACING) -slew_margin 10 -cap_margin 10
}

# SETUP REPAIR
# Both corners are loaded, so setup is repaired at the slow one. SLVT is
# kept back for the paths that LVT cannot close.
proc repair_setup {} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10
}

proc check_slvt {share} {
  if {$share > $::env(SLVT_LIMIT)} {
    error [format "SLVT is %.1f%% of the cells, over the limit of %s%%" $share $::env(SLVT_LIMIT)]
  }
}
