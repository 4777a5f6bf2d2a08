# PORT REGISTERS
# A register that feeds an output port through buffers and inverters, and
# whose port path still misses setup, is moved with those cells beside the
# port's buffer. Its internal loads have the whole period, the port path
# only 15% of it.
proc pull_port_registers {} {
  set block [ord::get_db_block]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set port [$bterm getName]
    set slack [get_property [get_ports $port] slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= 0} continue

    set net [$bterm getNet]
    set anchor ""
    set register ""
    set chain {}
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDFH|DFFHQN)} $master]} {
        set register $driver
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} break
      if {$anchor eq ""} {
        set anchor $driver
      } else {
        lappend chain $driver
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$register eq "" || $anchor eq ""} continue
    set location [$anchor getLocation]
    foreach inst [concat $chain [list $register]] {
      $inst setLocation [lindex $location 0] [lindex $location 1]
    }
    lappend moved "$port ([$register getName], [format %.1f $slack] ps)"
  }
  puts "port registers moved: [llength $moved]"
  foreach line $moved {
    puts "  $line"
  }
}
