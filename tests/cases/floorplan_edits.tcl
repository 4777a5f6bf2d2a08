# Writes a copy of a placed database with one deliberate floorplan fault:
#   EDIT=name SOURCE_ODB=in.odb OUTPUT_ODB=out.odb openroad -exit -no_init tests/cases/floorplan_edits.tcl
read_db $::env(SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc first_inst {master} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "no instance of $master"
}

# SRAMs and banks are found by master and counted from the west, since
# their names hold escaped brackets.
proc macro {master index} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
  }
  set inst [lindex [lsort -integer -index 1 [lsort -integer -decreasing -index 2 $found]] $index 0]
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_pin {name layer_name x y} {
  set bterm [$::block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set layer [[$::db getTech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - 4 * $half}] [expr {$x + $half}] [expr {$y + 4 * $half}]
  $bpin setPlacementStatus PLACED
}

switch $::env(EDIT) {
  sram_rotated {
    [macro fakeram_256x128 0] setOrient R0
  }
  sram_in_rows {
    set inst [macro fakeram_256x128 1]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 1500}] $y
  }
  pin_north {
    move_pin {qin_data[0]} M5 [expr {[$die xMax] / 2}] [$die yMax]
  }
  supply_on_m4 {
    set bpin [lindex [[$block findBTerm VDD] getBPins] 0]
    odb::dbBox_create $bpin [[$db getTech] findLayer M4] 0 0 1000 100
  }
  routing_m6 {
    $block setMaxRoutingLayer 6
  }
  crowded_core {
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 12000}]]
  }
  plain_flop {
    odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] extra_register
  }
  chain_broken {
    set flop [first_inst SDFHx1_ASAP7_75t_R]
    [$flop findITerm SI] disconnect
  }
  synchronizer_in_chain {
    [first_inst SDFHx1_ASAP7_75t_R] rename extra_sync_stage_0
  }
  top_bank_flipped {
    set inst [$block findInst u_bank_0]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
  top_channel_wide {
    foreach name {u_bank_6 u_bank_7} {
      set inst [$block findInst $name]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 3000}] $y
    }
  }
  top_pin_east {
    move_pin upd_tvalid M4 [$die xMax] [expr {[$die yMax] / 2}]
  }
  default {
    error "unknown edit $::env(EDIT)"
  }
}

write_db $::env(OUTPUT_ODB)
