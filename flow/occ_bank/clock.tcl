# GATED BRANCHES
# The tree builder gives every clock gate a subtree of two or three levels
# and balances it against the ungated registers, so each gate is clocked
# about 140 ps ahead of its registers and its enable loses that time. A gate
# with few registers is given a single level of buffers instead, one for
# each group of at most FLAT_BUFFER_SINKS registers that lie together. One
# buffer for up to 64 registers gave a clock slew of 179 ps at the typical
# corner against the 60 ps limit (bank sign-off of bank-route-6).
proc gated_sinks {net sinks_name buffers_name} {
  upvar $sinks_name sinks $buffers_name buffers
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers $inst
      gated_sinks [[$inst findITerm Y] getNet] sinks buffers
    } else {
      lappend sinks $iterm
    }
  }
}

# Groups of at most size items {iterm x y}, halved across their wider
# spread until each fits.
proc split_sinks {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_sinks [lrange $sorted $half end] $size]]
}

proc sink_pins {iterms} {
  return [lmap iterm $iterms {get_pins [string map {\\ {}} [iterm_name $iterm]]}]
}

# LATE GATES
# The tree builder balances a gate's clock pin with the registers, so the
# registers of a flattened branch arrive later by the gate and its buffer:
# queue entries at 520 to 560 ps against 382 ps for the ungated registers
# at the slow corner (first tree of this flow). Each gate whose registers
# arrive late by more than half a step is hung, through a buffer beside it,
# from the tree net whose arrival and wire bring its clock pin that much
# earlier.
proc rehang_late_gates {root_net} {
  set gates [dict create]
  set ungated {}
  walk_clock_sinks $root_net "" gates ungated
  set target [mean_pin_arrival $ungated]
  set taps [tree_taps $root_net]
  set step $::env(CLOCK_BUFFER_STEP)
  set moved 0
  dict for {gate pins} $gates {
    if {[llength $pins] == 0} continue
    set late [expr {[mean_pin_arrival $pins] - $target}]
    if {$late < $step / 2.0} continue
    set clk [$gate findITerm CLK]
    set wanted [expr {[get_property [get_pins [iterm_name $clk]] arrival_max_rise] - $late}]
    lassign [iterm_location $clk] x y
    lassign [nearest_tap $taps $x $y $wanted $step] net estimate distance
    $clk disconnect
    $clk connect $net
    estimate_parasitics -placement
    clock_buffer [list $clk] $x $y gate_clkhang_$moved
    puts [format "  gate %-44s %4d registers %.1f ps late: from %s, %.1f um away, clock pin about %.0f ps for %.0f ps" \
      [$gate getName] [llength $pins] $late [$net getName] $distance $estimate $wanted]
    incr moved
  }
  puts [format "late gates hung earlier on the tree: %d against the ungated mean of %.1f ps" $moved $target]
}

# PORT REGISTERS
# Port budgets count from the mean of all registers. The builder hung one
# queue input register on a leaf 106 um away, whose repeated wire clocked it
# 55 ps after the mean at SS, over the port skew limit (bank-depth-2). Each
# leaf's ungated port registers that arrive more than half a step off the
# mean are hung, through a buffer beside them, from the tree net whose
# arrival and wire bring them nearest the mean.
proc hang_port_registers {root_net} {
  update_clock_timing
  set ports [port_registers]
  lassign [clock_sinks $root_net] gates ungated gated
  set target [mean_pin_arrival [concat $ungated $gated]]
  set step $::env(CLOCK_BUFFER_STEP)
  set leaves [dict create]
  foreach iterm $ungated {
    if {[dict exists $ports [string map {\\ {}} [[$iterm getInst] getName]]]} {
      dict lappend leaves [[$iterm getNet] getName] $iterm
    }
  }
  set taps [tree_taps $root_net]
  set moved 0
  dict for {net pins} $leaves {
    set offset [expr {[mean_pin_arrival $pins] - $target}]
    if {abs($offset) <= $step / 2.0} continue
    set x 0.0
    set y 0.0
    foreach iterm $pins {
      lassign [iterm_location $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    lassign [nearest_tap $taps $x $y $target $step] tap estimate distance
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $tap
    }
    estimate_parasitics -placement
    clock_buffer $pins $x $y port_clkhang_$moved
    puts [format "  leaf %-40s %3d port registers %+6.1f ps: from %s, %.1f um away, about %.0f ps for %.0f ps" \
      $net [llength $pins] $offset [$tap getName] $distance $estimate $target]
    incr moved
  }
  puts [format "port register leaves hung again: %d against the mean of %.1f ps" $moved $target]
}

# The flattened gates, and every other gate, are then brought to the
# ungated registers' mean arrival: late ones hung earlier on the tree, and
# early ones, these among them, trimmed by buffers ahead of their clock pins
# (flow/clock_trim.tcl). Gated registers that still arrive late, as the
# queue entries did by about 40 ps at depth 16, delay the ungated subtrees.
proc level_after_tree {} {
  set block [ord::get_db_block]
  set buffer $::env(CTS_BUFFER)

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set flattened 0
  set added 0
  foreach inst $gates {
    set gclk [[$inst findITerm GCLK] getNet]
    set sinks {}
    set buffers {}
    gated_sinks $gclk sinks buffers
    if {[llength $buffers] == 0 || [llength $sinks] > $::env(FLAT_GATE_SINKS)} continue
    set items {}
    foreach iterm $sinks {
      lassign [iterm_location $iterm] x y
      lappend items [list $iterm $x $y]
      $iterm disconnect
    }
    foreach buffer_inst $buffers {
      set net [[$buffer_inst findITerm Y] getNet]
      odb::dbInst_destroy $buffer_inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    foreach iterm $sinks {
      $iterm connect $gclk
    }
    estimate_parasitics -placement
    foreach group [split_sinks $items $::env(FLAT_BUFFER_SINKS)] {
      set x 0.0
      set y 0.0
      foreach item $group {
        set x [expr {$x + [lindex $item 1] / [llength $group]}]
        set y [expr {$y + [lindex $item 2] / [llength $group]}]
      }
      clock_buffer [lmap item $group {lindex $item 0}] $x $y gate_clkbuf_$added
      incr added
    }
    incr flattened
  }
  puts [format "gated branches flattened: %d, with %d buffers" $flattened $added]

  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  # Long gate and buffer wires are repeated before any arrival is read: the
  # first tree of this flow read the flattened registers 235 ps later than
  # they came out once the repair had repeated them.
  # The chain below the root is shortened first (flow/clock_trim.tcl),
  # since that moves the ungated mean.
  repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)
  update_clock_timing
  trim_clock_gates $root_net
  update_clock_timing
  rehang_late_gates $root_net
  repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)
  update_clock_timing
  trim_clock_gates $root_net
  balance_clock_branches $root_net
  hang_port_registers $root_net
}
