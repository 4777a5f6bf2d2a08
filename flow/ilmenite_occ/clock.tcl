# BANK CLOCK PINS
# The tree builder would put the eight bank clock pins on a macro tree of
# their own. They are taken off the port before the tree is built, and a
# trunk of our own drives them afterwards, early by the bank's own
# insertion delay, so that the registers inside a bank and the top's
# registers see about the same clock arrival.
proc level_before_tree {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm core_clk] getNet]
  set ::bank_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "occ_bank"} continue
    set pin [$inst findITerm core_clk]
    if {[$pin getNet] ne $clock_net} {
      error "[$inst getName]/core_clk is not on the core_clk port"
    }
    $pin disconnect
    lappend ::bank_clock_pins $pin
  }
  if {[llength $::bank_clock_pins] != 8} {
    error "expected eight bank clock pins, found [llength $::bank_clock_pins]"
  }
  puts "bank clock pins taken off the port: [llength $::bank_clock_pins]"
}

# MEASURES
# The bank's mean register arrival at one corner, from its own tree report.
proc bank_insertion {corner} {
  set report $::env(BANK_CLOCK_REPORT)
  if {![file exists $report]} {
    error "bank clock report $report not found"
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp "mean register clock arrival at $corner: (\[-0-9.\]+) ps" $text -> arrival]} {
    error "$report gives no mean register clock arrival at $corner"
  }
  return $arrival
}

# Arrival in ps at a clock pin, midway between early and late as in the
# mean register arrival.
proc clock_pin_arrival {iterm corner} {
  set vertex [lindex [[get_pins [iterm_name $iterm]] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $arrivals core_clk $corner] * 1e12}]
}

proc latest_pin_arrival {iterms} {
  return [tcl::mathfunc::max {*}[lmap iterm $iterms {clock_pin_arrival $iterm slow}]]
}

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

# Repeaters in front of one input pin on the straight line to x and y, so
# that no wire is longer than the repair length and the platform's small
# repeaters stay off the trunk. It returns the input pin nearest x and y.
proc repeat_toward {load x y} {
  set reach [expr {0.9 * $::env(CLOCK_WIRE_LENGTH)}]
  lassign [iterm_location $load] load_x load_y
  set pieces [expr {int(ceil((abs($x - $load_x) + abs($y - $load_y)) / $reach))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set fraction [expr {double($piece) / $pieces}]
    set load [clock_buffer [list $load] [expr {$load_x + ($x - $load_x) * $fraction}] \
      [expr {$load_y + ($y - $load_y) * $fraction}] bank_clock_repeater]
  }
  return $load
}

proc trunk_buffer {loads x y} {
  return [clock_buffer [lmap load $loads {repeat_toward $load $x $y}] $x $y bank_clock_trunk]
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

proc trim_clock_gates {root_net} {
  set gates [dict create]
  set ungated {}
  walk_clock_sinks $root_net "" gates ungated
  set gated {}
  dict for {gate pins} $gates {
    lappend gated {*}$pins
  }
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

# TRUNK
# Every bank pin gets a buffer of its own. The two banks of a column (one
# above the spine, one below) share a buffer on the spine, just above the
# camera band, and columns are joined in pairs along the spine. Every bank
# pin then lies the same wire length from the root, which keeps the banks
# level at every corner. The top's register tree and the trunk each start
# with a buffer beside the root buffer, so that a delay added to either is
# common to all of its registers.
proc level_after_tree {} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root_buffer [$iterm getInst]
    }
  }
  set root_net [[$root_buffer findITerm Y] getNet]
  set root_xy [iterm_location [$root_buffer findITerm Y]]
  update_clock_timing
  trim_clock_gates $root_net
  set top_loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend top_loads $iterm
    }
  }
  set top_input [clock_buffer $top_loads {*}$root_xy top_clock_root]

  set columns {}
  set column_banks {}
  set spine_y 0.0
  foreach pin $::bank_clock_pins {
    $pin connect $root_net
    lassign [iterm_location $pin] x y
    dict lappend columns [format %.3f $x] [clock_buffer [list $pin] $x $y bank_clock_pin]
    dict lappend column_banks [format %.3f $x] $pin
    set spine_y [expr {$spine_y + $y / [llength $::bank_clock_pins]}]
  }
  set trunk_y [expr {$spine_y + $::env(CAM_BAND) / 2.0 + 1.0}]

  set level {}
  set column_inputs {}
  foreach x [lsort -real [dict keys $columns]] {
    set input [trunk_buffer [dict get $columns $x] $x $trunk_y]
    lappend level [list $input $x]
    dict set column_inputs $x $input
  }
  while {[llength $level] > 1} {
    set next {}
    foreach {left right} $level {
      if {$right eq ""} {
        lappend next $left
        continue
      }
      set x [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
      lappend next [list [trunk_buffer [list [lindex $left 0] [lindex $right 0]] $x $trunk_y] $x]
    }
    set level $next
  }
  set trunk_input [clock_buffer [list [repeat_toward [lindex $level 0 0] {*}$root_xy]] {*}$root_xy bank_clock_root]

  # The top tree's own long wires are repeated before anything is measured.
  repeat_clock_wires
  update_clock_timing

  # LEVELLING
  # A bank's registers are estimated at its pin arrival plus the bank's
  # mean insertion. If the trunk cannot bring the pins that early, the top
  # tree is delayed at its root. Otherwise the trunk is delayed at
  # its root, and then any column that still arrives early.
  set insertion [bank_insertion slow]
  set step $::env(CLOCK_BUFFER_STEP)
  for {set round 0} {$round < 3} {incr round} {
    set top_mean [mean_clock_arrival core_clk slow]
    set latest [latest_pin_arrival $::bank_clock_pins]
    set late [expr {$latest + $insertion - $top_mean}]
    puts [format "top registers at %.1f ps, latest bank pin at %.1f ps, banks %+.1f ps from the top (slow)" \
      $top_mean $latest $late]
    if {abs($late) < $step / 2} break
    if {$late > 0} {
      puts "top tree delayed at its root by [insert_clock_delay $top_input $late $step] buffers"
    } else {
      puts "trunk delayed at its root by [insert_clock_delay $trunk_input [expr {-$late}] $step] buffers"
    }
    update_clock_timing
  }

  set top_mean [mean_clock_arrival core_clk slow]
  dict for {x input} $column_inputs {
    set early [expr {$top_mean - $insertion - [latest_pin_arrival [dict get $column_banks $x]]}]
    if {$early > $step / 2} {
      puts [format "column at x = %.1f um delayed by %d buffers" $x [insert_clock_delay $input $early $step]]
    }
  }
  update_clock_timing
  report_bank_clocks
  repeat_clock_wires
  connect_supplies
  puts "core_clk tree buffers kept from repair: [keep_clock_buffers [[$block findBTerm core_clk] getNet]]"
  estimate_parasitics -placement
}

# One pass of the wire repair can leave a wire for the next, and a later
# pass cannot insert a buffer ahead of a kept one, so passes are repeated
# until nothing is added.
proc repeat_clock_wires {} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 4} {incr pass} {
    set before [llength [$block getInsts]]
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)
    if {[llength [$block getInsts]] == $before} break
  }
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

# Pin arrival of each bank and the estimate of its registers' arrival,
# against the mean of the top's registers.
proc report_bank_clocks {} {
  foreach corner {slow fast} {
    set insertion [bank_insertion $corner]
    set top_mean [mean_clock_arrival core_clk $corner]
    puts [format "%s: top registers %.1f ps, bank insertion %.1f ps" $corner $top_mean $insertion]
    foreach pin $::bank_clock_pins {
      set arrival [clock_pin_arrival $pin $corner]
      puts [format "  %-16s pin %6.1f ps, registers about %6.1f ps, %+6.1f ps from the top" \
        [iterm_name $pin] $arrival [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $top_mean}]]
    }
  }
}
