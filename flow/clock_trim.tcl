# CLOCK TREE PROCEDURES
# Shared by the levels' clock hooks: measures, clock buffers and the trim
# of clock gates to the ungated registers' mean arrival.

proc update_clock_timing {} {
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# BUFFERS
# A clock buffer at x and y in um driving the given input pins, which share
# one net. It returns the buffer's input pin.
proc clock_buffer {loads x y name} {
  insert_buffer -buffer_cell $::env(CTS_BUFFER) -load_pins [lmap iterm $loads {get_pins [iterm_name $iterm]}] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set net [[lindex $loads 0] getNet]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "no buffer drives [iterm_name [lindex $loads 0]]"
}

# A chain of buffers in front of one input pin, beside it, which delays the
# pin by about the given time at the slow corner.
proc insert_clock_delay {iterm delay step} {
  set count [expr {max(0, round($delay / $step))}]
  lassign [iterm_location $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    clock_buffer [list $iterm] $x $y clock_delay
  }
  return $count
}

# CLOCK GATES
# The tree builder balances a gated branch against the ungated registers
# coarsely: on the top it clocked gated registers up to 150 ps ahead of the
# ungated ones, which cost the lane bus into the slice registers and the
# bank responses into the read gather most of their miss (top-clock-2).
# Each gate on the ungated tree whose registers arrive early gets buffers
# ahead of its clock pin, which move the gate and its registers together to
# the ungated registers' mean at the slow corner. A gate whose registers
# arrive late is left as it is.
proc walk_clock_sinks {net gate gates_name ungated_name} {
  upvar $gates_name gates $ungated_name ungated
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      walk_clock_sinks [[$inst findITerm Y] getNet] $gate gates ungated
    } elseif {[string match ICG* $master]} {
      if {[$iterm getMTerm] ne [[$inst findITerm CLK] getMTerm]} continue
      # A gate below another gate moves with it.
      set owner [expr {$gate eq "" ? $inst : $gate}]
      if {$gate eq ""} {
        dict lappend gates $owner
      }
      walk_clock_sinks [[$inst findITerm GCLK] getNet] $owner gates ungated
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      if {$gate eq ""} {
        lappend ungated $iterm
      } else {
        dict lappend gates $gate $iterm
      }
    }
  }
}

# Late arrival at the slow corner, the figure the chain and trim steps use.
proc mean_pin_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]}]
  }
  return [expr {[llength $iterms] > 0 ? $sum / [llength $iterms] : ""}]
}

# The tree builder delays the ungated registers by a chain of buffers below
# the root to match its estimate of the gated branches, and on the top that
# chain overshot by about 130 ps (top-clock-2). Buffers are taken from the
# chain first, until the ungated registers meet the gated registers' mean,
# which shortens the insertion, and then the early gates are trimmed.
proc delay_chain {net} {
  set chain {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain [$next getName]
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# Register clock pins below a root, by gate and ungated, and every gated
# pin: {gates ungated gated}.
proc clock_sinks {root_net} {
  set gates [dict create]
  set ungated {}
  walk_clock_sinks $root_net "" gates ungated
  set gated {}
  dict for {gate pins} $gates {
    lappend gated {*}$pins
  }
  return [list $gates $ungated $gated]
}

proc trim_clock_gates {root_net} {
  lassign [clock_sinks $root_net] gates ungated gated
  set ungated_mean [mean_pin_arrival $ungated]
  set gated_mean [mean_pin_arrival $gated]
  set chain [delay_chain $root_net]
  set removed 0
  if {[llength $chain] > 0 && $gated_mean ne "" && $ungated_mean ne ""} {
    set first [get_property [get_pins [lindex $chain 0]/A] arrival_max_rise]
    set last [get_property [get_pins [lindex $chain end]/Y] arrival_max_rise]
    set per_buffer [expr {($last - $first) / [llength $chain]}]
    set removed [expr {min([llength $chain], max(0, round(($ungated_mean - $gated_mean) / $per_buffer)))}]
    puts [format "ungated registers at %.1f ps, gated at %.1f ps, chain of %d at %.1f ps a buffer: %d removed" \
      $ungated_mean $gated_mean [llength $chain] $per_buffer $removed]
    if {$removed > 0} {
      remove_buffers {*}[lrange $chain 0 [expr {$removed - 1}]]
      update_clock_timing
    }
  }
  set target [mean_pin_arrival $ungated]
  set step $::env(CLOCK_BUFFER_STEP)
  set trimmed 0
  set added 0
  dict for {gate pins} $gates {
    if {[llength $pins] == 0} continue
    set mean [mean_pin_arrival $pins]
    if {$mean eq ""} continue
    set count [insert_clock_delay [$gate findITerm CLK] [expr {$target - $mean}] $step]
    if {$count > 0} {
      incr trimmed
      incr added $count
    }
    puts [format "  gate %-44s %4d registers at %6.1f ps: %d buffers" [$gate getName] [llength $pins] $mean $count]
  }
  puts [format "clock gates: %d, %d trimmed to the ungated mean of %.1f ps (%d registers) with %d buffers" \
    [dict size $gates] $trimmed $target [llength $ungated] $added]
}


# TREE TAPS
# Nets of the ungated tree below a net, through its buffers.
proc tree_nets {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Each tree net with its driver's place in um and its late arrival at the
# slow corner: {net x y arrival}.
proc tree_taps {root_net} {
  set taps {}
  foreach net [tree_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [iterm_location $iterm] x y
        lappend taps [list $net $x $y [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]]
      }
    }
  }
  return $taps
}

# The tap from which a pin at x and y, behind a buffer of the given delay
# and a repeated clock wire (CLOCK_WIRE_DELAY in ps/um), comes nearest the
# target arrival: {net estimate distance}.
proc nearest_tap {taps x y target buffer_delay} {
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set estimate [expr {$arrival + $distance * $::env(CLOCK_WIRE_DELAY) + $buffer_delay}]
    if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $estimate $distance]
    }
  }
  return $best
}

# CLOCK BRANCHES
# Gated and ungated registers of one clock are brought to the same mean
# arrival at the slow corner. If the gated registers arrive late, every
# subtree that holds ungated registers only is delayed at its input;
# otherwise each gate is delayed at its clock pin. The camera clock, whose
# registers all lie on port paths, had its two stages 57 ps apart in the
# extraction of top-route-2.
proc balance_clock_branches {root_net} {
  update_clock_timing
  lassign [clock_sinks $root_net] gates ungated gated
  set ungated_mean [mean_pin_arrival $ungated]
  set gated_mean [mean_pin_arrival $gated]
  if {$ungated_mean eq "" || $gated_mean eq ""} {
    return
  }
  set late [expr {$gated_mean - $ungated_mean}]
  set step $::env(CLOCK_BUFFER_STEP)
  set added 0
  if {$late > $step / 2} {
    foreach iterm [ungated_inputs $root_net] {
      incr added [insert_clock_delay $iterm $late $step]
    }
  } elseif {$late < -$step / 2} {
    dict for {gate pins} $gates {
      incr added [insert_clock_delay [$gate findITerm CLK] [expr {-$late}] $step]
    }
  }
  puts [format "[$root_net getName]: ungated registers at %.1f ps, gated at %.1f ps: %d buffers" \
    $ungated_mean $gated_mean $added]
  update_clock_timing
}

# Input pins of the largest subtrees below a net that reach no clock gate,
# and the register clock pins on nets that also feed a gate.
proc ungated_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set gates [dict create]
      set below {}
      walk_clock_sinks [[$inst findITerm Y] getNet] "" gates below
      if {[dict size $gates] == 0 && [llength $below] > 0} {
        lappend found $iterm
      } elseif {[dict size $gates] > 0 && [llength $below] > 0} {
        lappend found {*}[ungated_inputs [[$inst findITerm Y] getNet]]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend found $iterm
    }
  }
  return $found
}

# Setup repair swapped the top tree's buffers to SLVT after levelling, which
# moved the top's registers 134 ps ahead of the banks. Every buffer and
# inverter of the core_clk tree, below the clock gates too, is therefore
# kept from repair, once its supplies are connected (a kept cell is skipped
# by the global connection).
proc keep_clock_buffers {net} {
  set count 0
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      $inst setDoNotTouch 1
      incr count [expr {1 + [keep_clock_buffers [[$inst findITerm Y] getNet]]}]
    } elseif {[string match ICG* $master] && [$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
      incr count [keep_clock_buffers [[$inst findITerm GCLK] getNet]]
    }
  }
  return $count
}
