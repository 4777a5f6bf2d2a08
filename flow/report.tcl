# STAGE REPORTS
# Timing is reported at the flow's period and at the judging period. The SDC
# is read again for each, since its port budgets follow the period.
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $::reports/$stage.txt w]

  set logic 0
  set physical 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]] || [$master getType] ne "CORE"} {
      incr physical
      set cell_area [expr {$cell_area + $area}]
    } else {
      incr logic
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set die [$block getDieArea]
  set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set slvt_share [expr {100.0 * $slvt / ($logic + $physical)}]

  puts $file "stage $stage"
  puts $file [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $file [format "cells %d logic, %d taps and end caps, %d SRAMs" $logic $physical [expr {int($macro_area > 0)} * 8]]
  puts $file [format "utilisation %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
    $utilisation $cell_area $macro_area $core_area]
  puts $file [format "SLVT %d cells, %.1f%% of all cells" $slvt $slvt_share]

  estimate_parasitics -placement
  set saved_period $::env(PERIOD)
  foreach period [list $::env(PERIOD) $::env(JUDGE_PERIOD)] {
    set ::env(PERIOD) $period
    read_constraints
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    puts $file [format "period %.1f ps: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
      $period $wns $tns [worst_slack -min]]
    puts $file [format "  %-8s %-48s %-48s %5s" slack from to depth]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
      lassign [path_summary $path_end] slack from to depth
      puts $file [format "  %-8.1f %-48s %-48s %5d" $slack $from $to $depth]
    }
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
      -digits 1 > $::reports/${stage}_paths_$period.txt
  }
  set ::env(PERIOD) $saved_period
  read_constraints
  close $file

  set file [open $::reports/$stage.txt r]
  puts [read $file]
  close $file
  return $slvt_share
}

# Slack, start and end pins and the number of cells between the two registers.
proc path_summary {path_end} {
  set pins [[$path_end path] pins]
  set depth 0
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  set from [get_full_name [get_property $path_end startpoint]]
  set to [get_full_name [get_property $path_end endpoint]]
  return [list [expr {[$path_end slack] * 1e12}] $from $to [expr {max($depth - 1, 0)}]]
}
