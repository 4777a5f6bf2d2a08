# TIE CELLS
# Synthesis leaves one tie cell of each kind, and at the top the tie-high
# net ran about 70 um to the reset synchronisers of all three clocks, which
# missed the slew limit. Each load gets a tie cell beside it before the
# tree, and the legalisation after the tree places them. The new cells take
# plain names, since the resizer names them after the load's instance with
# its escaped brackets.
foreach tie [list $::env(TIEHI_CELL) $::env(TIELO_CELL)] {
  lassign $tie cell port
  repair_tie_fanout -separation 1 $cell/$port
}
set tie_index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst rename tie_$tie_index
    incr tie_index
  }
}
puts "tie cells: $tie_index"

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
  split_camera_leaves
  split_core_leaves $root_net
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
  trim_port_gates $root_net
  set ports [port_path_registers]
  balance_clock_leaves core_clk $root_net $ports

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
  balance_clock_branches [[$block findBTerm cam_clk] getNet]
  balance_clock_leaves cam_clk [[$block findBTerm cam_clk] getNet] $ports
  repeat_clock_wires
  connect_supplies
  estimate_parasitics -placement
}

# CAMERA CLOCK LEAVES
# The camera registers stand in a band 14 um tall across the spine. The
# builder gave each leaf up to 23 of them over 100 to 240 um of wire, which
# the router takes on M2 to M4, and top-route-2 read 131 ps of clock slew
# at the typical corner there. Each leaf is split into runs of at most
# CAM_LEAF_SINKS registers within CAM_LEAF_SPAN um (width plus height), in
# order along the band, and every run gets a buffer of its own, so that
# every camera register sits one buffer deeper.
proc split_camera_leaves {} {
  set block [ord::get_db_block]
  set gates [dict create]
  set ungated {}
  walk_clock_sinks [[$block findBTerm cam_clk] getNet] "" gates ungated
  set branches [dict create ungated $ungated]
  dict for {gate pins} $gates {
    dict set branches [$gate getName] $pins
  }

  set runs {}
  set leaf_places [dict create]
  set registers 0
  dict for {branch pins} $branches {
    set leaves [dict create]
    foreach iterm $pins {
      dict lappend leaves [[$iterm getNet] getName] $iterm
      incr registers
    }
    dict for {name leaf_pins} $leaves {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set leaf_places $branch $name [iterm_location $iterm]
        }
      }
      set placed [lsort -real -index 1 [lmap iterm $leaf_pins {concat [list $iterm] [iterm_location $iterm]}]]
      set run {}
      foreach entry $placed {
        lassign $entry iterm x y
        if {[llength $run] > 0} {
          set xs [concat [lmap item $run {lindex $item 1}] $x]
          set ys [concat [lmap item $run {lindex $item 2}] $y]
          set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
          if {[llength $run] >= $::env(CAM_LEAF_SINKS) || $span > $::env(CAM_LEAF_SPAN)} {
            lappend runs [list $branch $name $run]
            set run {}
          }
        }
        lappend run $entry
      }
      lappend runs [list $branch $name $run]
    }
  }

  # The builder can leave a register well away from the rest of its leaf
  # (200 um in top-clock-4), and the wire repair then put two repeaters in
  # front of it alone, 57 ps late. A run further than
  # half a clock wire length from its leaf buffer is moved to the nearest
  # leaf of the same branch, so long as its own leaf keeps another run.
  set reach [expr {$::env(CLOCK_WIRE_LENGTH) / 2.0}]
  set kept [dict create]
  foreach entry $runs {
    dict incr kept [lindex $entry 1]
  }
  set moved 0
  foreach entry $runs {
    lassign $entry branch name run
    lassign [run_centre $run] x y
    set best $name
    set best_distance [place_distance [dict get $leaf_places $branch $name] $x $y]
    if {$best_distance <= $reach || [dict get $kept $name] < 2} continue
    dict for {other place} [dict get $leaf_places $branch] {
      set distance [place_distance $place $x $y]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq $name} continue
    foreach item $run {
      [lindex $item 0] disconnect
      [lindex $item 0] connect [$block findNet $best]
    }
    dict incr kept $name -1
    dict incr kept $best
    incr moved
  }

  estimate_parasitics -placement
  foreach entry $runs {
    camera_leaf_buffer [lindex $entry 2]
  }
  puts "camera clock leaves: [llength $runs] runs of $registers registers, $moved moved to a nearer leaf"
}

proc run_centre {run} {
  set x 0.0
  set y 0.0
  foreach item $run {
    set x [expr {$x + [lindex $item 1] / [llength $run]}]
    set y [expr {$y + [lindex $item 2] / [llength $run]}]
  }
  return [list $x $y]
}

proc place_distance {place x y} {
  return [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
}

proc camera_leaf_buffer {run} {
  clock_buffer [lmap item $run {lindex $item 0}] {*}[run_centre $run] camera_clock_leaf
}

# CORE CLOCK LEAVES
# The read check registers lie strung out along the spine, and the builder
# gave their leaves 4 to 15 registers on 74 to 204 um of wire. At the tree
# stage they read up to 80.5 ps of clock slew at the typical corner, and
# top-route-2 read 109.4 ps once extracted. A leaf whose registers see more
# than CORE_LEAF_SLEW ps at the slow corner is cut into runs of at most
# CORE_LEAF_SINKS registers within CORE_LEAF_SPAN um. The run nearest the
# leaf buffer stays on it and the buffer moves to its centre. Every other
# run gets a copy of that buffer at its centre, on the same input net, so
# that no register sits deeper in the tree.
proc split_core_leaves {root_net} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set gates [dict create]
  set registers {}
  walk_clock_sinks $root_net "" gates registers
  dict for {gate pins} $gates {
    lappend registers {*}$pins
  }
  set leaves [dict create]
  foreach iterm $registers {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }

  set cuts {}
  set worst 0.0
  dict for {name pins} $leaves {
    set slews [lmap iterm $pins {get_property [get_pins [iterm_name $iterm]] slew_max}]
    set slew [tcl::mathfunc::max {*}$slews]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $::env(CORE_LEAF_SLEW)} continue
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      puts "core_clk leaf $name ([format %.1f $slew] ps) has no buffer to copy"
      continue
    }
    set runs [leaf_runs $pins $::env(CORE_LEAF_SINKS) $::env(CORE_LEAF_SPAN)]
    set arrivals [lmap run $runs {mean_pin_arrival [lmap item $run {lindex $item 0}]}]
    lappend cuts [list $name $driver $runs $arrivals]
    puts [format "  leaf %-52s %3d registers, %5.1f ps: %d runs" $name [llength $pins] $slew [llength $runs]]
  }

  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  set runs_placed {}
  foreach cut $cuts {
    lassign $cut name driver runs arrivals
    set driver_place [iterm_location [$driver findITerm Y]]
    set nearest 0
    set nearest_distance 1e30
    for {set index 0} {$index < [llength $runs]} {incr index} {
      set distance [place_distance $driver_place {*}[run_centre [lindex $runs $index]]]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    for {set index 0} {$index < [llength $runs]} {incr index} {
      set run [lindex $runs $index]
      lassign [run_centre $run] x y
      if {$index == $nearest} {
        $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set buffer $driver
      } else {
        set buffer [copy_leaf_buffer $driver [lmap item $run {lindex $item 0}] $x $y core_clock_leaf_$copies]
        incr copies
      }
      lappend runs_placed [list $buffer [lmap item $run {lindex $item 0}] [lindex $arrivals $index]]
    }
  }
  estimate_parasitics -placement
  puts [format "core_clk leaves: %d of %d cut with %d buffer copies, worst slew before %.1f ps" \
    [llength $cuts] [dict size $leaves] $copies $worst]

  # A cut leaf loses most of its wire delay. In top-clock-6 the port
  # register read_taken came 31 ps earlier and sat 45.9 ps before the mean,
  # so every run that now arrives more than half a buffer early is delayed
  # back towards its arrival before the cut.
  set step $::env(CLOCK_BUFFER_STEP)
  set added 0
  foreach entry $runs_placed {
    lassign $entry buffer pins before
    set early [expr {$before - [mean_pin_arrival $pins]}]
    if {$early > $step / 2} {
      incr added [insert_clock_delay [$buffer findITerm A] $early $step]
    }
  }
  puts "core_clk leaves delayed back to their arrival before the cut with $added buffers"
  update_clock_timing
}

# Runs of at most the given count of pins within the given span (width
# plus height), in order along x. Each run is a list of {iterm x y}.
proc leaf_runs {pins sinks span} {
  set placed [lsort -real -index 1 [lmap iterm $pins {concat [list $iterm] [iterm_location $iterm]}]]
  set runs {}
  set run {}
  foreach entry $placed {
    lassign $entry iterm x y
    if {[llength $run] > 0} {
      set xs [concat [lmap item $run {lindex $item 1}] $x]
      set ys [concat [lmap item $run {lindex $item 2}] $y]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $run] >= $sinks || $width > $span} {
        lappend runs $run
        set run {}
      }
    }
    lappend run $entry
  }
  lappend runs $run
  return $runs
}

# A copy of a leaf buffer at x and y in um, on the same input net, that
# takes over the given register clock pins. It returns the copy.
proc copy_leaf_buffer {driver loads x y name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm Y] connect $net
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $copy
}

# PORT REGISTER GATES
# Port budgets count from the mean of all registers, but the gates are
# trimmed to the ungated registers, which arrive earlier. In top-route-2
# the update skid and lane registers sat 40 ps before the mean from
# placement parasitics and up to 76 ps before it once extracted. Each gate whose port registers
# arrive early is delayed at its clock pin until they meet the mean.
proc trim_port_gates {root_net} {
  set ports [port_registers]
  set gates [dict create]
  set ungated {}
  walk_clock_sinks $root_net "" gates ungated
  set registers $ungated
  dict for {gate pins} $gates {
    lappend registers {*}$pins
  }
  set target [mean_pin_arrival $registers]
  set step $::env(CLOCK_BUFFER_STEP)
  set added 0
  dict for {gate pins} $gates {
    set port_pins [lmap iterm $pins {
      expr {[dict exists $ports [string map {\\ {}} [[$iterm getInst] getName]]] ? $iterm : [continue]}
    }]
    if {[llength $port_pins] == 0} continue
    set early [expr {$target - [mean_pin_arrival $port_pins]}]
    if {$early > $step / 2} {
      set count [insert_clock_delay [$gate findITerm CLK] $early $step]
      incr added $count
      puts [format "  gate %-44s %4d port registers %.1f ps early: %d buffers" [$gate getName] [llength $port_pins] $early $count]
    }
  }
  puts [format "port register gates trimmed to the mean of %.1f ps with %d buffers" $target $added]
  update_clock_timing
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

# LEAF BALANCE
# The steps above level whole branches, and the builder's own balance
# leaves single leaves far from the mean. In top-lanes-1, after the tree
# stage and on placement parasitics, core_clk's registers spread from 106
# ps before the mean to 60 ps after it (a gated slice branch late, the bank
# request registers and the readout handshake registers early), and
# cam_clk's from 33 ps before to 42 ps after; routed and extracted they
# spread from 105 before to 61 after and from 44 before to 60 after. Sign-off
# holds the registers on port paths within 5% of the period of the mean
# (46.3 ps for core_clk, 50 ps for cam_clk), and a setup miss of 40 ps there
# (the read check into bank_rdq_valid) had its capture register 97 ps early.
# The tree stage's estimates put the same leaves early or late as the
# extraction did, so each clock is balanced here in three passes: the
# highest subtrees that are off (a clock gate, or a buffer with all that
# hangs below it), then the leaves twice. Whatever arrives more than half a
# buffer step (CLOCK_BUFFER_STEP) from the mean at the slow corner is moved:
# an early one gets buffers ahead of its input, and a late one takes its
# input from a tree net of its own branch that comes nearer the time it
# needs, within half a clock wire length, so that no register leaves its
# clock gate. Sources further away did not serve: with two and a half
# lengths and a third pass the balance diverged, and with one length one
# leaf came out 137 ps late, since the wire to it is not repeated and reads
# far slower than the estimate. Trunk nets of the bank clock pins and nets
# that clock registers are not used as such a source, nor the input net of
# the one that moves, nor a clock gate's output, and a source takes one
# moved input in a pass: eight late leaves of one gated slice branch, all
# hung on the gate's output and the buffer below it, came out 67 to 115 ps
# late, since the estimate leaves out the load they add. A late subtree with
# no such source is not moved, and the subtrees below it are looked at
# instead.

# Registers on port paths: those whose D is reached from an input port, or
# which reach an output port, through any depth of logic (scan, test mode
# and clock ports aside). Only reported here.
proc port_path_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] eq "CLOCK" ||
        [string match scan_* $name] || $name in {test_mode core_clk cam_clk reg_clk}} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set todo [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $todo] > 0} {
      set net [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
        if {[regexp {^(SDF|DFF)} $master]} {
          if {$output || [[$iterm getMTerm] getName] eq "D"} {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach term [$inst getITerms] {
          if {($output ? [$term isInputSignal] : [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
            lappend todo [$term getNet]
          }
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The net at the head of a net's branch: the clock gate's output above it,
# or the clock port's net.
proc branch_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Offsets in ps from the clock's mean at the slow corner, by register clock
# pin (the database's terminal).
proc register_offsets {clock} {
  set mean [mean_clock_arrival $clock slow]
  set offsets [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "no clock pin [get_full_name $pin] in the database"
    }
    dict set offsets $iterm [expr {[dict get $corners slow] * 1e12 - $mean}]
  }
  return $offsets
}

proc mean_offset {offsets iterms} {
  set values [lmap iterm $iterms {expr {[dict exists $offsets $iterm] ? [dict get $offsets $iterm] : [continue]}}]
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A source for a late input: the tree net of its own branch whose driver
# arrival, with the repeated wire, comes nearest the time the input needs,
# and at least halves the miss. It returns {net estimate distance} or "".
proc earlier_source {iterm offset} {
  set arrival [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
  set target [expr {$arrival - $offset}]
  lassign [iterm_location $iterm] x y
  set best ""
  set branch [branch_net [$iterm getNet]]
  if {![info exists ::branch_taps($branch)]} {
    set ::branch_taps($branch) [tree_taps $branch]
  }
  foreach tap $::branch_taps($branch) {
    lassign $tap net tap_x tap_y tap_arrival
    if {$tap_arrival >= $arrival || $net eq [$iterm getNet] || [string match bank_clock* [$net getName]] ||
        [info exists ::taken_sources($net)] || ![regexp {^BUF} [[[net_driver $net] getMaster] getName]]} continue
    set clocks_registers 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_register [$load getInst]]} {
        set clocks_registers 1
        break
      }
    }
    if {$clocks_registers} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $::env(CLOCK_WIRE_LENGTH) / 2.0} continue
    set estimate [expr {$tap_arrival + $distance * $::env(CLOCK_WIRE_DELAY)}]
    if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $estimate $distance]
    }
  }
  if {$best ne "" && abs([lindex $best 1] - $target) > abs($offset) / 2.0} {
    return ""
  }
  return $best
}

# One pass over a list of {label input offset}: early inputs get buffers,
# late ones a new source. Sources are chosen before any is connected, since
# the estimated parasitics must see a new connection before timing is read.
proc move_clock_inputs {clock kind items} {
  set step $::env(CLOCK_BUFFER_STEP)
  set delayed 0
  set added 0
  set moves {}
  array unset ::branch_taps
  array unset ::taken_sources
  foreach item $items {
    lassign $item label input offset
    if {$offset < 0} {
      set count [insert_clock_delay $input [expr {-$offset}] $step]
      incr delayed
      incr added $count
      puts [format "  %s %s %-44s %+6.1f ps: %d buffers ahead" $clock $kind $label $offset $count]
    } else {
      set source [earlier_source $input $offset]
      if {$source eq ""} {
        puts [format "  %s %s %-44s %+6.1f ps: no nearer source" $clock $kind $label $offset]
        continue
      }
      lassign $source net estimate distance
      set ::taken_sources($net) 1
      lappend moves [list $input $net]
      puts [format "  %s %s %-44s %+6.1f ps: from %s, %.1f um away, about %+.1f ps" $clock $kind $label $offset \
        [$net getName] $distance [expr {$estimate - [get_property [get_pins [iterm_name $input]] arrival_max_rise] + $offset}]]
    }
  }
  foreach move $moves {
    lassign $move input net
    $input disconnect
    $input connect $net
  }
  puts [format "%s %s: %d delayed with %d buffers, %d moved to an earlier source" $clock $kind $delayed $added [llength $moves]]
  update_clock_timing
}

proc report_clock_spread {clock label ports} {
  set offsets [register_offsets $clock]
  set step $::env(CLOCK_BUFFER_STEP)
  foreach group {all port} {
    set values {}
    dict for {iterm offset} $offsets {
      if {$group eq "port" && ![dict exists $ports [[$iterm getInst] getName]]} continue
      lappend values $offset
    }
    if {[llength $values] == 0} continue
    set outside [llength [lmap value $values {expr {abs($value) > $step / 2.0 ? 1 : [continue]}}]]
    puts [format "%s %s, %s registers (%d): %+.1f to %+.1f ps from the mean, %d beyond %.0f ps" $clock $label \
      $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $outside [expr {$step / 2.0}]]
  }
}

proc balance_clock_leaves {clock root_net ports} {
  set step $::env(CLOCK_BUFFER_STEP)
  update_clock_timing
  report_clock_spread $clock "before the leaf balance" $ports

  # Subtrees: from the root down, the first buffer or clock gate whose
  # registers below are off, with all that hangs below it. The camera
  # registers of one stretch of the band sat about 45 ps late behind one
  # repeated branch, with every source near their leaves as late.
  set offsets [register_offsets $clock]
  array unset ::registers_below
  move_clock_inputs $clock subtree [off_subtrees $root_net $offsets]

  # Leaves: the nets that clock registers. A leaf whose buffer clocks only
  # registers moves with its buffer; otherwise its registers get buffers of
  # their own, and are not moved up.
  for {set pass 0} {$pass < 2} {incr pass} {
    set offsets [register_offsets $clock]
    set leaves [dict create]
    dict for {iterm offset} $offsets {
      dict lappend leaves [$iterm getNet] $iterm
    }
    set items {}
    dict for {net pins} $leaves {
      set offset [mean_offset $offsets $pins]
      if {abs($offset) <= $step / 2.0} continue
      set driver [net_driver $net]
      set only_registers 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
          set only_registers 0
        }
      }
      if {$driver ne "" && $only_registers && [regexp {^BUF} [[$driver getMaster] getName]]} {
        lappend items [list [$net getName] [$driver findITerm A] $offset]
      } elseif {$offset < 0} {
        lassign [iterm_location [lindex $pins 0]] x y
        set count [expr {max(1, round(-$offset / $step))}]
        set input [clock_buffer $pins $x $y clock_delay]
        for {set index 1} {$index < $count} {incr index} {
          set input [clock_buffer [list $input] $x $y clock_delay]
        }
        puts [format "  %s leaf %-44s %+6.1f ps: %d buffers ahead of its %d registers" $clock [$net getName] \
          $offset $count [llength $pins]]
      } else {
        puts [format "  %s leaf %-44s %+6.1f ps: late, with no buffer of its own" $clock [$net getName] $offset]
      }
    }
    move_clock_inputs $clock leaf $items
  }
  report_clock_spread $clock "after the leaf balance" $ports
}

# Register clock pins below a tree net, through buffers, inverters and
# clock gates (memorised by net).
proc registers_below {net} {
  set id [$net getId]
  if {[info exists ::registers_below($id)]} {
    return $::registers_below($id)
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set below [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set below [[$inst findITerm GCLK] getNet]
    } elseif {[is_register $inst]} {
      lappend found $iterm
      continue
    } else {
      continue
    }
    if {$below ne "NULL"} {
      lappend found {*}[registers_below $below]
    }
  }
  set ::registers_below($id) $found
  return $found
}

# {label input offset} of the highest buffers and clock gates below a net
# whose registers are off the mean by more than half a buffer step. Those
# that clock registers directly are left to the leaf passes, and the bank
# clock trunk is not moved.
proc off_subtrees {net offsets} {
  set step $::env(CLOCK_BUFFER_STEP)
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match bank_clock* [$inst getName]]} continue
    if {[regexp {^(BUF|INV)} $master]} {
      set below [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set below [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$below eq "NULL"} continue
    set leaf 0
    foreach load [$below getITerms] {
      if {[$load isInputSignal] && [is_register [$load getInst]]} {
        set leaf 1
      }
    }
    if {$leaf} continue
    set offset [mean_offset $offsets [registers_below $below]]
    if {$offset eq ""} continue
    if {$offset < -$step / 2.0 || ($offset > $step / 2.0 && [earlier_source $iterm $offset] ne "")} {
      lappend items [list [$inst getName] $iterm $offset]
    } else {
      lappend items {*}[off_subtrees $below $offsets]
    }
  }
  return $items
}
