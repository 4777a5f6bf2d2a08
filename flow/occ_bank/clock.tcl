# GATED BRANCHES
# The tree builder gives every clock gate a subtree of two or three levels
# and balances it against the ungated registers, so each gate is clocked
# about 140 ps ahead of its registers and its enable loses that time. A gate
# with few registers is given a single buffer for them instead, and buffers
# ahead of its clock pin put the registers back at their old arrival. The
# enable then gains the delay of the levels taken out.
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

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc sink_pins {iterms} {
  return [lmap iterm $iterms {get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
}

proc level_after_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer $::env(CTS_BUFFER)
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement

  # Branches to flatten, with their registers' arrival before
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [[$inst findITerm GCLK] getNet]
    set sinks {}
    set buffers {}
    gated_sinks $gclk sinks buffers
    if {[llength $buffers] == 0 || [llength $sinks] > $::env(FLAT_GATE_SINKS)} continue
    lappend branches [list $inst $gclk $sinks $buffers [mean_arrival [sink_pins $sinks]]]
  }

  # One buffer for each branch
  set index 0
  set placed {}
  foreach branch $branches {
    lassign $branch gate gclk sinks buffers before
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found sink_x sink_y
      set x [expr {$x + double($sink_x) / [llength $sinks]}]
      set y [expr {$y + double($sink_y) / [llength $sinks]}]
      $iterm disconnect
    }
    foreach inst $buffers {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    foreach iterm $sinks {
      $iterm connect $gclk
    }
    lappend placed [list $gate $sinks $before $x $y $index]
    incr index
  }
  estimate_parasitics -placement
  foreach item $placed {
    lassign $item gate sinks before x y index
    insert_buffer -buffer_cell $buffer -load_pins [sink_pins $sinks] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name gate_clkbuf_$index -net_name gate_clknet_$index
  }

  # Buffers ahead of each gate's clock pin
  estimate_parasitics -placement
  set added 0
  foreach item $placed {
    lassign $item gate sinks before x y index
    set after [mean_arrival [sink_pins $sinks]]
    set count [expr {max(0, round(($before - $after) / $::env(CLOCK_BUFFER_STEP)))}]
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins [string map {\\ {}} [$gate getName]]/CLK] \
        -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
        -buffer_name gate_delay_${index}_$step -net_name gate_delaynet_${index}_$step
    }
    incr added $count
  }
  puts [format "gated branches flattened: %d, buffers ahead of their gates: %d" [llength $placed] $added]
}
