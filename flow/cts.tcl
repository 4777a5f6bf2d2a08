source flow/common.tcl
source flow/repair.tcl
source flow/hold.tcl
source flow/report.tcl
source flow/clock_trim.tcl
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

# LEVEL HOOKS
# A level may take further clock pins off the tree here (level_before_tree)
# and hang them on it once it is built (level_after_tree).
if {[file exists flow/$design/clock.tcl]} {
  source flow/$design/clock.tcl
}
if {[info procs level_before_tree] ne ""} {
  level_before_tree
}

# CLOCK TREE
set buffer $::env(CTS_BUFFER)
clock_tree_synthesis -root_buf $buffer -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
  {*}$::env(CTS_OPTIONS)

# LATENCY BALANCING
# The builder delays the ungated registers by a chain of buffers to match
# its own estimate of the gated branches, which overshoots. Port budgets
# count from the mean arrival, so buffers are taken from that chain until
# the registers on port paths below it meet the mean of all registers at
# the slow corner. Only the registers below the chain move.

# Registers reached from an input port, or reaching an output port, through
# at most three levels of logic.
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] eq "NULL" || [$bterm getSigType] eq "CLOCK" ||
        [string match scan_* $name] || $name in {test_mode core_clk}} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 4} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            dict set found [string map {\\ {}} [$inst getName]] 1
          } elseif {$level < 3} {
            foreach term [$inst getITerms] {
              if {($output ? [$term isInputSignal] : [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
                lappend next [$term getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

set chain [delay_chain [$clock_port getNet]]
if {[llength $chain] > 0} {
  set gates [dict create]
  set ungated {}
  walk_clock_sinks [[[[ord::get_db_block] findInst [lindex $chain end]] findITerm Y] getNet] "" gates ungated
  set below [lmap iterm $ungated {string map {\\ {}} [iterm_name $iterm]}]
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  set ports [port_registers]
  foreach group {all all_below port port_below} {
    set sum($group) 0.0
    set count($group) 0
  }
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set latency [expr {[dict get $corners slow] * 1e12}]
    set name [string map {\\ {}} [get_full_name $pin]]
    set groups all
    if {$name in $below} {
      lappend groups all_below
    }
    if {[dict exists $ports [string map {\\ {}} [file dirname $name]]]} {
      lappend groups port
      if {$name in $below} {
        lappend groups port_below
      }
    }
    foreach group $groups {
      set sum($group) [expr {$sum($group) + $latency}]
      incr count($group)
    }
  }
  set offset [expr {$sum(port_below) / max(1, $count(port_below)) - $sum(all) / max(1, $count(all))}]
  set moved [expr {$count(port_below) > 0 ? 1.0 - double($count(all_below)) / max(1, $count(all)) : 0.0}]
  set first [get_property [get_pins [lindex $chain 0]/A] arrival_max_rise]
  set last [get_property [get_pins [lindex $chain end]/Y] arrival_max_rise]
  set step [expr {($last - $first) / [llength $chain]}]
  set removed 0
  if {$moved > 0.05} {
    set removed [expr {min([llength $chain], max(0, round($offset / ($step * $moved))))}]
  }
  puts [format "port registers below the chain %.1f ps after the mean (%d of %d), chain of %d at %.1f ps a buffer: %d removed" \
    $offset $count(port_below) $count(port) [llength $chain] $step $removed]
  if {$removed > 0} {
    remove_buffers {*}[lrange $chain 0 [expr {$removed - 1}]]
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
# Each face-to-face pair gets a buffer beside its clock pins. It is driven
# from the ungated net whose arrival, plus the repeated wire to the pair,
# comes nearest the mean register arrival at the slow corner.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set target [mean_clock_arrival core_clk slow]
set root_net ""
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set taps [tree_taps $root_net]

set pairs {}
foreach sram [lsort -command {apply {{a b} {
  expr {[lindex [iterm_location [$a findITerm clk]] 0] < [lindex [iterm_location [$b findITerm clk]] 0] ? -1 : 1}
}}} $srams] {
  set pin_x [lindex [iterm_location [$sram findITerm clk]] 0]
  if {[llength $pairs] > 0 && [llength [lindex $pairs end]] == 1 &&
      abs($pin_x - [lindex [iterm_location [[lindex $pairs end 0] findITerm clk]] 0]) < 20} {
    lset pairs end [concat [lindex $pairs end] [list $sram]]
  } else {
    lappend pairs [list $sram]
  }
}

set index 0
set hookups {}
foreach pair $pairs {
  set pins {}
  set pair_x 0.0
  set pair_y 0.0
  foreach sram $pair {
    lassign [iterm_location [$sram findITerm clk]] x y
    set pair_x [expr {$pair_x + $x / [llength $pair]}]
    set pair_y [expr {$pair_y + $y / [llength $pair]}]
    lappend pins [get_pins [$sram getName]/clk]
  }
  lassign [nearest_tap $taps $pair_x $pair_y $target $::env(CLOCK_BUFFER_DELAY)] parent estimate distance
  foreach sram $pair {
    [$sram findITerm clk] connect $parent
  }
  lappend hookups [list $index $pins $pair_x $pair_y $pair]
  puts [format "  %s from %s, %.1f um away, about %.0f ps against a mean of %.0f ps" \
    [lmap sram $pair {$sram getName}] [$parent getName] $distance $estimate $target]
  incr index
}

# The estimated parasitics must see the new connections before the buffers
# go in.
estimate_parasitics -placement
foreach hookup $hookups {
  lassign $hookup index pins pair_x pair_y
  insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $pair_x $pair_y] \
    -buffer_name sram_clkbuf_$index -net_name sram_clknet_$index
}
if {[info procs level_after_tree] ne ""} {
  level_after_tree
}
repair_clock_nets -max_wire_length $::env(CLOCK_WIRE_LENGTH)

legalise
connect_supplies

# SRAM CLOCK TRIM
# The estimate above leans early, so each pair that arrives ahead of the
# registers' mean at the slow corner gets buffers ahead of its own buffer.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set latency_sum 0.0
set latency_count 0
foreach pin [all_registers -clock_pins] {
  if {[string match *u_ram* [get_full_name $pin]]} continue
  set latency_sum [expr {$latency_sum + [get_property $pin arrival_max_rise]}]
  incr latency_count
}
set register_mean [expr {$latency_sum / max(1, $latency_count)}]
set trims {}
foreach hookup $hookups {
  set index [lindex $hookup 0]
  set pins [lindex $hookup 1]
  set arrival [get_property [lindex $pins 0] arrival_max_rise]
  set steps [expr {max(0, round(($register_mean - $arrival) / $::env(CLOCK_BUFFER_STEP)))}]
  set net [[[lindex $hookup 4 0] findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend trims [list [$iterm getInst] $steps]
    }
  }
  puts [format "SRAM pair %d at %.1f ps against a register mean of %.1f ps: %d buffers" \
    $index $arrival $register_mean $steps]
}
set index 0
foreach trim $trims {
  lassign $trim driver steps
  lassign [[$driver findITerm A] getAvgXY] found x y
  for {set step 0} {$step < $steps} {incr step} {
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [string map {\\ {}} [$driver getName]]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clkdelay_${index}_$step -net_name sram_clkdelaynet_${index}_$step
  }
  incr index
}
legalise

# TREE KEPT FROM REPAIR
# Repair after the tree swaps and resizes its buffers. In the bank it put
# the root and the chain below it in SLVT and moved the ungated registers
# from 365 to 312 ps at the slow corner, 60 ps before the gated ones, which
# took the read request registers 72 ps before the mean (bank-depth-1).
connect_supplies
foreach clock {core_clk cam_clk} {
  set port [$block findBTerm $clock]
  if {$port ne "NULL"} {
    puts "$clock tree buffers kept from repair: [keep_clock_buffers [$port getNet]]"
  }
}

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
foreach sram $srams {
  puts $file [format "%s clock arrival at slow: %.1f ps" [$sram getName] \
    [get_property [get_pins [$sram getName]/clk] arrival_max_rise]]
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
legalise
# SETUP REPAIR
repair_setup
legalise
# HOLD REPAIR
# Scan enable and test mode are left free, so that shift paths are repaired
# too (read_hold_constraints). The margin is kept for the top, where flat
# timing reads hold inside the block a few picoseconds worse.
read_hold_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
legalise
optimize_mirroring

# CHECKS
check_placement -verbose
puts "macros checked: [check_macros]"
connect_supplies
read_constraints
check_constraints

check_slvt [report_stage 7_cts]
save_stage 7_cts
