source flow/common.tcl
load_stage $level_dir/2_floorplan.odb

# FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavour, with its
# scan enable on scan_en. Synchronizer stages stay plain flops.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $design"
}

proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The flop whose D a given flop drives, through buffers and inverters, and
# the flop that drives a given flop's D.
proc flop_loads {inst} {
  set loads {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend loads $load
      }
    }
  }
  return $loads
}

proc flop_driver {inst} {
  set net [[$inst findITerm D] getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# SYNCHRONIZER STAGES
# Synthesis can name a synchronizer's second stage after the signal that
# it drives. A flop fed by a first stage, which no other stage feeds, is
# taken as its second stage and left out as well.
set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [excluded [$inst getName]]} {
    lappend stages $inst
  }
}
set second_stages {}
foreach inst $stages {
  if {[flop_driver $inst] in $stages} continue
  foreach load [flop_loads $inst] {
    if {$load ni $stages && $load ni $second_stages} {
      lappend second_stages $load
    }
  }
}

set swapped 0
set kept {}
set other {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
      lappend other "$name ($master_name)"
    }
    continue
  }
  if {[excluded $name] || $inst in $second_stages} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
connect_supplies

set file [open $reports/scan_swap.txt w]
puts $file "scan flops: $swapped"
puts $file "synchronizer stages left out: [llength $kept]"
foreach name $kept {
  puts $file "  $name"
}
puts $file "other sequential cells, not scanned: [llength $other]"
foreach name $other {
  puts $file "  $name"
}
close $file
puts "swapped $swapped flops, left out [llength $kept] synchronizer stages and [llength $other] other sequential cells"

save_stage 3_scan
