source flow/common.tcl
source flow/repair.tcl
source flow/hold.tcl

# A level may leave the ECO out (ECO_REPAIR 0). The routed database then
# passes through unchanged.
if {!$::env(ECO_REPAIR)} {
  load_stage $level_dir/9_drt.odb
  puts "timing ECO left out (ECO_REPAIR 0)"
  save_stage 9_eco
  exit
}

# ROUND
# A round is two sessions: the repair (ECO_STEP repair), and the detailed
# route (ECO_STEP route), which does not hold the parasitics and timing
# graph of the repair in memory. Each round reads the database and the
# extracted parasitics of the round before.
set round $::env(ECO_ROUND)
set step $::env(ECO_STEP)
set input [expr {$round == 1 ? "9_drt" : "9_eco_[expr {$round - 1}]"}]
set output 9_eco_$round
set spef $level_dir/$input.spef
set base_period $::env(PERIOD)  ;# the SDC sets a global named period
set ::clock_tree_built 1

# TIMING FIGURES
# Each corner reads the parasitics itself, as in the final stage.
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

proc read_period {period} {
  set ::env(PERIOD) $period
  read_constraints
}

# Setup at the slow corner and at both periods, hold at both corners with
# scan_en and test_mode free.
proc timing_figures {} {
  read_period $::env(JUDGE_PERIOD)
  set judge [worst_slack -max -corner slow]
  read_period $::base_period
  set figures [list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
  read_hold_constraints
  lappend figures [worst_slack -min -corner slow] [worst_slack -min -corner fast] $judge
  read_constraints
  return $figures
}

proc report_line {text} {
  set file [open $::reports/9_eco.txt a]
  puts $file "round $::round $text"
  close $file
}

proc report_figures {label figures} {
  lassign $figures setup tns hold_slow hold_fast judge
  report_line [format "%s: setup WNS %.1f ps, TNS %.1f ps (SS); hold WNS %.1f ps (SS), %.1f ps (FF); setup WNS at %s ps %.1f ps" \
    $label $setup $tns $hold_slow $hold_fast $::env(JUDGE_PERIOD) $judge]
}

proc violation_count {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set file [open $report r]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

proc strip_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The signal, reset and scan nets on the pins of the given cells lose their
# wires; clock nets keep theirs. Returns the number of nets.
proc strip_signal_wires {insts} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN} || [$net getWire] eq "NULL"} continue
      strip_wire $net
      incr count
    }
  }
  return $count
}

# DETAILED ROUTE
if {$step eq "route"} {
  if {![file exists $level_dir/${output}_repair.odb]} {
    puts "round $round changed nothing"
    exit
  }
  load_stage $level_dir/${output}_repair.odb
  set block [ord::get_db_block]

  # The router stops with DRT-1231 on a pin without an access point, which
  # an ECO can cause on a net that it did not touch. That net loses its
  # wires too, the database is written back, and the route starts again in
  # a new session (exit status 3, flow/backend.mk). Run again in the same
  # session, the router kept 413 violations through all its iterations
  # (bank-eco-1).
  set route_log $reports/${output}_route.log
  if {[catch {tee -file $route_log [list detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
      -output_drc $reports/${output}_violations.rpt]} message]} {
    if {$message ne "DRT-1231"} {
      error $message
    }
    set file [open $route_log r]
    set line [lindex [regexp -all -inline -line {^.*DRT-1231.*$} [read $file]] end]
    close $file
    set stripped {}
    foreach pin [regexp -all -inline {[^\s()']+/[^\s()',.]+} $line] {
      regexp {^(.*)/([^/]*)$} $pin -> inst_name pin_name
      foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          strip_wire [$iterm getNet]
          lappend stripped [[$iterm getNet] getName]
        }
        break
      }
    }
    if {[llength $stripped] == 0} {
      error "DRT-1231 names no pin of a net: $line"
    }
    write_db $level_dir/${output}_repair.odb
    puts "DRT-1231: wires removed from [join $stripped {, }], routing again in a new session"
    exit 3
  }

  # The ECO may leave the router's count as it was, never above it. The
  # database is written first, so that a failed round can be looked at.
  check_antennas -report_file $reports/${output}_antennas.txt
  save_stage $output
  file delete $level_dir/${output}_repair.odb
  set before [violation_count $reports/${input}_violations.rpt]
  set after [violation_count $reports/${output}_violations.rpt]
  report_line "router violations: $before before, $after after"
  if {$after > $before} {
    error "the ECO route left $after violations against $before before, see $reports/${output}_violations.rpt"
  }

  # Timed again from the new wires once the database is written. The next
  # round reads these parasitics.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $level_dir/$output.spef
  set spef $level_dir/$output.spef
  read_parasitics
  report_figures after [timing_figures]
  check_constraints
  set file [open $reports/9_eco.txt r]
  puts [read $file]
  close $file
  exit
}

# STATE BEFORE THE REPAIR
file delete $level_dir/${output}_repair.odb
load_stage $level_dir/$input.odb
set block [ord::get_db_block]
read_parasitics
set before [timing_figures]
report_figures before $before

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
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set instances [dict size $old_insts]

# BUFFER CHAINS
# The setup repair at global route can leave buffers in a row, each with a
# single load that is the next buffer beside it: on the routed top of
# top-ref-1, 42 such buffers within 10 um of the next lay on the paths that
# failed setup, up to three in a row at about 15 ps each (rdo_tready to the
# readout data registers). Where ECO_UNCHAIN is 1, each buffer on a path
# that fails setup at the signing period whose output drives only another
# buffer within 10 um is removed, and the nets around it lose their wires.
# This comes before the incremental global route: with that started, the
# buffer removal stopped on wires it could not follow (GRT-0703).
set unchained {}
if {$::env(ECO_UNCHAIN)} {
  proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getSigType] ne "SIGNAL" || [llength [$out getBTerms]] > 0} continue
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} continue
      lassign [inst_centre $inst] x0 y0
      lassign [inst_centre [lindex $loads 0]] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) < $reach} {
        lappend unchained $inst
      }
    }
  }
  set names {}
  foreach inst $unchained {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        strip_wire $net
      }
    }
    lappend names [$inst getName]
  }
  # remove_buffers with no argument would remove every buffer.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "buffers removed from chains: [llength $names]"
  set unchained $names
}

# INCREMENTAL GLOBAL ROUTE
# Every edit from here is made with the global router watching, which
# reroutes the nets that change. A resize before it crashed the router's
# callback (signal 11 in GlobalRouter::addDirtyNet).
set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# CELLS THAT DRIVE NOTHING
# A cell with an output net but no sink on any of its outputs is removed,
# and then the cells that drove only it, until none is left. The tree
# builder's dummy loads have no output net and stay, since the tree was
# balanced with their load.
set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    set outputs 0
    set sinks 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      incr outputs
      set net [$iterm getNet]
      incr sinks [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr sinks
        }
      }
    }
    if {$outputs > 0 && $sinks == 0} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in $signal_types} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "cells removed: [join $removed {, }]"

# REPAIR PARASITICS
# Nets that the repair changes get estimates from placement, and every other
# net keeps its extracted parasitics. The file is read again between
# repairs, and then names removed cells and pins that moved to new buffers,
# which it cannot annotate.
estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
read_parasitics

# SLEW AND CAPACITANCE
# repair_design builds its buffer trees from the routes that the global
# router reads back from the wires. After the setup repair it stopped on
# nets where those reached the driver only (RSZ-0074), so it runs first.
# scan_en and test_mode are left free, so that their trees are repaired
# too.
read_hold_constraints
repair_design -slew_margin 10 -cap_margin 10
read_constraints
report_figures "after slew and capacitance repair (estimates on changed nets)" [timing_figures]

# SETUP REPAIR
# Repair sees a net's extracted parasitics only until it changes a cell on
# it, and then an estimate, which is optimistic on routed wires. Setup is
# therefore repaired by sizing and threshold swaps only, which leave every
# net as extracted, and the parasitics are read again before each pass.
proc repair_setup_extracted {passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    read_parasitics
    set wns [worst_slack -max -corner slow]
    puts [format "setup pass %d at %s ps: WNS %.1f ps" $pass $::env(PERIOD) $wns]
    if {$wns >= 0 || ($pass > 0 && $wns <= $last_wns)} break
    set last_wns $wns
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 \
      -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  }
  read_parasitics
}

repair_setup_extracted 4
report_figures "after setup sizing" [timing_figures]

# Cells on hold paths within the given slack at either corner, which the
# sizing passes after the first keep as they are.
proc hold_path_cells {slack} {
  read_hold_constraints
  set cells {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $slack] {
      foreach pin [[$path_end path] pins] {
        lappend cells {*}[get_cells -quiet -of_objects $pin]
      }
    }
  }
  read_constraints
  return [lsort -unique $cells]
}

proc repair_setup_keeping {cells passes} {
  if {[llength $cells] > 0} {
    set_dont_touch $cells
  }
  repair_setup_extracted $passes
  if {[llength $cells] > 0} {
    unset_dont_touch $cells
  }
}

# The judging period is taken as far as two more passes of sizing reach,
# and never at the cost of hold. Its threshold swaps on the read request
# ports had sped up a hold buffer there and left hold 3 ps worse at both
# corners, so cells on paths within the hold margin are kept as they are.
set hold_cells [hold_path_cells $::env(HOLD_MARGIN)]
puts "cells kept for hold at the judging period: [llength $hold_cells]"
read_period $::env(JUDGE_PERIOD)
repair_setup_keeping $hold_cells 2
read_period $base_period
report_figures "after sizing at the judging period" [timing_figures]

# HOLD REPAIR
read_hold_constraints
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
read_constraints
report_figures "after hold repair" [timing_figures]

# SETUP AFTER HOLD
# At the top, hold buffers go in on paths whose setup is short as well:
# tried on the routed top of top-request-1, the hold repair took setup from
# -4.9 to -32.3 ps (TNS -39.6 to -109.8 ps) with its 992 buffers. Two more
# passes of sizing at the signing period follow, with the cells on hold
# paths within twice the hold margin, the new buffers among them (which
# the repair leaves at about the margin), kept as they are.
set hold_cells [hold_path_cells [expr {2 * $::env(HOLD_MARGIN)}]]
puts "cells kept for hold after the hold repair: [llength $hold_cells]"
repair_setup_keeping $hold_cells 2
report_figures "after sizing behind the hold repair" [timing_figures]

# HOLD LEFTOVERS
# The repair stops (RSZ-0064) on a few endpoints and puts its buffers
# elsewhere, and its own estimate reads them better than the extraction
# does: in bank-depth-3 a queue input register stayed 4.8 ps short at FF
# after both rounds with 32 ps of setup slack at SS, and in bank-depth-4
# round 2 left one at +3.9 ps by this estimate, which its route took to
# -0.5 ps. Each endpoint short of the hold margin (HOLD_MARGIN) at FF,
# timed as the figures above, gets a buffer ahead of its D pin where its
# functional setup slack at SS is over 40 ps. The buffer takes about 30 ps
# there and its route a little more: in bank-depth-5 one put in at over 30
# ps of slack left its queue input at -0.9 ps. Where a buffer does not fit,
# the low and super-low threshold buffers on the endpoint's input path,
# through its buffers back to a port or another cell, are swapped for their
# regular threshold twins, nearest the pin first, while its setup slack stays over 10 ps: a
# BUFx2 takes about 3 ps longer at FF and 7 ps at SS as RVT. The endpoints
# are named first, since a netlist change leaves the timer's paths stale.
read_hold_constraints
set short {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
  lappend short [get_full_name [$path_end pin]]
}
read_constraints
set leftovers 0
set swapped 0
foreach name $short {
  set pin [get_pins $name]
  if {[get_property $pin slack_max] > 40} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name hold_leftover_$leftovers -net_name hold_leftover_net_$leftovers
    incr leftovers
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF[^_]*_ASAP7_75t_)(L|SL|R)$} [[$driver getMaster] getName] -> stem vt]} break
    if {$vt ne "R"} {
      set old [$driver getMaster]
      set twin [[ord::get_db] findMaster ${stem}R]
      if {$twin eq "NULL"} break
      $driver swapMaster $twin
      if {[get_property $pin slack_max] < 10} {
        $driver swapMaster $old
        break
      }
      incr swapped
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "hold endpoints given a buffer at their pin: $leftovers of [llength $short]; buffers swapped to RVT on their input paths: $swapped"
report_figures "after buffers at the hold leftovers" [timing_figures]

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
check_placement -verbose
connect_supplies

# CHANGED NETS
# A net loses its wires if its pins changed, or if any cell on it is new,
# resized or moved.
set changed_insts [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name]} {
    incr added
  } elseif {[lindex [dict get $old_insts $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex [dict get $old_insts $name] 1] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  dict set changed_insts $name 1
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni $signal_types} continue
  set name [$net getName]
  set changed [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set changed [dict exists $changed_insts [[$iterm getInst] getName]]
  }
  if {$changed} {
    strip_wire $net
    incr rerouted
  }
}

# KEPT VIOLATIONS
# The nets that the router named in the violations it kept lose their wires
# too, with their neighbours below, so that the router takes them again
# from a clean start. In bank-route-15 and bank-route-16 these were M4 shorts
# between an SRAM's write data wire and the SRAM's own obstruction at its
# pin.
set kept_nets {}
set file [open $reports/${input}_violations.rpt r]
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      if {[$net getSigType] in $signal_types} {
        lappend kept_nets $net
      }
      break
    }
  }
}
close $file
set kept_nets [lsort -unique $kept_nets]
foreach net $kept_nets {
  strip_wire $net
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set changed_insts [[$iterm getInst] getName] 1
    }
  }
}
incr rerouted [llength $kept_nets]
puts "nets in kept router violations routed again: [join [lmap net $kept_nets {$net getName}] {, }]"

# NEIGHBOURS
# With only the changed nets unrouted, the router kept 42 violations against
# 1 before, nearly all within 2 um of a new hold buffer, where the old wires
# left no room, and it stopped once on a pin without access beside one
# (DRT-1231). The signal nets of every cell within 2 um of a changed cell
# in its own row and the rows above and below are therefore routed again
# too. Clock nets keep their wires.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
set row_reach [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
}
set neighbours [dict create]
foreach name [dict keys $changed_insts] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $row_reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $row_reach}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach inst [dict get $bins $bx,$by] {
        set other [$inst getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1 &&
            ![[$inst getMaster] isBlock]} {
          dict set neighbours $inst 1
        }
      }
    }
  }
}
set beside [strip_signal_wires [dict keys $neighbours]]
incr rerouted $beside
set touched [expr {$added + $resized + $moved}]

# NETS ON PARTITION PINS
# In the ECO route of top-lanes-1 the router stopped twice on a bank pin
# without an access point (DRT-1231: u_bank_1/rdq_addr[4], then
# rdq_addr[7]), each time in its third iteration, on a net that the round
# had not touched and that still had its wires when the route began. The
# net that lost its wires after the first stop was routed from the start
# in the next session without a stop at its pin. Where ECO_BLOCK_PIN_NETS
# is 1, every signal net on a pin of a hardened partition therefore loses
# its wires before a route that changes anything, so that the router
# routes each of them from the start.
set on_block_pins 0
if {$::env(ECO_BLOCK_PIN_NETS) &&
    ($touched > 0 || [llength $removed] > 0 || [llength $unchained] > 0 || [llength $kept_nets] > 0)} {
  set on_block_pins [strip_signal_wires [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]]
}
incr rerouted $on_block_pins
report_line [format "cells: added %d, resized %d, moved %d (%.2f%% of %d instances), removed %d (%d from buffer chains); nets routed again %d (%d beside changed cells, %d on partition pins)" \
  $added $resized $moved [expr {100.0 * $touched / $instances}] $instances [expr {[llength $removed] + [llength $unchained]}] [llength $unchained] $rerouted $beside $on_block_pins]

# A round that changed nothing passes its input on.
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
if {$touched == 0 && [llength $removed] == 0 && [llength $unchained] == 0 && [llength $kept_nets] == 0} {
  file copy -force $reports/${input}_violations.rpt $reports/${output}_violations.rpt
  file copy -force $spef $level_dir/$output.spef
  save_stage $output
  report_figures after $before
  exit
}
save_stage ${output}_repair
