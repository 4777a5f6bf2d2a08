set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

# SPINE
set spine_bottom 1e9
set spine_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "occ_bank"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {min($spine_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set spine_top [expr {max($spine_top, double([$box yMin]) / $dbu)}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# CAMERA BAND
# Both camera register stages and their reset stay in one band at the middle
# of the spine, under the span of the camera pins. The second stage's
# registers take the output port names in synthesis. Their M7 to M1 via
# stacks then stay out of the bus bands above and below it.
set cam_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_cam*} [$inst getName]] || [string match {cam_out_*} [$inst getName]]} {
    lappend cam_cells $inst
  }
}
if {![llength $cam_cells]} {
  error "no camera register cells (u_cam*, cam_out_*) found"
}
set cam_left $die_width
set cam_right 0
foreach bterm [$block getBTerms] {
  if {![string match cam_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set cam_left [expr {min($cam_left, double([$box xMin]) / $dbu)}]
  set cam_right [expr {max($cam_right, double([$box xMax]) / $dbu)}]
}
set half_band [expr {$::env(CAM_BAND) / 2.0}]
set band [odb::dbRegion_create $block cam_band]
$band setRegionType INCLUSIVE
odb::dbBox_create $band [expr {round($cam_left * $dbu)}] [expr {round(($spine_middle - $half_band) * $dbu)}] \
  [expr {round($cam_right * $dbu)}] [expr {round(($spine_middle + $half_band) * $dbu)}]
set group [odb::dbGroup_create $band cam_registers]
foreach inst $cam_cells {
  $group addInst $inst
}
puts [format "camera band %.1f to %.1f um high, %.1f to %.1f um wide, %d cells" \
  [expr {$spine_middle - $half_band}] [expr {$spine_middle + $half_band}] $cam_left $cam_right [llength $cam_cells]]

# SLICE REGISTERS
# The output registers of each crossbar slice sit beside the queue pins of
# their bank, so the spine cycle ends there and the bank's input path stays
# short. The register behind each qin pin is found through the inverter or
# buffer that drives the pin, and its clock gate through its clock pin. The
# registers are held in three staggered rows at their pin's x for global
# placement and legalised later with the rest. The slice's select logic,
# every cell whose loads all lie in the slice, is placed in a region with
# them, so the lane bus repeaters that all slices share stay outside.
proc pin_register {iterm} {
  set net [$iterm getNet]
  set path {}
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDFH|DFFHQN)} $master]} {
      return [list $driver $path]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc clock_gate {register} {
  foreach other [[[$register findITerm CLK] getNet] getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

proc loads_inside {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![dict exists $members [$other getInst]]} {
        return 0
      }
    }
  }
  return 1
}

proc select_logic {registers} {
  set members {}
  foreach inst $registers {
    dict set members $inst 1
  }
  set candidates {}
  foreach register $registers {
    lappend candidates {*}[input_drivers $register]
  }
  set logic {}
  set changed 1
  while {$changed} {
    set changed 0
    set waiting {}
    foreach inst [lsort -unique $candidates] {
      if {[dict exists $members $inst]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
      if {[loads_inside $inst $members]} {
        dict set members $inst 1
        lappend logic $inst
        lappend waiting {*}[input_drivers $inst]
        set changed 1
      } else {
        lappend waiting $inst
      }
    }
    set candidates $waiting
  }
  return $logic
}

set held_cells {}
set row_height 0.270
set halo $::env(MACRO_HALO)
set depth [expr {round($::env(SLICE_DEPTH) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "occ_bank"} continue
  set bank [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set first_row [expr {double([$box yMax]) / $dbu + $halo + $row_height}]
    set row_step $row_height
    set bottom [expr {[$box yMax] + round($halo * $dbu)}]
    set top [expr {$bottom + $depth}]
  } else {
    set first_row [expr {double([$box yMin]) / $dbu - $halo - 2 * $row_height}]
    set row_step [expr {-$row_height}]
    set top [expr {[$box yMin] - round($halo * $dbu)}]
    set bottom [expr {$top - $depth}]
  }

  set registers {}
  set pin_cells {}
  set gates {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match qin_* $pin]} continue
    set found [pin_register $iterm]
    if {![llength $found]} {
      error "no register drives $bank/$pin"
    }
    lassign $found register path
    lappend pin_cells {*}$path
    lassign [$iterm getAvgXY] ok pin_x pin_y
    lappend registers [list $register $pin_x]
    set gate [clock_gate $register]
    if {$gate ne "" && $gate ni $gates} {
      lappend gates $gate
    }
  }

  set registers [lsort -integer -index 1 $registers]
  set index 0
  foreach entry $registers {
    lassign $entry register pin_x
    set y [expr {round(($first_row + ($index % 3) * $row_step) * $dbu)}]
    $register setLocation $pin_x $y
    $register setPlacementStatus FIRM
    lappend held_cells $register
    incr index
  }
  set left [lindex $registers 0 1]
  set right [lindex $registers end 1]
  set middle_x [lindex $registers [expr {$index / 2}] 1]
  foreach gate $gates {
    $gate setLocation $middle_x [expr {round(($first_row + 3 * $row_step) * $dbu)}]
    $gate setPlacementStatus FIRM
    lappend held_cells $gate
  }

  set logic [select_logic [lmap entry $registers {lindex $entry 0}]]
  set region [odb::dbRegion_create $block ${bank}_slice]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$left - $depth}] $bottom [expr {$right + $depth}] $top
  set group [odb::dbGroup_create $region ${bank}_slice]
  foreach cell [concat [lmap entry $registers {lindex $entry 0}] $gates $pin_cells $logic] {
    $group addInst $cell
  }
  puts [format "%s: %d slice registers held beside the queue pins, x %.1f to %.1f um, with %d select cells in their region" \
    $bank $index [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] [llength $logic]]
}

# READ REQUEST REGISTERS
# The registers that take rdq_tdata straight from its port buffer are held
# beside their pins at the east edge for global placement and legalised
# later with the rest. Left free, the placer pulled one of them 460 um west
# towards its loads, and its input wire missed the port budget. A region
# for the whole read check would overlap the camera band.
proc input_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFFHQN)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

set request_x [expr {[$die xMax] - round(($::env(CORE_MARGIN) + 4.0) * $dbu)}]
set request_registers 0
foreach bterm [$block getBTerms] {
  if {![string match {rdq_tdata*} [$bterm getName]]} continue
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row_y [expr {round(floor(double($pin_y) / $dbu / $row_height) * $row_height * $dbu)}]
  foreach register [input_registers $bterm] {
    if {[$register getPlacementStatus] eq "FIRM"} continue
    $register setLocation $request_x $row_y
    $register setPlacementStatus FIRM
    lappend held_cells $register
    incr request_registers
  }
}
if {!$request_registers} {
  error "no register takes rdq_tdata from its port"
}
puts "read request registers held beside their pins: $request_registers"

# LATE RESET STAGE
# The late core reset stage's register enables three clock gates besides
# its synchronous loads: the register file's two near the register port at
# the west edge, and the read check's header gate at the middle of the die.
# A gate captures its enable 300 to 400 ps ahead of the registers. Left
# free, the placer put the register beside the reset synchroniser at the
# west edge, 330 um from the header gate, whose enable then missed setup by
# 74.0 ps after the tree stage (top-reset-3), while the register file's
# gates had 225 and 250 ps to spare. The register is held for global
# placement halfway between them, a quarter of the die's width from the
# west edge, just above the camera band, and legalised later with the rest.
set late_reset {}
foreach inst [$block getInsts] {
  if {[string match {core_rst_late_n*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend late_reset $inst
  }
}
if {[llength $late_reset] != 1} {
  error "expected one late core reset register (core_rst_late_n*), found [llength $late_reset]"
}
set late_reset [lindex $late_reset 0]
set reset_x [expr {round($die_width / 4.0 * $dbu)}]
set reset_y [expr {round(ceil(($spine_middle + $half_band) / $row_height + 1) * $row_height * $dbu)}]
$late_reset setLocation $reset_x $reset_y
$late_reset setPlacementStatus FIRM
lappend held_cells $late_reset
puts [format "late core reset register held at %.1f, %.1f um" [expr {double($reset_x) / $dbu}] [expr {double($reset_y) / $dbu}]]
