set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports

# LIBRARIES AND CORNERS
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(SLOW_MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc set_flow_options {} {
  set_thread_count $::env(THREADS)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform's clock wire figure is for M3. The tree is routed on M5,
  # whose resistance is well under half of that.
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)

  # Padding in sites on each side of every cell, kept by each legalisation,
  # so that the router finds room for pin access where the logic is dense.
  set padding [expr {[info exists ::env(CELL_PADDING)] ? $::env(CELL_PADDING) : 0}]
  set_placement_padding -global -left $padding -right $padding
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_layers
  }
}

proc set_layers {} {
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
  if {[file exists flow/$::design/layers.tcl]} {
    source flow/$::design/layers.tcl
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  set_flow_options
}

proc save_stage {name} {
  write_db $::level_dir/$name.odb
}

# CONSTRAINTS
# Placement and setup repair time the functional mode with scan_en held low,
# since scan_en is static in both modes and its tree is no setup path.
# Hold repair leaves scan_en and test_mode free (scan_free 1), so that shift
# paths are repaired too. A warning while the SDC is read means that a name
# matched nothing, and the run stops there.
proc read_constraints {{scan_free 0}} {
  set ::env(FLOW_SCAN_FREE) $scan_free
  foreach sdc $::env(SDC_FILES) {
    tee -quiet -variable sdc_log [list read_sdc $sdc]
    puts $sdc_log
    if {[regexp -line {^.*(WARNING|ERROR) STA.*$} $sdc_log line]} {
      error "$sdc: $line"
    }
  }
}

# Unconstrained endpoints, unclocked registers, loops and the like all stop
# the run.
proc check_constraints {} {
  tee -quiet -variable setup_log {check_setup -verbose}
  puts $setup_log
  set lines [split [string trim $setup_log] "\n"]
  if {[llength $lines] > 0 && [string trim $setup_log] ne ""} {
    error "check_setup found [llength $lines] problem lines, first: [lindex $lines 0]"
  }
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, first: [lrange $open 0 4]"
  }
}

# LEGALISATION
# Repair buffers the long nets to the SRAM pins inside the pin channels,
# which soft blockages keep for routing. Before each legalisation a level
# that asks for it (CLEAR_BLOCKAGES) has such cells moved to just below the
# blockage, where the legaliser finds rows nearby.
proc legalise {} {
  if {[info exists ::env(CLEAR_BLOCKAGES)] && $::env(CLEAR_BLOCKAGES)} {
    set block [ord::get_db_block]
    set moved {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} continue
      set box [$blockage getBBox]
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $inst setLocation $x [expr {[$box yMin] - [[$inst getMaster] getHeight]}]
          lappend moved $inst
        }
      }
    }
    puts "cells moved out of soft blockages: [llength $moved]"

    # The moved cells all land on the row below a channel mouth, where the
    # channel's wires turn to spread along the band. They keep wider padding
    # (CHANNEL_CELL_PADDING sites each side), so that the pile spreads.
    if {[info exists ::env(CHANNEL_CELL_PADDING)]} {
      foreach inst $moved {
        dpl::set_padding_inst $inst $::env(CHANNEL_CELL_PADDING) $::env(CHANNEL_CELL_PADDING)
      }
    }
  }
  detailed_placement
}

# PLACEMENT CHECKS
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] {}]
  foreach macro $macros {
    set name [$macro getName]
    if {![$macro isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }
  return [llength $macros]
}
