# SCAN STITCHING
# Chains are cut from the placed scan flops in vertical strips of equal
# count, one chain a strip from west to east. Each chain runs up the west
# half of its strip and down the east half in bands of four rows, so both
# of its ends lie near the pin edge and the hops stay short.
proc stitch_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(4 * 0.270 * $dbu)}]
  set chains $::env(SCAN_CHAINS)

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  if {$count < $chains} {
    error "only $count scan flops for $chains chains"
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [band_order [lrange $strip 0 [expr {$half - 1}]] $band increasing] \
      [band_order [lrange $strip $half end] $band decreasing]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    # A last flop whose output also feeds logic drives the port through a
    # buffer of its own, as every other output port does (scan_out[3] of
    # the bank met logic directly in its first sign-off).
    if {[llength [$previous getITerms]] > 1} {
      set last [lindex $order end]
      set port_buffer [odb::dbInst_create $block \
        [[ord::get_db] findMaster [lindex $::env(BUFFER_CELL) 0]] scan_out_buffer_$chain]
      set box [$last getBBox]
      $port_buffer setLocation [$box xMin] [$box yMin]
      $port_buffer setPlacementStatus PLACED
      [$port_buffer findITerm [lindex $::env(BUFFER_CELL) 1]] connect $previous
      set previous [odb::dbNet_create $block scan_out_net_$chain]
      [$port_buffer findITerm [lindex $::env(BUFFER_CELL) 2]] connect $previous
    }
    $scan_out connect $previous
    remove_dead_tie $old
    lappend lengths [llength $order]
  }
  puts "scan chains stitched: $lengths flops"
  return $lengths
}

# Flops of a half strip, band by band, alternating direction inside a band.
proc band_order {flops band direction} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "decreasing"} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [lindex $flop 0]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# The tie cell that drove the unstitched scan outputs goes once it drives
# nothing.
proc remove_dead_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}
