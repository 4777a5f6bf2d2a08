# Run from the project's root:
#   openroad -exit -no_init scripts/check_slvt.tcl
# BANK_ODB and TOP_ODB name the databases, the final ones by default.

# INPUTS
proc setting_or_default {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set databases [list \
  occ_bank [setting_or_default BANK_ODB build/occ_bank/final.odb] \
  ilmenite_occ [setting_or_default TOP_ODB build/ilmenite_occ/final.odb]]

# TARGETS
set slvt_limit 28.0                      ;# percent of the level's own cells
set slvt_pattern *_SL

# RESULTS
set counts [dict create pass 0 FAIL 0]

proc report {status name measured {limit ""}} {
  dict incr ::counts $status
  set line [format "%-8s %-30s %s" $status $name $measured]
  if {$limit ne ""} {
    append line " (limit $limit)"
  }
  puts $line
}

# CELLS OF A LEVEL
# Every standard cell of the level counts, ties and clock buffers too.
# Fillers, decaps, taps and end caps hold no logic and are left out, so that
# fill can't dilute the share. SRAMs and banks are blocks of their own.
proc physical_only {master} {
  set type [$master getType]
  return [expr {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

foreach {level file} $databases {
  set name "$level SLVT"
  if {![file readable $file]} {
    report FAIL $name "$file cannot be read"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    report FAIL $name "$file holds no block"
    continue
  }
  set cells 0
  set slvt 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    incr cells
    if {[string match $slvt_pattern [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    report FAIL $name "$file holds no standard cell"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  report [expr {$share <= $slvt_limit ? "pass" : "FAIL"}] $name \
    [format "%d of %d cells, %.1f%%, in %s" $slvt $cells $share $file] "${slvt_limit}%"
  odb::dbDatabase_destroy $db
}

# SUMMARY
puts [format "SLVT: %d passed, %d failed" [dict get $counts pass] [dict get $counts FAIL]]
exit [expr {[dict get $counts FAIL] > 0 ? 1 : 0}]
