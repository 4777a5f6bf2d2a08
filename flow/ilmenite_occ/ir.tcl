source flow/common.tcl
source flow/ilmenite_occ/bumps.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# Units come from a Liberty file. No delay or cell power is read from it.
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
set database [expr {[info exists ::env(PDN_ODB)] ? $::env(PDN_ODB) : "$level_dir/4_pdn.odb"}]
read_db $database
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The platform gives M8 and M9 none, and the solver stops without it
# (PSM-0021). The extraction rules' figures are used.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# LOADS
# Each bank draws its SRAMs' power and an estimate for its logic, spread
# by the solver over its M5 supply pins. The top's logic is spread evenly
# over the taps of the spine, where its cells will sit.
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set bank_mw [expr {8 * $::env(SRAM_MW) + $::env(BANK_LOGIC_MW)}]
set banks 0
set spine_taps {}
set spine_bottom 1e9
set spine_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "occ_bank"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_mw * 1e-3}]
    incr banks
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_bottom [expr {min($spine_bottom, double([$box yMax]) / $dbu)}]
    } else {
      set spine_top [expr {max($spine_top, double([$box yMin]) / $dbu)}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set y [expr {double([[$inst getBBox] yMin]) / $dbu}]
  if {$y >= $spine_bottom && $y < $spine_top} {
    lappend spine_taps $inst
  }
}
set tap_watts [expr {$::env(TOP_LOGIC_MW) * 1e-3 / [llength $spine_taps]}]
foreach inst $spine_taps {
  set_pdnsim_inst_power -inst [$inst getName] -power $tap_watts
}
set total_mw [expr {$banks * $bank_mw + $::env(TOP_LOGIC_MW)}]

# FEED POINTS
# The solver feeds a net over its pins. The M9 pins become plain straps,
# and one pin per net is made of squares of the strap width at the feed
# points under the bumps.
proc feed_net {net_name points} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round($::env(TOP_STRAP_WIDTH) / 2 * $dbu)}]
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

set results {}
foreach net {VDD VSS} {
  set points [feed_points $block $net $::env(BUMP_PITCH) $::env(BUMP_PAD) M9 $::env(FEED_SPACING)]
  feed_net $net $points
  set voltages $reports/ir_$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -voltage_file $voltages
  if {![file exists $voltages]} {
    error "analyze_power_grid wrote no voltages for $net"
  }

  # Drops are read per instance, banks and the top's own cells apart. The
  # solver ties a bank's load node, reported at its centre, to every node on
  # its M5 supply pins, so the bank's figure is the drop at its pins taken
  # together. The spread along the straps inside a bank is the bank's share.
  set file [open $voltages]
  gets $file
  set drop {bank -1 cell -1}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set kind [expr {[string match u_bank_* $inst] ? "bank" : "cell"}]
    set here [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$here > [dict get $drop $kind]} {
      dict set drop $kind $here
      dict set worst_at $kind [format "%s (%.1f, %.1f)" $inst $x $y]
    }
  }
  close $file
  foreach kind {bank cell} {
    lappend results [list $net $kind [llength $points] [dict get $drop $kind] [dict get $worst_at $kind]]
  }
}

# REPORT
set file [open $reports/ir_floorplan.txt w]
puts $file "Static IR drop of the top grid, $database"
puts $file ""
puts $file [format "supply %.3f V, loads %.1f mW: %d banks at %.1f mW (8 SRAMs at %.1f mW, logic %.1f mW), top logic %.1f mW on %d spine taps" \
  $supply $total_mw $banks $bank_mw $::env(SRAM_MW) $::env(BANK_LOGIC_MW) $::env(TOP_LOGIC_MW) [llength $spine_taps]]
puts $file [format "bumps at %.1f um pitch, checkerboard, %.1f um pads, feed points %.1f um apart on the M9 straps under each pad" \
  $::env(BUMP_PITCH) $::env(BUMP_PAD) $::env(FEED_SPACING)]
puts $file "M8 and M9 at 8.4e-3 and 8.9e-3 per um of minimum width, the rest as the platform's setRC.tcl"
puts $file ""
puts $file [format "%-4s %-6s %12s %14s %10s %8s  %s" net load "feed points" "worst drop mV" "% supply" "limit %" "worst at"]
foreach result $results {
  lassign $result net kind points drop worst_at
  puts $file [format "%-4s %-6s %12d %14.2f %10.2f %8.1f  %s" $net $kind $points [expr {$drop * 1e3}] \
    [expr {100 * $drop / $supply}] $::env(IR_LIMIT_PCT) $worst_at]
}
close $file
puts [exec cat $reports/ir_floorplan.txt]
