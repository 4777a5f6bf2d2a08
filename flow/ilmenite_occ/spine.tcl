source flow/common.tcl
source flow/report.tcl
set stage [expr {[info exists ::env(SPINE_STAGE)] ? $::env(SPINE_STAGE) : "6_dpl"}]
load_stage $level_dir/$stage.odb

# SPINE TRANSIT
# Worst setup path of each bus that crosses the spine, at the judging
# period. The bank is timed by its Liberty view, so a path into a bank
# ends at its input register's setup arc and a path out of it starts at
# its clock-to-output arc. The distance is from the start to the end
# register or bank pin.
set ::env(PERIOD) $::env(JUDGE_PERIOD)
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set inst NULL
  if {[regexp {^(.*)/[^/]+$} $name -> inst_name]} {
    # The database keeps the brackets of a register's name escaped.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
  }
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    lassign [[$inst findITerm [lindex [split $name /] end]] getAvgXY] ok x y
    return [list $x $y]
  } elseif {$inst ne "NULL"} {
    set box [$inst getBBox]
  } elseif {[$block findBTerm $name] ne "NULL"} {
    set box [[$block findBTerm $name] getBBox]
  } else {
    error "no instance or port for $name"
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The wire's share is read from the path's report with its input pins.
# It is the increment at each input pin, which is the net delay, and the
# delay of the repeaters and port buffers that the flow inserted.
proc wire_delay {arguments} {
  tee -quiet -variable text [list report_checks -path_delay max {*}$arguments \
    -group_path_count 1 -fields {input_pin} -digits 2]
  set total 0.0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} continue
    if {$cell eq "out" || ($cell ne "in" && [get_property [get_pins $pin] direction] eq "input")
        || [regexp {^(wire|place|rebuffer|split|input|output|max_length)\d+/} $pin]} {
      set total [expr {$total + $delay}]
    }
    if {[string match "*data arrival time*" $line]} break
  }
  return $total
}

set slice_registers [get_fanin -to [get_pins u_bank_*/qin_*] -startpoints_only -only_cells -flat]
set groups [list \
  "lane bus to slice register" [list -to $slice_registers] \
  "slice register to bank queue pins" [list -through [get_pins u_bank_*/qin_*]] \
  "read request to bank pins" [list -through [get_pins u_bank_*/rdq_*]] \
  "bank response to east FIFO" [list -through [get_pins u_bank_*/rsp_*]] \
  "credit return to allocator" [list -through [get_pins u_bank_*/qcr_valid]] \
  "clear status to scheduler" [list -through [get_pins u_bank_*/rcy_*]]]

set file [open $reports/spine_$stage.txt w]
puts $file "Spine transit at $::env(JUDGE_PERIOD) ps, $stage, slow corner, placement parasitics"
puts $file ""
puts $file [format "%-36s %8s %6s %9s %9s  %s" group slack cells "dist um" "wire ps" "start -> end"]
foreach {group arguments} $groups {
  set path_ends [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    puts $file [format "%-36s %8s" $group "no path"]
    continue
  }
  set path_end [lindex $path_ends 0]
  lassign [path_summary $path_end] slack from to depth
  lassign [centre [get_property $path_end startpoint]] start_x start_y
  lassign [centre [get_property $path_end endpoint]] end_x end_y
  set distance [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / $dbu}]
  puts $file [format "%-36s %8.1f %6d %9.0f %9.1f  %s -> %s" $group $slack $depth $distance \
    [wire_delay $arguments] $from $to]
  report_checks -path_delay max {*}$arguments -group_path_count 1 -fields {fanout capacitance slew} \
    -digits 1 >> $reports/spine_${stage}_paths.txt
}
close $file
puts [exec cat $reports/spine_$stage.txt]
