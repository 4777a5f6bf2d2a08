# LAST VIOLATIONS AFTER THE ECO ROUNDS
# The repair step of one more ECO round (ECO_ROUND), whose route step is
# flow/eco.tcl's. It reads the database and extracted parasitics of the
# round before and mends two kinds of miss that the rounds leave:
#
# - Nets whose routed wire gives a load pin more slew at SS than
#   SPLIT_SLEW (ps). After top-reset-5's second round, 15 pins on 13 spine
#   nets of 170 to 330 um read 323.6 to 412.6 ps against the libraries'
#   320 ps (the far banks' rsp_data pins and the spine repeaters). The
#   rounds' repair_design found them and changed none of them in a probe
#   on either round's database, since it times the buffer trees it would
#   build on estimated wires. Each such net gets one buffer halfway
#   between its driver and the centre of its loads, which drives all the
#   loads.
# - Setup at SS short of 0 after that, by sizing and threshold swaps only,
#   with the cells on hold paths within twice the hold margin kept as they
#   are, as in the rounds.
#
# Only the new and resized cells move in legalisation. Their nets, and the
# signal nets of the cells within 2 um of them in their row and the rows
# above and below, lose their wires, as in the rounds.
source flow/common.tcl
source flow/repair.tcl
source flow/hold.tcl

set round $::env(ECO_ROUND)
set input 9_eco_[expr {$round - 1}]
set output 9_eco_$round
set spef $level_dir/$input.spef
set split_slew $::env(SPLIT_SLEW)
set split_cell $::env(SPLIT_BUFFER)
set ::clock_tree_built 1

proc report_line {text} {
  set file [open $::reports/9_eco.txt a]
  puts $file "round $::round $text"
  close $file
  puts "round $::round $text"
}

proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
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

file delete $level_dir/${output}_repair.odb
load_stage $level_dir/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints
estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
read_parasitics
report_line "last violations, before: [figures]"

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The worst slew at SS on each signal net's load pins. Clock nets are the
# tree stage's.
set over [dict create]
set handles [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $split_slew} continue
  set sta_net [get_nets -of_objects $pin]
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  dict set handles $name $sta_net
  if {![dict exists $over $name] || [dict get $over $name] < $slew} {
    dict set over $name $slew
  }
}

# INCREMENTAL GLOBAL ROUTE, as in the rounds
set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# SPLIT
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set split 0
set split_nets {}
foreach name [lsort [dict keys $over]] {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    puts "net $name: [format %.1f [dict get $over $name]] ps, not split (no cell driver, or a port on it)"
    continue
  }
  lassign [iterm_xy $driver] x0 y0
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {($x0 + $sx / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($y0 + $sy / [llength $loads]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $split_cell -net [dict get $handles $name] -location [list $x $y] \
    -buffer_name eco_split_$split -net_name eco_split_net_$split
  puts [format "net %s: %.1f ps at SS, %d loads, buffer eco_split_%d at (%.1f, %.1f) um" \
    $name [dict get $over $name] [llength $loads] $split $x $y]
  lappend split_nets $name
  incr split
}
report_line [format "last violations, nets over %s ps of slew at SS split: %d" $split_slew $split]

# SETUP
# Sizing passes, each from the file read again, with the cells on hold
# paths within twice the hold margin kept.
read_hold_constraints
set kept {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max [expr {2 * $::env(HOLD_MARGIN)}]] {
    foreach pin [[$path_end path] pins] {
      lappend kept {*}[get_cells -quiet -of_objects $pin]
    }
  }
}
read_constraints
set kept [lsort -unique $kept]
if {[llength $kept] > 0} {
  set_dont_touch $kept
}
for {set pass 0} {$pass < 4} {incr pass} {
  set wns [worst_slack -max -corner slow]
  puts [format "setup pass %d: WNS %.1f ps" $pass $wns]
  if {$wns >= 0 || ($pass > 0 && $wns <= $last_wns)} break
  set last_wns $wns
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
}
if {[llength $kept] > 0} {
  unset_dont_touch $kept
}
report_line "last violations, after the split and sizing (estimates on changed nets): [figures]"

# LEGALISATION, as in the rounds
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
proc strip_wires {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set rerouted 0
foreach name $split_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set reach [expr {2 * $dbu}]
set row_reach [[[lindex [$block getRows] 0] getSite] getHeight]
set near [dict create]
foreach inst $changed {
  incr rerouted [strip_wires $inst]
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
foreach inst [dict keys $near] {
  incr rerouted [strip_wires $inst]
}
set instances [dict size $old_insts]
report_line [format "last violations, cells: added %d, changed or moved %d (%.2f%% of %d instances); nets routed again %d" \
  $split [expr {[llength $changed] - $split}] [expr {100.0 * [llength $changed] / $instances}] $instances $rerouted]

global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
if {[llength $changed] == 0} {
  file copy -force $reports/${input}_violations.rpt $reports/${output}_violations.rpt
  file copy -force $spef $level_dir/$output.spef
  save_stage $output
  exit
}
save_stage ${output}_repair
