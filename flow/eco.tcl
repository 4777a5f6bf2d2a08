# TIMING ECO ON THE ROUTED DATABASE
# The last setup and hold misses are repaired on the routed database, timed
# with the parasitics extracted from its wires. Only new, resized and moved
# cells are legalised, and only the nets whose pins changed lose their
# wires and are routed again. The round follows the ECO steps in "signoff
# help closing" (ECOs).
source flow/common.tcl
source flow/repair.tcl
source flow/hold.tcl
load_stage $level_dir/9_drt.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# A level may leave the round out (ECO_REPAIR 0). The routed database then
# passes through unchanged.
if {!$::env(ECO_REPAIR)} {
  puts "timing ECO left out (ECO_REPAIR 0)"
  save_stage 9_eco
  exit
}

# PARASITICS
# The routed wires were extracted in a session of their own (extract.tcl),
# since extraction drops the router's patches from the database in memory.
# Each corner reads the file itself, as in the final stage.
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/9_drt.spef
}

# CONSTRAINTS
# Setup is judged in the functional mode, hold with scan_en and test_mode
# free (read_hold_constraints in flow/repair.tcl).
proc read_eco_constraints {scan_free} {
  if {$scan_free} {
    read_hold_constraints
  } else {
    uplevel #0 {read_constraints}
  }
}

proc report_slack {label} {
  set file [open $::reports/9_eco.txt a]
  foreach corner {slow fast} {
    puts $file [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $file
}

file delete $reports/9_eco.txt
read_eco_constraints 0
report_slack "routed, func"
read_eco_constraints 1
report_slack "routed, scan free"

# STATE BEFORE THE REPAIR
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

set signal_types {SIGNAL CLOCK RESET SCAN}
set old_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in $signal_types} {
    dict set old_nets [$net getName] [net_pins $net]
  }
}
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
global_route -start_incremental
read_eco_constraints 0
# Buffer removal crashed the resizer on the extracted nets (signal 11 in
# its unbuffer move), and rebuffering stopped it on a net whose global
# route it could not rebuild (RSZ-0074), so setup is repaired by sizing,
# threshold swaps and pin swaps only.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10 \
  -skip_buffer_removal -skip_gate_cloning -skip_buffering
read_eco_constraints 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100

# LEGALISATION
# Cells that the repair did not touch are locked, so that only new and
# resized cells move.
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

# CHANGED NETS
# A net is routed again if its pins changed, or if any cell on it is new,
# resized or moved.
set changed_insts [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {![dict exists $old_insts $name]} {
    incr added
  } elseif {[lindex [dict get $old_insts $name] 0] ne [lindex $state 0]} {
    incr resized
  } elseif {[lindex [dict get $old_insts $name] 1] ne [lindex $state 1]} {
    incr moved
  } else {
    continue
  }
  dict set changed_insts $name 1
}
set removed [expr {[dict size $old_insts] + $added - [llength [$block getInsts]]}]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni $signal_types} continue
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set file [open $reports/9_eco.txt a]
puts $file "cells added $added, resized $resized, moved $moved, removed $removed; nets routed again $rerouted"
close $file
check_placement -verbose
connect_supplies

# ROUTING
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
  -output_drc $reports/9_eco_violations.rpt
set violations 0
if {[file exists $reports/9_eco_violations.rpt]} {
  set file [open $reports/9_eco_violations.rpt r]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "router violations after the ECO: $violations"
if {$violations > $::env(ROUTE_VIOLATIONS_ALLOWED)} {
  error "$violations routing violations remain, see $reports/9_eco_violations.rpt"
}
check_antennas -report_file $reports/9_eco_antennas.txt

save_stage 9_eco

# RESULT
# Timed again from the new wires, after the database is written.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/9_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/9_eco.spef
}
read_eco_constraints 0
report_slack "after the ECO, func"
read_eco_constraints 1
report_slack "after the ECO, scan free"
read_constraints
check_constraints
set file [open $reports/9_eco.txt r]
puts [read $file]
close $file
