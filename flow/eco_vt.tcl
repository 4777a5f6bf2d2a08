# THRESHOLD SWAPS ON THE LAST SETUP MISSES, WIRES KEPT
# The repair step of one more ECO round (ECO_ROUND), whose route step is
# flow/eco.tcl's. It reads the database and extracted parasitics of the
# round before.
#
# A round that sizes or buffers times its changed nets on placement
# estimates until they are routed again, and on the long spine nets the
# route then moves the result: in the top's eco1120, round 3 read -3.1 ps
# on its estimates and -7.7 ps once routed and extracted, on two
# endpoints (a queue write bit behind five spine repeaters, and the
# register port's prior check). A threshold swap keeps the cell's outline
# and pins, so every wire stays as it is and the extracted parasitics stay
# valid: the timing read here is the timing after the route, but for the
# pin capacitance of the swapped cells, which the libraries give.
#
# Each endpoint short of SWAP_MARGIN (ps) of setup at SS, worst first, has
# the cells of its worst path, from the launching register to the
# capturing one, tried one at a time at the next faster threshold (RVT to
# LVT, LVT to SLVT). The swap that gains the most on that endpoint is kept,
# provided that hold at SS and FF stays at or above the lower of
# SWAP_HOLD_MARGIN (ps) and its value before, and that the level's worst
# setup slack does not fall; then the next. An endpoint is left once it
# meets the margin or no swap gains. Hold with scan_en and test_mode free
# is reported after the swaps. No wire is removed, and the route step finds
# nothing to route.
source flow/common.tcl
source flow/hold.tcl

# The figures and parasitics procedures of flow/eco_fix.tcl, without its
# steps.
set file [open flow/eco_fix.tcl r]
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

set round $::env(ECO_ROUND)
set input 9_eco_[expr {$round - 1}]
set output 9_eco_$round
set spef $level_dir/$input.spef
# Slack figures here are in ps, the libraries' unit.
set margin $::env(SWAP_MARGIN)
set hold_margin $::env(SWAP_HOLD_MARGIN)
set ::clock_tree_built 1

file delete $level_dir/${output}_repair.odb
load_stage $level_dir/$input.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_constraints
suppress_message STA 1648
suppress_message STA 1650
suppress_message STA 1651
read_parasitics
report_line "threshold swaps, before: [figures]"

# The next faster threshold of a master, or "" where there is none.
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      if {[$::db findMaster $faster] ne "NULL" && [llength [get_lib_cells -quiet */$faster]] > 0} {
        return $faster
      }
    }
  }
  return ""
}

# Cells of the worst path to an endpoint that have a faster threshold: from
# the launching register, partition pin or port on, through the
# combinational cells, to the capturing register. A path lists its pins
# from the endpoint back to the clock source, and the launch clock's pins
# and cells, on nets of the tree, stay as they are.
proc path_candidates {path_end} {
  set cells {}
  set started 0
  foreach pin [lreverse [[$path_end path] pins]] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    set cell [get_cells -quiet -of_objects $pin]
    set inst [expr {[llength $cell] == 0 ? "NULL" : [sta::sta_to_db_inst $cell]}]
    if {!$started} {
      if {$inst eq "NULL" || ([get_property $pin direction] eq "output" &&
          ([[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]))} {
        set started 1
      } else {
        continue
      }
    }
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    if {[faster_master [[$inst getMaster] getName]] eq ""} continue
    lappend cells $inst
  }
  return [lsort -unique $cells]
}

# The timer follows the database's master swap.
proc swap {inst master} {
  $inst swapMaster [$::db findMaster $master]
}

proc hold_pair {} {
  return [list [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}

set hold_before [hold_pair]
set hold_floor [lmap value $hold_before {expr {min($value, $hold_margin)}}]

# The endpoints and their paths' candidates are read once, as names: timing
# paths found again after a swap stopped the session in the timer.
set work {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin] {
  lappend work [list [get_full_name [$path_end pin]] [lmap inst [path_candidates $path_end] {$inst getName}]]
}
set swapped [dict create]
set left {}
foreach item $work {
  lassign $item endpoint names
  set pin [get_pins $endpoint]
  set slack [get_property $pin slack_max]
  while {$slack < $margin} {
    set worst [worst_slack -max -corner slow]
    set best ""
    set best_slack $slack
    foreach name $names {
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      set faster [faster_master $old]
      if {$faster eq ""} continue
      swap $inst $faster
      set trial [get_property $pin slack_max]
      set holds [hold_pair]
      if {$trial > $best_slack + 0.1 &&
          [lindex $holds 0] >= [lindex $hold_floor 0] && [lindex $holds 1] >= [lindex $hold_floor 1] &&
          [worst_slack -max -corner slow] >= min($worst, $trial)} {
        set best $inst
        set best_slack $trial
      }
      swap $inst $old
    }
    if {$best eq ""} break
    set old [[$best getMaster] getName]
    swap $best [faster_master $old]
    if {![dict exists $swapped [$best getName]]} {
      dict set swapped [$best getName] $old
    }
    puts [format "endpoint %s: %.1f to %.1f ps, %s %s to %s" $endpoint $slack $best_slack \
      [$best getName] $old [[$best getMaster] getName]]
    set slack $best_slack
  }
  if {$slack < $margin} {
    lappend left $endpoint
  }
}
foreach endpoint $left {
  report_line [format "threshold swaps, left short: %s at %.1f ps" $endpoint \
    [get_property [get_pins $endpoint] slack_max]]
}
report_line "threshold swaps, after [dict size $swapped] swaps (wires kept): [figures]"
check_placement -verbose
set instances [llength [$block getInsts]]
report_line [format "threshold swaps, cells: resized %d (%.2f%% of %d instances); nets routed again 0" \
  [dict size $swapped] [expr {100.0 * [dict size $swapped] / $instances}] $instances]
if {[dict size $swapped] == 0} {
  file copy -force $reports/${input}_violations.rpt $reports/${output}_violations.rpt
  file copy -force $spef $level_dir/$output.spef
  save_stage $output
  exit
}
save_stage ${output}_repair
