set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAM PIN CHANNELS
# The placer would fill the channels between facing SRAMs with logic and
# repeaters, and the read buses must then cross the SRAMs, which leave no
# horizontal track. Soft blockages keep the placer out of the channels and a
# few rows below their mouths, and each legalisation moves repair buffers
# out of them (CLEAR_BLOCKAGES). The fill removes them.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set srams [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $srams]
set mouth [expr {round($::env(CHANNEL_MOUTH) * $dbu)}]
set channels 0
for {set index 0} {$index + 1 < [llength $srams]} {incr index} {
  set left [lindex $srams $index]
  set right [lindex $srams [expr {$index + 1}]]
  if {[$right xMin] - [$left xMax] < $dbu} continue
  set blockage [odb::dbBlockage_create $block [$left xMax] [expr {[$left yMin] - $mouth}] \
    [$right xMin] [$core yMax]]
  $blockage setSoft
  incr channels
}
if {$channels != 4} {
  error "expected four SRAM pin channels, found $channels"
}
puts "blockages over $channels SRAM pin channels"
