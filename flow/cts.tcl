source flow/common.tcl
source flow/repair.tcl
source flow/report.tcl
load_stage $level_dir/6_dpl.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm core_clk]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the port here
# and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne [$clock_port getNet]} continue
  $pin disconnect
  lappend srams $inst
}
puts "SRAM clock pins taken off the port: [llength $srams]"

# CLOCK TREE
set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -root_buf $buffer -buf_list $buffer -sink_clustering_enable

# LATENCY BALANCING
# The builder delays the ungated registers by a chain of buffers to match
# its own estimate of the gated branches, which overshoots. The port
# registers are ungated and their budgets count from the mean arrival, so
# buffers are taken from that chain until the ungated registers meet the
# mean at the slow corner.
proc ungated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^BUF} $master]} {
      lappend found {*}[ungated_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set chain {}
set net [$clock_port getNet]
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

set ungated [ungated_registers [$clock_port getNet]]
if {[llength $chain] > 0 && [llength $ungated] > 0} {
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  set ungated [lmap name $ungated {string map {\\ {}} $name}]
  set all 0.0
  set all_count 0
  set own 0.0
  set own_count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set latency [dict get $corners slow]
    set all [expr {$all + $latency}]
    incr all_count
    if {[get_full_name $pin] in $ungated} {
      set own [expr {$own + $latency}]
      incr own_count
    }
  }
  set offset [expr {($own / $own_count - $all / $all_count) * 1e12}]
  set first [get_property [get_pins [lindex $chain 0]/A] arrival_max_rise]
  set last [get_property [get_pins [lindex $chain end]/Y] arrival_max_rise]
  set step [expr {($last - $first) / [llength $chain]}]
  set count [expr {min([llength $chain], max(0, round($offset / $step)))}]
  puts [format "ungated registers %.1f ps after the mean, chain of %d at %.1f ps a buffer: %d removed" \
    $offset [llength $chain] $step $count]
  if {$count > 0} {
    remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
  }
}

# ROOT BUFFER AT THE PIN
# The port then drives one short wire, so the level above sees a small and
# fixed load at the clock pin.
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set root_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
insert_buffer -buffer_cell $buffer -net core_clk \
  -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
  -buffer_name clkbuf_root_core_clk -net_name clknet_root_core_clk

# SRAMS ON THE REGISTER TREE
# The ungated registers do not reach the far SRAMs, so each face-to-face
# pair gets a buffer beside it, driven from the nearest net two levels above
# the leaves, and its long wire is repeated. The SRAMs are then clocked at
# about the depth of the registers.
proc tree_heights {net heights_name} {
  upvar $heights_name heights
  set height -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      set height [expr {max($height, 0)}]
    } elseif {[regexp {^BUF} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set below [tree_heights [$term getNet] heights]
          if {$below >= 0} {
            set height [expr {max($height, $below + 1)}]
          }
        }
      }
    }
  }
  if {$height >= 0} {
    lappend heights($height) $net
  }
  return $height
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_location $iterm]
    }
  }
  return ""
}

array set heights {}
set top_height [tree_heights [$clock_port getNet] heights]
set branch_nets {}
foreach net $heights([expr {min(2, $top_height)}]) {
  if {[driver_location $net] ne ""} {
    lappend branch_nets $net
  }
}

set pairs {}
foreach sram [lsort -command {apply {{a b} {
  expr {[lindex [pin_location [$a findITerm clk]] 0] - [lindex [pin_location [$b findITerm clk]] 0]}
}}} $srams] {
  set pin_x [lindex [pin_location [$sram findITerm clk]] 0]
  if {[llength $pairs] > 0 && [llength [lindex $pairs end]] == 1 &&
      abs($pin_x - [lindex [pin_location [[lindex $pairs end 0] findITerm clk]] 0]) < 20 * $dbu} {
    lset pairs end [concat [lindex $pairs end] [list $sram]]
  } else {
    lappend pairs [list $sram]
  }
}

set index 0
foreach pair $pairs {
  set pins {}
  set pair_x 0
  set pair_y 0
  foreach sram $pair {
    lassign [pin_location [$sram findITerm clk]] x y
    set pair_x [expr {$pair_x + $x / [llength $pair]}]
    set pair_y [expr {$pair_y + $y / [llength $pair]}]
    lappend pins [get_pins [$sram getName]/clk]
  }
  set parent ""
  foreach net $branch_nets {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $pair_x) + abs($y - $pair_y)}]
    if {$parent eq "" || $distance < $parent_distance} {
      set parent $net
      set parent_distance $distance
    }
  }
  foreach sram $pair {
    [$sram findITerm clk] connect $parent
  }
  insert_buffer -buffer_cell $buffer -load_pins $pins \
    -location [list [expr {double($pair_x) / $dbu}] [expr {double($pair_y) / $dbu}]] \
    -buffer_name sram_clkbuf_$index -net_name sram_clknet_$index
  puts [format "  %s from %s, %.1f um away" [lmap sram $pair {$sram getName}] \
    [$parent getName] [expr {double($parent_distance) / $dbu}]]
  incr index
}
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)

detailed_placement
connect_supplies

# CLOCK FIGURES
# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set clock_report $reports/7_cts_clock.txt
report_clock_skew -setup > $clock_report
report_clock_skew -hold >> $clock_report
report_clock_latency >> $clock_report
set file [open $clock_report a]
foreach corner {slow fast} {
  puts $file [format "mean register clock arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
close $file

# SCAN ENABLE TREE
# Placement repair sees scan_en and test_mode as constants and leaves them
# unbuffered, so their trees are built here with the two left free.
unset_case_analysis [get_ports {scan_en test_mode}]
read_constraints 1
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
read_constraints
detailed_placement

# SETUP REPAIR
repair_setup
detailed_placement

# HOLD REPAIR
# Scan enable and test mode are left free, so that shift paths are repaired
# too. The margin is kept for the top, where flat timing reads hold inside
# the block a few picoseconds worse.
unset_case_analysis [get_ports {scan_en test_mode}]
read_constraints 1
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring

# CHECKS
check_placement -verbose
puts "macros checked: [check_macros]"
connect_supplies
read_constraints
check_constraints

check_slvt [report_stage 7_cts]
save_stage 7_cts
