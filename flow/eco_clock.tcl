# PORT REGISTER CLOCK LEAVES AFTER THE ECO ROUNDS
# The repair step of one more ECO round (ECO_ROUND), whose route step is
# flow/eco.tcl's. Sign-off holds the registers on port paths within 5% of
# the period of their clock's mean arrival at SS. The tree stage balances
# the leaves on placement estimates; routed and extracted after
# top-reset-5's ECO rounds, two leaves of core_clk at the west edge (the
# update skid's head and tail registers, 22 port registers) came out 53.4
# to 54.7 ps before the mean against 46.3 ps.
#
# Each leaf whose port registers arrive on average more than
# PORT_LEAF_SHARE percent of their clock's period before its mean, timed on
# the extracted wires of the round before, gets clock buffers between its
# driver and its loads, one for each CLOCK_BUFFER_STEP of the offset, rounded, at least
# one, as the tree stage's leaf balance does for a leaf that shares its
# driver. The net above the leaf keeps its wire, so that no other leaf
# moves. A late leaf is left as it is. The procedures are the tree stage's:
# flow/clock_trim.tcl, and those of the level's clock hook without its
# steps.
source flow/common.tcl
source flow/hold.tcl
source flow/clock_trim.tcl
set hook flow/$design/clock.tcl
if {[file exists $hook]} {
  set file [open $hook r]
  set command ""
  foreach line [split [read $file] \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[string match "proc *" [string trimleft $command]]} {
        eval $command
      }
      set command ""
    }
  }
  close $file
}

set round $::env(ECO_ROUND)
set input 9_eco_[expr {$round - 1}]
set output 9_eco_$round
set spef $level_dir/$input.spef
set ::clock_tree_built 1

proc report_line {text} {
  set file [open $::reports/9_eco.txt a]
  puts $file "round $::round $text"
  close $file
  puts "round $::round $text"
}

proc figures {} {
  set setup [expr {[worst_slack -max -corner slow] * 1.0}]
  set tns [expr {[total_negative_slack -max -corner slow] * 1.0}]
  read_hold_constraints
  set hold_slow [expr {[worst_slack -min -corner slow] * 1.0}]
  set hold_fast [expr {[worst_slack -min -corner fast] * 1.0}]
  read_constraints
  return [format "setup WNS %.1f ps, TNS %.1f ps (SS); hold WNS %.1f ps (SS), %.1f ps (FF)" \
    $setup $tns $hold_slow $hold_fast]
}

# {leaf net} -> mean offset in ps of its port registers, by clock
proc port_leaves {clock ports} {
  set offsets [register_offsets $clock]
  set leaves [dict create]
  dict for {iterm offset} $offsets {
    if {[dict exists $ports [[$iterm getInst] getName]]} {
      dict lappend leaves [$iterm getNet] $offset
    }
  }
  set means [dict create]
  set low 0.0
  set high 0.0
  dict for {net values} $leaves {
    dict set means $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min $low {*}$values]
    set high [tcl::mathfunc::max $high {*}$values]
  }
  return [list $means $low $high]
}

file delete $level_dir/${output}_repair.odb
load_stage $level_dir/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints
estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_line "port register leaves, before: [figures]"

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

set ports [port_path_registers]
set step $::env(CLOCK_BUFFER_STEP)
set moved_leaves {}
foreach clock {core_clk cam_clk} {
  lassign [port_leaves $clock $ports] means low high
  report_line [format "port register leaves, %s port registers before: %+.1f to %+.1f ps from the mean (SS)" $clock $low $high]
  set early [expr {$::env(PORT_LEAF_SHARE) / 100.0 * [get_property [get_clocks $clock] period]}]
  dict for {net offset} $means {
    if {$offset >= -$early} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [iterm_location [lindex $loads 0]] x y
    set count [expr {max(1, round(-$offset / $step))}]
    set name [$net getName]
    for {set index 0} {$index < $count} {incr index} {
      clock_buffer $loads $x $y eco_clock_delay
    }
    puts [format "%s leaf %s: %+.1f ps, %d buffers ahead of its %d loads" $clock $name $offset $count [llength $loads]]
    lappend moved_leaves $name
  }
}
update_clock_timing
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
foreach clock {core_clk cam_clk} {
  lassign [port_leaves $clock $ports] means low high
  report_line [format "port register leaves, %s port registers after %d leaves moved (estimates on changed nets): %+.1f to %+.1f ps" \
    $clock [llength $moved_leaves] $low $high]
}
report_line "port register leaves, after (estimates on changed nets): [figures]"

# HOLD
# A later capture clock takes hold slack from the paths into the moved
# leaves' registers, the input ports' among them: in a trial on top-reset-5
# hold went from +4.6 / +4.1 ps to -6.4 / -13.1 ps. They are repaired as in
# the rounds, without the file read again after.
read_hold_constraints
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
read_constraints
report_line "port register leaves, after hold repair (estimates on changed nets): [figures]"

# LEGALISATION
# The lines of flow/eco.tcl's and flow/eco_fix.tcl's legalisation, repeated
# rather than shared: flow/eco.tcl is an input of the bank's ECO stage,
# whose signed-off databases a change there would build again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_insts $name]} continue
  if {[lindex [dict get $old_insts $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalise
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# CHANGED NETS AND NEIGHBOURS
# Every net on a new buffer loses its wire, clock nets among them, and the
# signal nets of the cells within 2 um of one in its row and the rows above
# and below.
proc strip_wires {inst types} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni $types || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $old_insts $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set rerouted 0
set reach [expr {2 * $dbu}]
set row_reach [[[lindex [$block getRows] 0] getSite] getHeight]
set near [dict create]
foreach inst $added {
  incr rerouted [strip_wires $inst {SIGNAL CLOCK RESET SCAN}]
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [dict exists $near $other]} continue
    set obox [$other getBBox]
    if {[$obox xMax] > [$box xMin] - $reach && [$obox xMin] < [$box xMax] + $reach &&
        [$obox yMax] > [$box yMin] - $row_reach && [$obox yMin] < [$box yMax] + $row_reach} {
      dict set near $other 1
    }
  }
}
foreach inst [concat $resized [dict keys $near]] {
  incr rerouted [strip_wires $inst {SIGNAL RESET SCAN}]
}
report_line [format "port register leaves, cells: added %d, resized %d (%.2f%% of %d instances); nets routed again %d" \
  [llength $added] [llength $resized] [expr {100.0 * ([llength $added] + [llength $resized]) / [dict size $old_insts]}] \
  [dict size $old_insts] $rerouted]

global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
if {[llength $added] + [llength $resized] == 0} {
  file copy -force $reports/${input}_violations.rpt $reports/${output}_violations.rpt
  file copy -force $spef $level_dir/$output.spef
  save_stage $output
  exit
}
save_stage ${output}_repair
