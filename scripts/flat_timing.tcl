# Run from the project's root, one session a corner:
#   FLAT_CORNER=slow FLAT_LIBS="..." sta -no_init -exit scripts/flat_timing.tcl
# scripts/flat_timing.sh takes the Liberty lists from the Makefile and runs
# both corners. Other inputs come from the environment: TOP_NETLIST,
# BANK_NETLIST, TOP_SPEF, BANK_SPEF, FLAT_SDC, FLAT_OUT, FLAT_PERIOD (the
# core period in ps, else the SDC's own), and FLAT_ESTIMATE=1 for a run
# without parasitics on ideal clocks.

# INPUTS
proc setting_or_default {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set corner [setting_or_default FLAT_CORNER slow]
set libraries [setting_or_default FLAT_LIBS ""]
set top_netlist [setting_or_default TOP_NETLIST build/ilmenite_occ/final.v]
set bank_netlist [setting_or_default BANK_NETLIST build/occ_bank/final.v]
set top_spef [setting_or_default TOP_SPEF build/ilmenite_occ/final.spef]
set bank_spef [setting_or_default BANK_SPEF build/occ_bank/final.spef]
set sdc_file [setting_or_default FLAT_SDC constraints/ilmenite_occ.func.sdc]
set estimate [setting_or_default FLAT_ESTIMATE 0]
set wanted_period [setting_or_default FLAT_PERIOD ""]
set out [setting_or_default FLAT_OUT build/checks_flat/$corner]
file mkdir $out

# LIMITS
set top_module ilmenite_occ
set bank_module occ_bank
set clock_name core_clk
set skew_fraction 0.05                   ;# of the core period, bank mean against top mean
set skew_floor 30.0                      ;# ps, when larger than the fraction
set sram_pattern fakeram_*
set clock_gate_pattern ICG*
set path_count 10

# RESULTS
set counts [dict create pass 0 FAIL 0 {not run} 0]
set label [expr {$estimate ? "$corner estimate" : $corner}]

proc report {status name measured {limit ""}} {
  dict incr ::counts $status
  set line [format "%-8s %-34s %s" $status "$::label $name" $measured]
  if {$limit ne ""} {
    append line " (limit $limit)"
  }
  puts $line
}

proc finish {} {
  puts [format "flat timing %s: %d passed, %d failed, %d not run" $::label \
    [dict get $::counts pass] [dict get $::counts FAIL] [dict get $::counts {not run}]]
  exit [expr {[dict get $::counts FAIL] > 0 ? 1 : 0}]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Library warnings about timing groups on output pins are the kit's own.
suppress_msg 1212

puts "flat timing $label"
puts "top netlist: $top_netlist"
puts "bank netlist: $bank_netlist"
puts "constraints: $sdc_file"
if {$wanted_period ne ""} {
  puts "core period: $wanted_period ps"
}
set needed [list TOP_NETLIST $top_netlist BANK_NETLIST $bank_netlist FLAT_SDC $sdc_file]
if {$estimate} {
  puts "parasitics: none, clocks ideal"
} else {
  puts "parasitics: $top_spef, $bank_spef"
  lappend needed TOP_SPEF $top_spef BANK_SPEF $bank_spef
}
if {[llength $libraries] == 0} {
  report FAIL "libraries" "FLAT_LIBS is empty"
}
foreach library $libraries {
  lappend needed library $library
}
set missing {}
foreach {name file} $needed {
  if {![file readable $file]} {
    lappend missing "$name $file"
  }
}
if {[llength $missing] > 0} {
  report FAIL "inputs" "[llength $missing] missing: [join [lrange $missing 0 4] {, }]"
}
if {[dict get $counts FAIL] > 0} {
  finish
}

# LIBRARIES AND NETLISTS
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design $top_module
} message]} {
  report FAIL "netlists" "could not be read or linked: [lindex [split $message \n] 0]"
  finish
}

set banks {}
foreach inst [get_cells -filter "ref_name == $bank_module" *] {
  if {![$inst is_leaf]} {
    lappend banks [get_full_name $inst]
  }
}
set banks [lsort -dictionary $banks]
# Taps and fillers have no Liberty view and no pins, and are passed over.
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]] > 0} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
set linked [expr {[llength $banks] > 0 && [llength $unlinked] == 0}]
report [expr {$linked ? "pass" : "FAIL"}] "netlists" \
  "[llength $banks] $bank_module instances: [join $banks { }], [llength $unlinked] cells without a Liberty view[expr {[llength $unlinked] ? ": [join [lrange $unlinked 0 4] {, }]" : ""}]" \
  "every cell linked, at least one $bank_module"
if {!$linked} {
  finish
}

# PARASITICS
# The top's SPEF reaches the bank pins, and each bank's SPEF is read under
# its instance, so the nets across a bank edge are joined at the pin.
if {$estimate} {
  report "not run" "parasitics" "estimate, no SPEF read"
} else {
  if {[catch {
    read_spef $top_spef
    foreach bank $banks {
      read_spef -path $bank $bank_spef
    }
  } message]} {
    report FAIL "parasitics" "could not be read: [lindex [split $message \n] 0]"
    finish
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated -1
  set partial -1
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  set file [open $out/annotation.txt w]
  puts $file $annotation
  close $file
  # A driver whose pin has no net has no wire to annotate: the tree
  # builder's dummy loads (clkload*) leave their outputs open. Those are
  # counted apart; every other listed driver fails the item.
  set open_outputs 0
  if {$unannotated > 0} {
    foreach line [split [regsub {Found \d+ partially.*$} $annotation ""] "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pins [get_pins -quiet $name]
      # An open pin gives an empty list or a null net.
      if {[llength $pins] == 1 && [lindex [get_nets -quiet -of_objects $pins] 0] in {"" NULL}} {
        incr open_outputs
      }
    }
    set unannotated [expr {$unannotated - $open_outputs}]
  }
  report [expr {$unannotated == 0 && $partial == 0 ? "pass" : "FAIL"}] "parasitics" \
    "$unannotated unannotated and $partial partly annotated drivers, $open_outputs open outputs without a net, see $out/annotation.txt" \
    "every driver with a net annotated"
}

# CONSTRAINTS
# The port budgets in the SDC follow the mean clock arrival once the tree
# is built.
if {!$estimate} {
  set ::clock_tree_built 1
}
# The project's SDC takes the core period from ::PERIOD, as sign-off's mode
# variables set it.
if {$wanted_period ne ""} {
  set ::PERIOD $wanted_period
}
if {[catch {read_sdc $sdc_file} message]} {
  report FAIL "constraints" "could not be read: [lindex [split $message \n] 0]"
  finish
}
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# The top's SDC holds no SRAM, because the top reads the bank as a block,
# so the bank's 10% derate on the SRAM's typical-only view is repeated here.
set sram_cells [get_lib_cells -quiet */$sram_pattern]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
  report FAIL "constraints" "no clock $clock_name in $sdc_file"
  finish
}
set period [get_property $clock period]

# An SDC that ignores the period asked for would be timed at its own, so
# the clock is compared with it.
if {$wanted_period ne ""} {
  set period_matches [expr {[string is double -strict $wanted_period] && abs($period - $wanted_period) < 0.05}]
  report [expr {$period_matches ? "pass" : "FAIL"}] "period" \
    [format "%s %.1f ps in %s" $clock_name $period $sdc_file] "FLAT_PERIOD $wanted_period ps"
  if {!$period_matches} {
    finish
  }
}

# SLACK
# A design with no timed path gives an enormous slack, which must not pass.
foreach {side name} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {abs($wns) > 1e6} {
    report FAIL $name "no constrained path"
    continue
  }
  report [expr {$wns >= 0 ? "pass" : "FAIL"}] $name [format "WNS %.1f ps, TNS %.1f ps" $wns $tns] "WNS >= 0"
}

# PATHS ACROSS A BANK EDGE
# Every path through a bank pin starts or ends outside that bank.
set bank_pins {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    lappend bank_pins $pin
  }
}
foreach {side name} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $bank_pins \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    report FAIL "$name across banks" "no timed path crosses a bank edge"
    continue
  }
  set worst [lindex $ends 0]
  set worst_slack [get_property $worst slack]
  report [expr {$worst_slack >= 0 ? "pass" : "FAIL"}] "$name across banks" \
    [format "worst %.1f ps, %s to %s" $worst_slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \
    "slack >= 0"
  foreach end $ends {
    puts [format "         %8.1f ps  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay $side -through $bank_pins -group_path_count $path_count \
    -endpoint_path_count 1 -fields {capacitance slew fanout} -digits 1 > $out/across_banks_$name.txt
}
report_checks -path_delay max -group_path_count $path_count -fields {capacitance slew fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count $path_count -digits 1 > $out/hold.txt

# CLOCK ACROSS THE HIERARCHY
# A pin's arrival is the midpoint of its early and late arrival of the
# rising edge, as in the mean that the port budgets follow. Clock gates are
# no sinks of the tree and are left out.
proc owner {name} {
  foreach bank $::banks {
    if {[string match $bank/* $name]} {
      return $bank
    }
  }
  return top
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

if {$estimate} {
  report "not run" "clock skew" "estimate, clocks ideal"
  finish
}

set arrivals [dict create]
set unclocked {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [$pin instance] ref_name]
  if {[string match $clock_gate_pattern $master]} continue
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    lappend unclocked $name
    continue
  }
  set kind [expr {[string match $sram_pattern $master] ? "SRAMs" : "registers"}]
  dict lappend arrivals [list [owner $name] $kind] [expr {([ps [$early arrival]] + [ps [$late arrival]]) / 2.0}]
}
if {[llength $unclocked] > 0} {
  report FAIL "clock arrival" "[llength $unclocked] clock pins without an arrival: [join [lrange $unclocked 0 4] {, }]"
}

set file [open $out/clock.txt w]
puts $file [format "%-10s %-10s %6s %8s %8s %8s" level sinks count min mean max]
foreach key [lsort -dictionary [dict keys $arrivals]] {
  lassign [summary [dict get $arrivals $key]] count minimum mean maximum
  set line [format "%-10s %-10s %6d %8.1f %8.1f %8.1f" {*}$key $count $minimum $mean $maximum]
  puts $file $line
  puts "         clock $line"
}
close $file

set skew_limit [expr {max($skew_fraction * $period, $skew_floor)}]
if {![dict exists $arrivals {top registers}]} {
  report FAIL "clock skew" "no top register on $clock_name"
  finish
}
lassign [summary [dict get $arrivals {top registers}]] count minimum top_mean maximum
foreach bank $banks {
  if {![dict exists $arrivals [list $bank registers]]} {
    report FAIL "clock skew $bank" "no register of $bank on $clock_name"
    continue
  }
  lassign [summary [dict get $arrivals [list $bank registers]]] count minimum mean maximum
  set skew [expr {$mean - $top_mean}]
  report [expr {abs($skew) <= $skew_limit ? "pass" : "FAIL"}] "clock skew $bank" \
    [format "register mean %.1f ps, top register mean %.1f ps, %+.1f ps" $mean $top_mean $skew] \
    [format "%.1f ps" $skew_limit]
}
finish
