# BUMP ARRAY
# Flip-chip bumps on a square grid centred on the die, every bump whose pad
# lies wholly on the die. VDD and VSS alternate in a checkerboard, so each
# net has a bump every pitch times the square root of two.
proc bump_sites {block pitch pad} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set reach_x [expr {int(floor(($width / 2 - $pad / 2) / $pitch))}]
  set reach_y [expr {int(floor(($height / 2 - $pad / 2) / $pitch))}]
  set sites {}
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $net [expr {$width / 2 + $i * $pitch}] [expr {$height / 2 + $j * $pitch}]]
    }
  }
  return $sites
}

# FEED POINTS
# A bump feeds its net over the whole pad, so each pad gets points along
# every strap of its net that runs under it: layer, x and y in um.
proc feed_points {block net_name pitch pad layer spacing} {
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }

  set points {}
  foreach site [bump_sites $block $pitch $pad] {
    lassign $site net x y
    if {$net ne $net_name} continue
    set found 0
    foreach strap $straps {
      lassign $strap left bottom right top
      set centre [expr {($left + $right) / 2}]
      if {$left < $x - $pad / 2 || $right > $x + $pad / 2} continue
      for {set point_y [expr {$y - $pad / 2 + $spacing / 2}]} {$point_y < $y + $pad / 2} \
          {set point_y [expr {$point_y + $spacing}]} {
        if {$point_y < $bottom || $point_y > $top} continue
        lappend points [list $layer [format %.3f $centre] [format %.3f $point_y]]
        incr found
      }
    }
    if {!$found} {
      error [format "no %s strap of %s under the bump at (%.3f, %.3f)" $layer $net_name $x $y]
    }
  }
  return $points
}
