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
    puts "top floorplan check: FAIL ($::failures)"
    exit 1
  }
  puts "top floorplan check: PASS"
  exit 0
}

# the specification's targets
set ratio 2.0
set channel_limit 12.0
set bottom_layer M1
set top_layer M7

# The outline is rounded to whole rows and to the database grid, so the ratio may miss 2 by 0.1%,
# about half a micron of the width.
set ratio_tolerance 0.001

# floorplan
set stream_layer M7
set sram_count 7

foreach name {CHECK_ODB CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable $name"
    finish
  }
}

# flow settings, as make reads them
# Settings given on make's command line reach the flow through MAKEFLAGS, so its variable part is
# kept. Make's own flags there, such as a parent's job server, are not.
set names {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER}
set recipe "@printf '%s\\n'"
foreach name $names {
  append recipe " '$name=\$($name)'"
}
set overrides ""
if {[info exists ::env(MAKEFLAGS)] && [regexp { -- (.*)$} " $::env(MAKEFLAGS)" -> overrides]} {
  set overrides " -- $overrides"
}
set ::env(MAKEFLAGS) $overrides
unset -nocomplain ::env(MFLAGS) ::env(MAKELEVEL)
if {[catch {exec make -s --no-print-directory -f [file normalize $::env(CHECK_SETTINGS)] \
    --eval "check-settings: ; $recipe" check-settings 2>@1} output]} {
  fail "settings: make could not read $::env(CHECK_SETTINGS): $output"
  finish
}
set settings [dict create]
foreach line [split $output "\n"] {
  if {[regexp {^(\w+)=(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  } elseif {[string trim $line] ne ""} {
    fail "settings: unexpected line from make: $line"
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }

# routing layers
proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} { return "" }
  return [$layer getRoutingLevel]
}
set low [level $bottom_layer]
set high [level $top_layer]
foreach name $names {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    fail "settings: $name is not set"
    continue
  }
  set value [dict get $settings $name]
  puts "routing layers: $name $value"
  set at [level $value]
  if {$at eq ""} {
    fail "settings: $name is $value, which is no routing layer"
  } elseif {$name eq "MAX_ROUTING_LAYER" && $value ne $top_layer} {
    fail "settings: $name is $value, not $top_layer"
  } elseif {$at < $low || $at > $high} {
    fail "settings: $name is $value, outside $bottom_layer to $top_layer"
  }
}

# routed signal layers
# A routed database must carry signal wires, and every wire and via of a signal or clock net stays
# on or below the top routing layer, since M8 and M9 carry only the supply mesh.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"} {
  set decoder [odb::dbWireDecoder]
  set segment_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set via_ops [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]
  set routed 0
  set used [dict create]
  set above {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set net_levels {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $segment_ops} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        continue
      }
      dict incr used [$layer getName]
      lappend net_levels [$layer getRoutingLevel]
    }
    if {[llength $net_levels] && [tcl::mathfunc::max {*}$net_levels] > $high} {
      lappend above [$net getName]
    }
  }
  set names_used [lsort -command {apply {{a b} {expr {[level $a] - [level $b]}}}} [dict keys $used]]
  puts "routing layers: $routed routed signal nets on [join $names_used {, }]"
  if {$routed == 0} { fail "routed database has no signal wires" }
  fail_each "signal nets routed above $top_layer" $above
}

# outline
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "die %.3f x %.3f um, width %.5f times the height" $width $height [expr {$width / $height}]]
if {abs($width / ($ratio * $height) - 1) > $ratio_tolerance} {
  fail [format "die %.3f x %.3f um is not %g:1 with its long edge north (tolerance %g%%)" \
    $width $height $ratio [expr {100 * $ratio_tolerance}]]
}

# tiles
set tiles {}
for {set t 0} {$t < 8} {incr t} {
  set inst [$block findInst u_tile_$t]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "hash_tile"} {
    fail "u_tile_$t is not a hash_tile in the design"
    continue
  }
  if {![$inst isPlaced]} {
    fail "u_tile_$t is not placed"
    continue
  }
  lappend tiles $inst
}
if {[llength $tiles] != 8} { finish }

set north [lrange $tiles 0 3]
set south [lrange $tiles 4 7]
foreach inst $north {
  if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is [$inst getOrient], not R0" }
}
foreach inst $south {
  if {[$inst getOrient] ne "MX"} { fail "[$inst getName] is [$inst getOrient], not MX" }
}
foreach row [list $north $south] side {north south} {
  set bottoms [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
  if {[llength $bottoms] != 1} {
    fail "the $side row's tiles are not aligned"
  }
}
set north_bottom [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
set south_top [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
if {$north_bottom <= $south_top} {
  fail "u_tile_0 to u_tile_3 are not north of u_tile_4 to u_tile_7"
}
puts [format "tiles: %s at y = %.3f um, %s at y = %.3f um, spine %.3f um" \
  [lsort -unique [lmap inst $north {$inst getOrient}]] [um $north_bottom] \
  [lsort -unique [lmap inst $south {$inst getOrient}]] [um [[[lindex $south 0] getBBox] yMin]] \
  [um [expr {$north_bottom - $south_top}]]]

# tile ports on the edge that faces the spine
foreach inst $tiles {
  set box [$inst getBBox]
  set edge [expr {$inst in $north ? [$box yMin] : [$box yMax]}]
  set away {}
  set ports 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr ports
    set pin [$iterm getBBox]
    if {[$pin yMin] > $edge || [$pin yMax] < $edge} { lappend away [[$iterm getMTerm] getName] }
  }
  if {$ports == 0} { fail "[$inst getName] has no signal pins" }
  fail_each "[$inst getName] pins off its spine-facing edge" $away
}

# channels between the tiles of a row
foreach row [list $north $south] {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    puts [format "channel %s to %s: %.3f um" [$west getName] [$east getName] $channel]
    if {$channel > $channel_limit} {
      fail [format "channel %s to %s is %.3f um, over %g um" [$west getName] [$east getName] $channel $channel_limit]
    }
  }
}

# SRAMs upright in the spine
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "hash_tile"} continue
  lappend srams $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] is [$inst getOrient], not upright (R0 or MY)"
  }
  if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} {
    fail "[$inst getName] is not inside the spine"
  }
}
if {[llength $srams] != $sram_count} {
  fail "[llength $srams] SRAMs, not $sram_count"
}
puts "srams: [llength $srams], [lsort -unique [lmap inst $srams {$inst getOrient}]]"

# pins
proc bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
proc shapes {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set found {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    lappend found {*}[$bpin getBoxes]
  }
  return $found
}

# The router's pin order, west to east, is the one in the integration notes (North edge pins).
set in_data [bits in_data 256]
set west_half [concat [lrange $in_data 0 127] in_valid in_ready [lrange $in_data 128 end]]
set east_half [concat out_valid out_ready [bits out_data 256]]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set missing {}
set wrong_layer {}
set wrong_edge {}
set wrong_half {}
set order {}
set stream_west [$die xMin]
set stream_east [$die xMax]
foreach name [concat $west_half $east_half] {
  set boxes [shapes $name]
  if {[llength $boxes] != 1} {
    lappend missing "$name ([llength $boxes] shapes)"
    continue
  }
  set box [lindex $boxes 0]
  if {[[$box getTechLayer] getName] ne $stream_layer} { lappend wrong_layer $name }
  if {[$box yMax] != [$die yMax]} { lappend wrong_edge $name }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$name in $west_half} {
    if {$x >= $centre} { lappend wrong_half $name }
    set stream_west [expr {max($stream_west, $x)}]
  } else {
    if {$x <= $centre} { lappend wrong_half $name }
    set stream_east [expr {min($stream_east, $x)}]
  }
  lappend order [list $name $x]
}
fail_each "stream pins without exactly one placed shape" $missing
fail_each "stream pins not on $stream_layer" $wrong_layer
fail_each "stream pins off the north edge" $wrong_edge
fail_each "stream pins in the wrong half of the edge" $wrong_half
set out_of_order {}
foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
  if {[lindex $next 1] <= [lindex $previous 1]} {
    lappend out_of_order "[lindex $next 0] not east of [lindex $previous 0]"
  }
}
fail_each "stream pins out of the router's order" $out_of_order
puts "pins: [llength $order] stream pins on the north edge checked in order"

# clock and reset between the streams, scan pins within the spine
set side_pins [list clk north rst_n north scan_en west]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in(\[\d+\])$} [$bterm getName] -> bit]} {
    lappend side_pins scan_in$bit west scan_out$bit east
  }
}
set misplaced {}
foreach {name side} $side_pins {
  set boxes [shapes $name]
  if {[llength $boxes] == 0} {
    lappend misplaced "$name not placed"
    continue
  }
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $side {
      north { set good [expr {[$box yMax] == [$die yMax] && $x > $stream_west && $x < $stream_east}] }
      west { set good [expr {[$box xMin] == [$die xMin] && $y > $south_top && $y < $north_bottom}] }
      east { set good [expr {[$box xMax] == [$die xMax] && $y > $south_top && $y < $north_bottom}] }
    }
    if {!$good} { lappend misplaced [format "%s at (%.3f, %.3f) um" $name [um $x] [um $y]] }
  }
}
fail_each "clock, reset and scan pins off their stretch of the edge" $misplaced
puts "pins: [expr {[llength $side_pins] / 2}] clock, reset and scan pins checked"

finish
