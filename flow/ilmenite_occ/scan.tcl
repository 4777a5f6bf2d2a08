# SCAN STITCHING
# Chains 0 to 3 shift on core_clk. The RTL runs each from scan_in through
# the banks, u_bank_0 first and u_bank_1 last, to scan_out. The top's core
# flops join each chain after u_bank_1, between its scan_out pin and the
# scan_out port, so every bank pin keeps the connection that the RTL gives
# it (in top-route-1 the top's share stood ahead of u_bank_0, and
# sign-off's equivalence and RTL checks read u_bank_0's scan inputs as
# changed). Chain 4 holds the cam_clk flops and chain 5 the reg_clk flops.
# Synchronizer stages are plain flops and stay out of every chain.
#
# Scan ports and u_bank_1 lie at the west end, so each chain runs east
# through the south half of its flops and back west through the north
# half. The core flops are cut into four bands from south to north, one a
# chain. Strips from west to east left the easternmost chain ending 800 um
# from its scan_out port, which missed the port's functional budget by
# 26.8 ps at placement.
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The chain starts on the net that the scan_in port's buffer drives.
proc chain_start {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# A core chain's top share starts on the net of u_bank_1's scan_out pin.
proc last_bank_out {block chain} {
  set net [[[$block findInst u_bank_1] findITerm "scan_out\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "u_bank_1/scan_out\[$chain\] has no net"
  }
  return $net
}

# The chain ends on the input of the scan_out port's buffer.
proc chain_end {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return $bterm
}

proc stitch_order {block flops previous sink} {
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  $sink disconnect
  # A port without a buffer, whose last flop also feeds logic, gets a
  # buffer of its own, as every other output port has (scan_out[5] met the
  # reg_clk chain's last flop and its logic directly in top-route-1).
  # The names carry no brackets, since sign-off's power run found no
  # instance scan_out[4]_buffer for the SPEF's name (top-route-2).
  if {[string match *dbBTerm* $sink] && [llength [$previous getITerms]] > 1} {
    set last [lindex $flops end]
    regsub -all {[][]} [$sink getName] {} port
    set port_buffer [odb::dbInst_create $block \
      [[ord::get_db] findMaster [lindex $::env(BUFFER_CELL) 0]] ${port}_buffer]
    set box [$last getBBox]
    $port_buffer setLocation [$box xMin] [$box yMin]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm [lindex $::env(BUFFER_CELL) 1]] connect $previous
    set previous [odb::dbNet_create $block ${port}_net]
    [$port_buffer findITerm [lindex $::env(BUFFER_CELL) 2]] connect $previous
  }
  $sink connect $previous
}

# Flops of one chain: east through the south half in columns, then west
# through the north half, each column walked alternately up and down.
proc loop_order {flops column} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat \
    [column_order [lrange $flops 0 [expr {$half - 1}]] $column increasing] \
    [column_order [lrange $flops $half end] $column decreasing]]
}

# Columns are bands across x, so band_order serves with the axes swapped.
proc column_order {flops column direction} {
  set transposed [lmap flop $flops {list [lindex $flop 0] [lindex $flop 2] [lindex $flop 1]}]
  return [band_order $transposed $column $direction]
}

proc stitch_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {round(5.4 * $dbu)}]

  set domains {core_clk {} cam_clk {} reg_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [flop_clock $inst]
    if {![dict exists $domains $clock]} {
      error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # core chains
  set flops [lsort -integer -index 2 [dict get $domains core_clk]]
  set count [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
    set order [loop_order $band $column]
    stitch_order $block $order [last_bank_out $block $chain] [chain_end $block $chain]
    lappend lengths [llength $order]
  }

  # cam and reg chains
  foreach {chain clock} {4 cam_clk 5 reg_clk} {
    if {![llength [dict get $domains $clock]]} {
      error "no scan flops on $clock for chain $chain"
    }
    set order [loop_order [dict get $domains $clock] $column]
    stitch_order $block $order [chain_start $block $chain] [chain_end $block $chain]
    lappend lengths [llength $order]
  }

  set file [open $::reports/scan_chains.txt w]
  puts $file "chain clock    top flops  place in the chain"
  foreach chain {0 1 2 3 4 5} clock {core_clk core_clk core_clk core_clk cam_clk reg_clk} length $lengths {
    puts $file [format "%-5d %-9s %9d  %s" $chain $clock $length \
      [expr {$chain < 4 ? "after the banks (u_bank_0 first, u_bank_1 last), then scan_out\[$chain\]" : "scan_out\[$chain\]"}]]
  }
  close $file
  puts "scan chains stitched: $lengths top flops"
  return $lengths
}
