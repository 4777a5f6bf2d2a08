# Run from the project's root:
#   openroad -exit -no_init scripts/check_floorplan.tcl
# OpenROAD passes no arguments to a script, so the inputs come from the
# environment: BANK_ODB, BANK_SETTINGS, TOP_ODB, TOP_SETTINGS, TOP_SCRIPTS,
# and REQUIRE_TOP=1 to fail when the top database is missing.

# INPUTS
proc setting_or_default {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set bank_odb [setting_or_default BANK_ODB build/occ_bank/5_gpl.odb]
set bank_settings_file [setting_or_default BANK_SETTINGS flow/occ_bank.mk]
set top_odb [setting_or_default TOP_ODB build/ilmenite_occ/2_floorplan.odb]
set top_settings_file [setting_or_default TOP_SETTINGS flow/ilmenite_occ.mk]
set top_scripts [setting_or_default TOP_SCRIPTS flow/ilmenite_occ]
set require_top [setting_or_default REQUIRE_TOP 0]

# TARGETS
set utilisation_target 52.0
set utilisation_band 3.0
set bank_layer M5
set top_layer M7
set channel_limit 12.0
set bank_chains 4
set sram_master fakeram_256x128
set bank_master occ_bank
set row_height 0.270
set site_width 0.054
set pin_sides {
  upd_     west
  reg_     west
  rdq_     east
  rdo_     east
  cam_in_  north
  cam_out_ south
}

# RESULTS
set counts [dict create pass 0 FAIL 0 {not run} 0]

proc report {status name measured {limit ""}} {
  dict incr ::counts $status
  set line [format "%-8s %-30s %s" $status $name $measured]
  if {$limit ne ""} {
    append line " (limit $limit)"
  }
  puts $line
}

# A check returns {ok measured limit}. An error inside it is a failure,
# because a figure that can't be read must never pass.
proc check {name body} {
  if {[catch {uplevel #0 $body} outcome]} {
    report FAIL $name "could not be measured: [lindex [split $outcome \n] 0]"
    return
  }
  lassign $outcome ok measured limit
  report [expr {$ok ? "pass" : "FAIL"}] $name $measured $limit
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# SETTINGS FILES
# Make variables are read as plain text. An include is followed, so a test
# case can override a few settings of the real file.
proc read_settings {file {settings {}}} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  foreach line [split [string map {"\\\n" " "} $text] \n] {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*-?include\s+(\S+)} $line -> included]} {
      set settings [read_settings $included $settings]
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$} $line -> name operator value]} {
      if {$operator ne "?=" || ![dict exists $settings $name]} {
        dict set settings $name $value
      }
    }
  }
  return $settings
}

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    error "$name is not set"
  }
  return [dict get $settings $name]
}

proc read_database {file} {
  if {![file readable $file]} {
    error "$file cannot be read"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$file holds no block"
  }
  return $db
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer name $name"
  }
  return $number
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB\d|INV)} $master_name]
}

proc is_register {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]
}

# Which die edge a pin lies on, or "inside".
proc pin_edge {bterm die} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] == 0} {
    return unplaced
  }
  return [join $edges +]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc signal_bterms {block} {
  return [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? "" : $bterm}
  }] {^$}]
}

proc first_few {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "..."
  }
  return [join $shown ", "]
}

# SCAN TRACING
# Loads of a net reached through buffers and inverters: scan inputs of scan
# flops and scan output ports, each with the number of inversions on the way.
# A flop's QN also feeds its functional loads, which are passed over.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current parity
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[is_repeater $master_name]} {
        set step [string match INV* $master_name]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$parity ^ $step}]]
          }
        }
      }
    }
  }
  return $found
}

# The port that drives a net through buffers and inverters, with its parity.
proc net_source {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $parity]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![is_repeater $master_name]} {
          return [list "[$inst getName] ($master_name)" $parity]
        }
        set parity [expr {$parity ^ [string match INV* $master_name]}]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return [list undriven $parity]
    }
    set net $next
  }
  return [list "repeater chain too deep" $parity]
}

# BANK DATABASE
puts "bank database: $bank_odb"
puts "bank settings: $bank_settings_file"
if {[catch {read_settings $bank_settings_file} bank_settings]} {
  report FAIL "bank settings" "could not be read: $bank_settings"
  set bank_settings {}
}
if {[catch {read_database $bank_odb} bank_db]} {
  report FAIL "bank database" "could not be read: $bank_db"
  set bank_block ""
} else {
  set bank_block [[$bank_db getChip] getBlock]
  set dbu [$bank_block getDbUnitsPerMicron]
  set die [$bank_block getDieArea]
  set core [$bank_block getCoreArea]
  set srams [lsearch -all -inline -not -regexp [lmap inst [$bank_block getInsts] {
    expr {[[$inst getMaster] getName] eq $sram_master ? $inst : ""}
  }] {^$}]
  set srams [lsort -real -index 1 [lmap inst $srams {list $inst [[$inst getBBox] xMin]}]]
  set srams [lmap item $srams {lindex $item 0}]
}

if {$bank_block ne ""} {
  # UTILISATION
  check "bank utilization" {
    set cell_area 0.0
    set macro_area 0.0
    # Fillers (CORE_SPACER) of a final database are no cells of the
    # design: counted, they read 93.2% on the routed bank.
    foreach inst [$bank_block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
      if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [master_area $inst]}]
      } else {
        set cell_area [expr {$cell_area + [master_area $inst]}]
      }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    list [expr {abs($utilisation - $utilisation_target) <= $utilisation_band}] \
      [format "%.1f%% (cells and taps %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
        $utilisation $cell_area $macro_area $core_area] \
      [format "%.1f to %.1f%%" [expr {$utilisation_target - $utilisation_band}] \
        [expr {$utilisation_target + $utilisation_band}]]
  }

  # SRAM ROW
  # The row stands on the north edge when less than one cell row is left
  # above it.
  check "bank SRAM row" {
    set bottoms [lsort -unique [lmap inst $srams {[[$inst getBBox] yMin]}]]
    set top_gap [expr {[microns [$core yMax]] - [microns [[[lindex $srams 0] getBBox] yMax]]}]
    set unplaced [lmap inst $srams {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
    list [expr {[llength $srams] == 8 && [llength $bottoms] == 1 && $top_gap >= 0 && $top_gap < $row_height && [llength $unplaced] == 0}] \
      [format "%d SRAMs, %d row(s), %.3f um below the core's north edge, %d unplaced" \
        [llength $srams] [llength $bottoms] $top_gap [llength $unplaced]] \
      [format "8 SRAMs in one row, under %.3f um" $row_height]
  }

  # With the row flipped, each pair is also mirrored about its horizontal axis.
  check "bank SRAM orientation" {
    set orientations [lmap inst $srams {$inst getOrient}]
    set flipped [expr {[catch {setting $bank_settings SRAM_ROW_FLIP} value] ? 0 : $value}]
    set pair [expr {$flipped ? {R180 MX} : {MY R0}}]
    set expected {}
    foreach inst $srams {
      lappend expected [lindex $pair [expr {[llength $expected] % 2}]]
    }
    list [expr {$orientations eq $expected}] "west to east: $orientations" $expected
  }

  # Each pair must turn its pin sides to the channel between its two SRAMs.
  check "bank SRAM pins face channels" {
    set wrong {}
    set channels {}
    foreach inst $srams {
      set box [$inst getBBox]
      set pin_x {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      }
      set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set west [llength [lmap x $pin_x {expr {$x < $middle ? 1 : [continue]}}]]
      set side [expr {$west == [llength $pin_x] ? "west" : ($west == 0 ? "east" : "both")}]
      set index [lsearch -exact $srams $inst]
      set wanted [expr {$index % 2 == 0 ? "east" : "west"}]
      if {$side ne $wanted} {
        lappend wrong "[$inst getName] pins $side"
      }
      if {$index % 2 == 1} {
        set partner [[lindex $srams [expr {$index - 1}]] getBBox]
        lappend channels [format %.2f [microns [expr {[$box xMin] - [$partner xMax]}]]]
      }
    }
    set ok [expr {[llength $wrong] == 0 && [llength $channels] == 4}]
    foreach width $channels {
      if {$width <= 0} {
        set ok 0
      }
    }
    list $ok "channels $channels um[expr {[llength $wrong] ? ", [first_few $wrong]" : ""}]" \
      "pins of each pair face one channel"
  }

  # KEEP-OUTS
  # The flow keeps cells off the SRAM halo by cutting the rows there, so the
  # rows' clearance is measured. Instance halos and blockages also count.
  check "bank SRAM keep-out" {
    set halo [setting $bank_settings MACRO_HALO]
    set clearance ""
    foreach inst $srams {
      set box [$inst getBBox]
      foreach row [$bank_block getRows] {
        set row_box [$row getBBox]
        set dx [expr {max(0, [$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax])}]
        set dy [expr {max(0, [$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax])}]
        if {$dx > 0 && $dy > 0} continue
        set gap [microns [expr {max($dx, $dy)}]]
        if {$clearance eq "" || $gap < $clearance} {
          set clearance $gap
        }
      }
    }
    set halos [llength [lmap inst $srams {expr {[$inst getHalo] eq "NULL" ? [continue] : 1}}]]
    set blockages [llength [$bank_block getBlockages]]
    list [expr {$halo > 0 && $clearance ne "" && $clearance >= $halo - 0.001}] \
      [format "rows %.3f um from the nearest SRAM, %d instance halos, %d placement blockages" \
        $clearance $halos $blockages] \
      "at least MACRO_HALO = $halo um"
  }

  # PINS
  check "bank signal pins" {
    set layer [setting $bank_settings PIN_LAYER]
    set wrong {}
    set bterms [signal_bterms $bank_block]
    foreach bterm $bterms {
      set edge [pin_edge $bterm $die]
      set layers [pin_layers $bterm]
      if {$edge ne "south" || $layers ne $bank_layer} {
        lappend wrong "[$bterm getName] $edge $layers"
      }
    }
    list [expr {[llength $bterms] > 0 && [llength $wrong] == 0 && $layer eq $bank_layer}] \
      "[expr {[llength $bterms] - [llength $wrong]}] of [llength $bterms] on the south edge on $bank_layer, PIN_LAYER $layer[expr {[llength $wrong] ? ", off: [first_few $wrong]" : ""}]" \
      "every signal pin south on $bank_layer"
  }

  check "bank supply pins" {
    set found {}
    set ok 1
    foreach name {VDD VSS} {
      set bterm [$bank_block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend found "$name none"
        set ok 0
        continue
      }
      set layers [pin_layers $bterm]
      lappend found "$name [expr {[llength $layers] ? $layers : "none"}]"
      if {$layers ne $bank_layer} {
        set ok 0
      }
    }
    list $ok [join $found ", "] "VDD and VSS on $bank_layer only"
  }

  # ROUTING LAYERS
  check "bank routing layer" {
    set level [$bank_block getMaxRoutingLayer]
    set tech [$bank_db getTech]
    set layer [expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "unset"}]
    set flow_layer [setting $bank_settings MAX_ROUTING_LAYER]
    list [expr {$layer eq $bank_layer && $flow_layer eq $bank_layer}] \
      "database $layer, MAX_ROUTING_LAYER $flow_layer" $bank_layer
  }

  # SCAN FLOPS
  # Every register but a synchronizer stage is a scan flop whose enable
  # comes from scan_en without inversion.
  set scan_exclude [expr {[catch {setting $bank_settings SCAN_EXCLUDE} value] ? "*sync_stage*" : $value}]
  proc synchronizer {name} {
    return [string match *sync_stage* $name]
  }

  check "bank scan flops" {
    set scan 0
    set plain {}
    set synchronizers 0
    set enables {}
    set sources {}
    foreach inst [$bank_block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![is_register $master_name]} continue
      if {[synchronizer [$inst getName]]} {
        incr synchronizers
        continue
      }
      if {![string match SDFH* $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
        continue
      }
      incr scan
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL"} {
        lappend enables "[$inst getName] SE open"
        continue
      }
      if {![dict exists $sources [$net getName]]} {
        dict set sources [$net getName] [net_source $net]
      }
      lassign [dict get $sources [$net getName]] source parity
      if {$source ne "scan_en" || $parity != 0} {
        lappend enables "[$inst getName] SE from $source"
      }
    }
    set excluded [expr {[lsearch -exact $scan_exclude *sync_stage*] >= 0}]
    list [expr {$scan > 0 && [llength $plain] == 0 && [llength $enables] == 0 && $excluded}] \
      "$scan SDFH, [llength $plain] other registers, $synchronizers synchronizer stages, [llength $enables] enables not on scan_en, SCAN_EXCLUDE $scan_exclude[expr {[llength $plain] + [llength $enables] ? ": [first_few [concat $plain $enables]]" : ""}]" \
      "every register but *sync_stage* is SDFH on scan_en"
  }

  # SCAN CHAINS
  # Chains are stitched at global placement, so a database from stage 5 on
  # must hold them. STITCHED=1 or 0 overrides the stage read from the name.
  set stage 99
  regexp {^(\d+)_} [file tail $bank_odb] -> stage
  set stitched [setting_or_default STITCHED [expr {$stage >= 5}]]

  check "bank scan chain count" {
    set flow_chains [setting $bank_settings SCAN_CHAINS]
    set inputs [llength [lsearch -all -glob [lmap b [$bank_block getBTerms] {$b getName}] {scan_in\[*\]}]]
    set outputs [llength [lsearch -all -glob [lmap b [$bank_block getBTerms] {$b getName}] {scan_out\[*\]}]]
    list [expr {$flow_chains == $bank_chains && $inputs == $bank_chains && $outputs == $bank_chains}] \
      "SCAN_CHAINS $flow_chains, $inputs scan_in and $outputs scan_out ports" "$bank_chains chains"
  }

  if {!$stitched} {
    report "not run" "bank scan stitching" "stage $stage is before stitching"
  } else {
    check "bank scan stitching" {
      set problems {}
      set lengths {}
      set parities {}
      set chained {}
      for {set chain 0} {$chain < $bank_chains} {incr chain} {
        set bterm [$bank_block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          lappend problems "scan_in\[$chain\] missing"
          continue
        }
        set net [$bterm getNet]
        set length 0
        set parity 0
        while 1 {
          set loads [scan_loads $net]
          if {[llength $loads] != 1} {
            set where [expr {$length ? "after flop $length" : "at scan_in"}]
            lappend problems "chain $chain has [llength $loads] next stages $where"
            break
          }
          lassign [lindex $loads 0] kind target step
          set parity [expr {$parity ^ $step}]
          if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
              lappend problems "chain $chain ends at $target"
            }
            break
          }
          set name [$target getName]
          if {[dict exists $chained $name]} {
            lappend problems "$name is in chain [dict get $chained $name] and chain $chain"
            break
          }
          if {[synchronizer $name]} {
            lappend problems "synchronizer $name in chain $chain"
          }
          dict set chained $name $chain
          incr length
          set parity [expr {$parity ^ 1}]
          set net [[$target findITerm QN] getNet]
          if {$net eq "NULL"} {
            lappend problems "$name QN open in chain $chain"
            break
          }
        }
        lappend lengths $length
        lappend parities [expr {$parity ? "inverting" : "true"}]
      }
      set flops 0
      set left_out {}
      foreach inst [$bank_block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
          incr flops
          if {![dict exists $chained [$inst getName]]} {
            lappend left_out [$inst getName]
          }
        }
      }
      if {[llength $left_out] > 0} {
        lappend problems "[llength $left_out] scan flops in no chain: [first_few $left_out]"
      }
      set ::chain_report "lengths $lengths, $parities"
      list [expr {[llength $problems] == 0}] \
        "[dict size $chained] of $flops scan flops, $::chain_report[expr {[llength $problems] ? "; [first_few $problems]" : ""}]" \
        "scan_in\[i\] to scan_out\[i\], every scan flop once, no *sync_stage*"
    }
  }
}

# TOP SETTINGS AND SCRIPTS
puts "top settings: $top_settings_file, $top_scripts"
if {[catch {read_settings $top_settings_file} top_settings]} {
  report FAIL "top settings" "could not be read: $top_settings"
  set top_settings {}
}

proc read_text {file} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  return $text
}

check "top channel setting" {
  set channel [setting $top_settings BANK_CHANNEL]
  set snapped [expr {ceil($channel / $site_width - 1e-6) * $site_width}]
  list [expr {$snapped <= $channel_limit}] [format "BANK_CHANNEL %s um, %.3f um on the site grid" $channel $snapped] \
    "$channel_limit um"
}

# Signals route to M7 at most, and only the power grid uses M8 and M9.
check "top routing layers" {
  set layer [setting $top_settings MAX_ROUTING_LAYER]
  set pins [read_text $top_scripts/pins.tcl]
  set pin_layers [lsort -unique [regexp -all -inline {\mM\d\M} $pins]]
  set high [lmap name $pin_layers {expr {[layer_number $name] > [layer_number $top_layer] ? $name : [continue]}}]
  set grid [read_text $top_scripts/pdn.tcl]
  set power [lsort -unique [regexp -all -inline {\mM[89]\M} $grid]]
  list [expr {$layer eq $top_layer && [llength $high] == 0 && [llength $power] > 0}] \
    "MAX_ROUTING_LAYER $layer, pin layers $pin_layers, power grid on [expr {[llength $power] ? [join $power " and "] : "neither M8 nor M9"}]" \
    "signals to $top_layer, M8 and M9 for power"
}

check "top bank orientation setting" {
  set macros [read_text $top_scripts/macros.tcl]
  set orientations [lsort -unique [lmap {match name} [regexp -all -inline {\-orientation\s+(\w+)} $macros] {set name}]]
  list [expr {$orientations eq {MX R0}}] "orientations in macros.tcl: $orientations" "R0 and MX only"
}

# The pin groups of the west and east edges are brace lists, read as data.
proc prefixes {patterns} {
  return [lsort -unique [lmap pattern $patterns {lindex [regexp -inline {^[a-z]+_} $pattern] 0}]]
}

check "top pin side setting" {
  set pins [read_text $top_scripts/pins.tcl]
  set wrong {}
  foreach {edge variable} {west west_groups east east_groups} {
    set start [string first "set $variable \{" $pins]
    if {$start < 0} {
      error "no $variable in pins.tcl"
    }
    set command ""
    foreach line [split [string range $pins $start end] \n] {
      append command $line \n
      if {[info complete $command]} break
    }
    set groups [lindex $command 2]
    dict set sides $edge [concat {*}[dict values $groups]]
  }
  foreach {prefix edge} $pin_sides {
    if {$edge ni {west east}} continue
    foreach {side patterns} $sides {
      set matched [lsearch -all -inline -glob $patterns $prefix*]
      if {$side ne $edge && [llength $matched] > 0} {
        lappend wrong "$matched on $side"
      }
      if {$side eq $edge && [llength $matched] == 0} {
        lappend wrong "no $prefix on $edge"
      }
    }
  }
  list [expr {[llength $wrong] == 0}] \
    "west [prefixes [dict get $sides west]], east [prefixes [dict get $sides east]][expr {[llength $wrong] ? "; [first_few $wrong]" : ""}]" \
    "upd_ and reg_ west, rdq_ and rdo_ east"
}

# TOP DATABASE
if {![file exists $top_odb]} {
  report "not run" "top database" "$top_odb does not exist, so bank array, channels, layers and pin sides of the top are unchecked"
  if {$require_top} {
    report FAIL "top database required" "REQUIRE_TOP=1"
  }
} elseif {[catch {read_database $top_odb} top_db]} {
  report FAIL "top database" "could not be read: $top_db"
} else {
  puts "top database: $top_odb"
  set top_block [[$top_db getChip] getBlock]
  set dbu [$top_block getDbUnitsPerMicron]
  set top_die [$top_block getDieArea]
  set banks [lsearch -all -inline -not -regexp [lmap inst [$top_block getInsts] {
    expr {[[$inst getMaster] getName] eq $bank_master ? $inst : ""}
  }] {^$}]

  check "top bank array" {
    set rows {}
    foreach inst $banks {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set keys [lsort -integer [dict keys $rows]]
    set shape [lmap key $keys {llength [dict get $rows $key]}]
    set orientations [lmap key [lreverse $keys] {lsort -unique [lmap inst [dict get $rows $key] {$inst getOrient}]}]
    list [expr {[llength $banks] == 8 && $shape eq {4 4} && $orientations eq {R0 MX}}] \
      "[llength $banks] banks, rows of [join $shape { and }], orientations north to south: $orientations" \
      "two rows of four, R0 north and MX south"
  }

  check "top bank channels" {
    set widest ""
    set rows {}
    foreach inst $banks {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
    foreach {key members} $rows {
      set members [lsort -integer -index 1 [lmap inst $members {list $inst [[$inst getBBox] xMin]}]]
      for {set index 1} {$index < [llength $members]} {incr index} {
        set left [[lindex $members [expr {$index - 1}] 0] getBBox]
        set right [[lindex $members $index 0] getBBox]
        set gap [microns [expr {[$right xMin] - [$left xMax]}]]
        if {$widest eq "" || $gap > $widest} {
          set widest $gap
        }
      }
    }
    list [expr {$widest ne "" && $widest <= $channel_limit}] [format "widest %.3f um" $widest] "$channel_limit um"
  }

  check "top routing layer" {
    set level [$top_block getMaxRoutingLayer]
    set layer [expr {$level > 0 ? [[[$top_db getTech] findRoutingLayer $level] getName] : "unset"}]
    set high {}
    foreach bterm [signal_bterms $top_block] {
      foreach name [pin_layers $bterm] {
        if {[layer_number $name] > [layer_number $top_layer]} {
          lappend high "[$bterm getName] $name"
        }
      }
    }
    foreach net [$top_block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire getTechLayer] ne "NULL" && [layer_number [[$wire getTechLayer] getName]] > [layer_number $top_layer]} {
            lappend high "[$net getName] [[$wire getTechLayer] getName]"
          }
        }
      }
    }
    list [expr {$layer eq $top_layer && [llength $high] == 0}] \
      "database $layer, [llength $high] signal shapes above $top_layer[expr {[llength $high] ? ": [first_few $high]" : ""}]" \
      "signals to $top_layer, M8 and M9 for power"
  }

  check "top pin sides" {
    set wrong {}
    set counted 0
    foreach bterm [signal_bterms $top_block] {
      set name [$bterm getName]
      foreach {prefix edge} $pin_sides {
        if {[string match $prefix* $name]} {
          incr counted
          set found [pin_edge $bterm $top_die]
          if {$found ne $edge} {
            lappend wrong "$name $found"
          }
        }
      }
    }
    list [expr {$counted > 0 && [llength $wrong] == 0}] \
      "[expr {$counted - [llength $wrong]}] of $counted interface pins on their edge[expr {[llength $wrong] ? ", off: [first_few $wrong]" : ""}]" \
      "upd_ reg_ west, rdq_ rdo_ east, cam_in_ north, cam_out_ south"
  }
}

# SUMMARY
puts [format "%d passed, %d failed, %d not run" \
  [dict get $counts pass] [dict get $counts FAIL] [dict get $counts {not run}]]
exit [expr {[dict get $counts FAIL] > 0 ? 1 : 0}]
