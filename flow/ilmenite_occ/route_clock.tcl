# CLOCK GATES ON ROUTED PARASITICS (stage 7_clk)
# The tree stage trims the clock gates on placement parasitics, and global
# routing moves the gated branches against the rest: in top-readout-1 the
# read check's request gate read 20 ps early at the tree stage and 55 ps
# late at global route, while the gated registers as a whole came 40 to 80
# ps later than the ungated ones. This stage routes the tree stage's
# database globally, as the global route stage will, and on those
# parasitics gives each gate whose registers arrive more than
# PORT_GATE_TOLERANCE before the mean of all registers at the slow corner
# buffers ahead of its clock pin, and takes from each gate whose registers
# arrive more than CLOCK_GATE_TOLERANCE after it delay buffers (the
# builder's or the tree stage's) of the chain that serves its clock pin
# alone. The banks are then levelled with the top's registers again, as at
# the tree stage. Every buffer added here is kept from repair, like the rest
# of the tree. The global route stage starts afresh from this database: in
# one session with the global route, the edits left the resizer's
# parasitics inconsistent (EST-0104), and its insert_buffer stopped with a
# floating-point exception in an incremental route.
source flow/common.tcl
source flow/clock_trim.tcl
source flow/ilmenite_occ/clock.tcl

# Delay buffers that drive only the gate's clock pin or the next buffer of
# such a chain, nearest the gate first.
proc routed_gate_chain {gate} {
  set chain {}
  set iterm [$gate findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      } elseif {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$loads != 1 || $driver eq "" || ![regexp {^(delaybuf_|clock_delay)} [$driver getName]]} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Delay buffers ahead of a pin, about one for each CLOCK_BUFFER_STEP of the
# delay, made in the database itself: the resizer's insert_buffer stops
# with a floating-point exception once the global route is incremental.
# Each is placed at the pin, kept from repair like the pin's own cell, and
# legalised afterwards.
# It returns how many were inserted.
proc insert_kept_delay {iterm delay} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
  set count [expr {max(0, round($delay / $::env(CLOCK_BUFFER_STEP)))}]
  lassign [$iterm getAvgXY] found x y
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set name route_clock_delay_[incr ::route_clock_delays]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set iterm [$buffer findITerm A]
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  $load setDoNotTouch $kept
  return $count
}
set ::route_clock_delays 0

# A kept buffer taken out of the tree: its loads, kept cells too, move to
# its input net, and the buffer and its output net are deleted.
proc routed_take_out {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc routed_gate_trim {} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm core_clk] getNet]
  set gates [dict create]
  set registers {}
  walk_clock_sinks $root_net "" gates registers
  dict for {gate pins} $gates {
    lappend registers {*}$pins
  }
  set target [mean_pin_arrival $registers]

  # Every gate is measured before anything changes.
  set late_gates {}
  set early_gates {}
  dict for {gate pins} $gates {
    if {[llength $pins] == 0} continue
    set late [expr {[mean_pin_arrival $pins] - $target}]
    if {$late > $::env(CLOCK_GATE_TOLERANCE)} {
      set chain {}
      set gained 0.0
      foreach buffer [routed_gate_chain $gate] {
        set delay [expr {[get_property [get_pins [iterm_name [$buffer findITerm Y]]] arrival_max_rise] -
                         [get_property [get_pins [iterm_name [$buffer findITerm A]]] arrival_max_rise]}]
        if {$late - $gained < $delay / 2} break
        set gained [expr {$gained + $delay}]
        lappend chain [$buffer getName]
      }
      lappend late_gates [list $gate [llength $pins] $late $chain $gained]
    } elseif {-$late > $::env(PORT_GATE_TOLERANCE)} {
      lappend early_gates [list $gate [llength $pins] $late]
    }
  }

  set shift 0.0
  set taken 0
  foreach entry $late_gates {
    lassign $entry gate count late chain gained
    foreach name $chain {
      routed_take_out [$block findInst $name]
    }
    incr taken [llength $chain]
    set shift [expr {$shift - $gained * $count / [llength $registers]}]
    puts [format "  gate %-44s %4d registers %+6.1f ps: %d delay buffers taken out (%.1f ps)" \
      [$gate getName] $count $late [llength $chain] $gained]
  }
  set added 0
  foreach entry $early_gates {
    lassign $entry gate count late
    set buffers [insert_kept_delay [$gate findITerm CLK] [expr {-$late}]]
    incr added $buffers
    set shift [expr {$shift + $buffers * $::env(CLOCK_BUFFER_STEP) * $count / [llength $registers]}]
    puts [format "  gate %-44s %4d registers %+6.1f ps: %d buffers" [$gate getName] $count $late $buffers]
  }
  puts [format "clock gates on the global route: mean of %d registers %.1f ps at the slow corner, %d delay buffers taken out, %d added, mean moved about %+.1f ps" \
    [llength $registers] $target $taken $added $shift]
  return $shift
}

# The trunk's and the top tree's inputs below the root buffer.
proc routed_tree_inputs {} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set trunk ""
  set top ""
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match bank_clock_root* [[$iterm getInst] getName]]} {
      set trunk $iterm
    } else {
      set top $iterm
    }
  }
  if {$trunk eq "" || $top eq ""} {
    error "the root net [$root_net getName] drives no trunk and top tree pair"
  }
  return [list $trunk $top]
}

# The banks' place against the top's registers, measured before the gates
# change: {late trunk_input top_input}.
proc routed_bank_measure {} {
  set block [ord::get_db_block]
  set ::bank_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "occ_bank"} {
      lappend ::bank_clock_pins [$inst findITerm core_clk]
    }
  }
  set top_mean [mean_clock_arrival core_clk slow]
  set latest [latest_pin_arrival $::bank_clock_pins]
  set late [expr {$latest + [bank_insertion slow] - $top_mean}]
  puts [format "global route: top registers at %.1f ps, latest bank pin at %.1f ps, banks %+.1f ps from the top (slow)" \
    $top_mean $latest $late]
  return $late
}

# The gates' changes move the top's mean by about the given shift; the tree
# whose registers come early is delayed at its root.
proc routed_bank_levelling {late shift} {
  lassign [routed_tree_inputs] trunk_input top_input
  set late [expr {$late - $shift}]
  set step $::env(CLOCK_BUFFER_STEP)
  puts [format "banks about %+.1f ps from the top once the gates are trimmed" $late]
  if {$late > $step / 2} {
    puts "top tree delayed at its root by [insert_kept_delay $top_input $late] buffers"
  } elseif {$late < -$step / 2} {
    puts "trunk delayed at its root by [insert_kept_delay $trunk_input [expr {-$late}]] buffers"
  }
}

# STAGE
load_stage $level_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints

# The global route stage's layer capacities (the layer script's M7 share is
# set on loading).
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set banks_late [routed_bank_measure]
set shift [routed_gate_trim]
routed_bank_levelling $banks_late $shift
legalise

# The global connection skips kept cells.
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match route_clock_delay_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend added $inst
  }
}
connect_supplies
foreach inst $added {
  $inst setDoNotTouch 1
}
check_placement -verbose
save_stage 7_clk
