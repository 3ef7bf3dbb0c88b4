set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc fail_each {what names} {
  if {[llength $names]} {
    fail "$what: [llength $names], such as [join [lrange $names 0 4] {, }]"
  }
}
proc finish {} {
  if {$::failures} {
    puts "floorplan check: FAIL ($::failures)"
    exit 1
  }
  puts "floorplan check: PASS"
  exit 0
}

# the specification's targets
set utilization_pct 52.0
set utilization_band 1.0
set top_layer M5
set supply_layer M5
set chain_limit 400

# signal pins of the floorplan
set pin_layer M3

# the fences steer global placement only, and the legalizer then moves a few cells across the
# shared edges, so a small share of each unit may stand outside its region.
set stray_pct 2.0

foreach name {CHECK_ODB CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable $name"
    finish
  }
}

# flow settings
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
if {![dict exists $settings TILE_REGIONS]} {
  fail "settings: TILE_REGIONS is not set"
}
foreach {key wanted} [list MAX_ROUTING_LAYER $top_layer IO_PLACER_V $pin_layer TILE_UTILIZATION [expr {$utilization_pct / 100}]] {
  if {![dict exists $settings $key]} {
    fail "settings: $key is not set"
  } elseif {[dict get $settings $key] != $wanted} {
    fail "settings: $key is [dict get $settings $key], not $wanted"
  }
}
if {![dict exists $settings SCAN_MAX_FLOPS] || [dict get $settings SCAN_MAX_FLOPS] > $chain_limit} {
  fail "settings: SCAN_MAX_FLOPS must be set to at most $chain_limit"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

# one chain for each scan input port of the RTL
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { incr chain_count }
}
if {$chain_count == 0} {
  fail "the design has no scan_in ports"
}
if {![dict exists $settings SCAN_CHAINS]} {
  fail "settings: SCAN_CHAINS is not set"
} elseif {[dict get $settings SCAN_CHAINS] != $chain_count} {
  fail "settings: SCAN_CHAINS is [dict get $settings SCAN_CHAINS], not $chain_count"
}

# utilization, taps included
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  if {![$inst isPlaced]} { incr unplaced }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $area / $core_area}]
puts [format "utilization %.2f%% (%.1f um2 of cells in %.1f um2 of core, %.3f x %.3f um die)" \
  $utilization $area $core_area [um [$die dx]] [um [$die dy]]]
if {abs($utilization - $utilization_pct) > $utilization_band} {
  fail [format "utilization %.2f%% is not within %.0f +/- %.0f points" $utilization $utilization_pct $utilization_band]
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# supplies
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
fail_each "unconnected supply pins" $open

# regions, with each unit's cells found by instance name
set owner [dict create]
if {[dict exists $settings TILE_REGIONS]} {
  foreach entry [dict get $settings TILE_REGIONS] {
    lassign [split $entry :] region units
    foreach unit [split $units ,] { dict set owner $unit $region }
  }
}
set members [dict create]
set outside [dict create]
set spans [dict create]
foreach name {mul_reduce tile_regfile mds_row} {
  set region [$block findRegion $name]
  if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    fail "region $name is missing or not one box"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  dict set spans $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set members $name 0
  dict set outside $name 0
}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {![dict exists $owner $unit]} continue
  set name [dict get $owner $unit]
  if {![dict exists $spans $name]} continue
  lassign [dict get $spans $name] x0 y0 x1 y1
  set cell [$inst getBBox]
  dict incr members $name
  if {[$cell xMin] < $x0 || [$cell xMax] > $x1 || [$cell yMin] < $y0 || [$cell yMax] > $y1} {
    dict incr outside $name
  }
}
dict for {name span} $spans {
  lassign $span x0 y0 x1 y1
  puts [format "region %s: %.2f-%.2f x %.2f-%.2f um, %d cells, %d of them outside" $name \
    [um $x0] [um $x1] [um $y0] [um $y1] [dict get $members $name] [dict get $outside $name]]
  if {[dict get $members $name] == 0} { fail "region $name holds no cells" }
  if {[dict get $outside $name] > $stray_pct / 100 * [dict get $members $name]} {
    fail "region $name: [dict get $outside $name] of its cells lie outside it"
  }
}
if {[dict size $spans] == 3} {
  lassign [dict get $spans mul_reduce] west_x0 west_y0 west_x1 west_y1
  lassign [dict get $spans tile_regfile] x0 y0 x1 y1
  lassign [dict get $spans mds_row] east_x0 east_y0 east_x1 east_y1
  if {$west_x1 != $x0 || min($west_y1, $y1) <= max($west_y0, $y0)} {
    fail "region tile_regfile does not abut mul_reduce"
  }
  if {$east_x0 != $x1 || min($east_y1, $y1) <= max($east_y0, $y0)} {
    fail "region tile_regfile does not abut mds_row"
  }
  if {$west_x0 >= $x0 || $east_x1 <= $x1} {
    fail "regions are not ordered mul_reduce, tile_regfile, mds_row from west to east"
  }
}

# pins
proc pin_window {name} {
  set x0 [$::die xMin]
  set xc [expr {([$::die xMin] + [$::die xMax]) / 2}]
  switch -glob -- $name {
    load_* - digest_* { return [lrange [dict get $::spans mds_row] 0 2] }
    uop_* { return [lrange [dict get $::spans tile_regfile] 0 2] }
    scan_* { return [list $x0 0 [expr {$x0 + 10 * $::dbu}]] }
    clk - rst_n { return [list [expr {$xc - 2 * $::dbu}] 0 [expr {$xc + 2 * $::dbu}]] }
  }
  return {}
}
set pins 0
set unplaced_pins {}
set wrong_layer {}
set wrong_edge {}
set wrong_place {}
set wrong_supply {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend unplaced_pins $name
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} { lappend wrong_supply "$name on $layer" }
        continue
      }
      incr pins
      if {$layer ne $pin_layer} { lappend wrong_layer "$name on $layer" }
      if {[$shape yMin] != [$die yMin]} { lappend wrong_edge $name }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {[dict size $spans] == 3} {
        lassign [pin_window $name] low - high
        if {$low eq "" || $x < $low || $x > $high} {
          lappend wrong_place [format "%s at %.3f um" $name [um $x]]
        }
      }
    }
  }
}
fail_each "pins not placed" $unplaced_pins
fail_each "signal pins not on $pin_layer" $wrong_layer
fail_each "signal pins off the south edge" $wrong_edge
fail_each "signal pins outside their planned stretch of the edge" $wrong_place
fail_each "supply pin shapes not on $supply_layer" $wrong_supply
puts "pins: $pins signal pins checked"

# scan chains, traced through buffers and inverters
proc scan_targets {net visited} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
    } elseif {[regexp {^(BUF|INV|HB)} $cell] && [lsearch $visited $inst] < 0} {
      lappend visited $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_targets [$output getNet] $visited]
        }
      }
    }
  }
  return $found
}
set scanned [dict create]
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set targets [scan_targets $net {}]
    if {[llength $targets] != 1} {
      fail "chain $port breaks after $length flops ([llength $targets] successors)"
      break
    }
    set target [lindex $targets 0]
    if {[string match *dbBTerm* $target]} {
      set end [$target getName]
      break
    }
    if {[dict exists $scanned $target]} {
      fail "chain $port reaches [$target getName] a second time"
      break
    }
    dict set scanned $target $port
    incr length
    set net [[$target findITerm QN] getNet]
  }
  if {$end eq ""} continue
  puts "chain $port: $length flops to $end"
  incr chains
  if {$end ne "scan_out\[$port\]"} { fail "chain $port ends at $end" }
  if {$length > $chain_limit} { fail "chain $port has $length flops, over $chain_limit" }
}
if {$chains != $chain_count} {
  fail "$chains chains traced, not $chain_count"
}
set flops 0
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  incr flops
  if {![dict exists $scanned $inst]} { lappend unchained "[$inst getName] ([$master getName])" }
}
fail_each "flops on no chain" $unchained
puts "scan: $flops flops, [dict size $scanned] on chains"

finish
