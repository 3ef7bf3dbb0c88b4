set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set centre [expr {$die_width / 2}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# pin centre on the nearest routing track of the layer
proc on_track {layer_name along position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(($position * $dbu - $first) / double($pitch))}]
  return [expr {($first + $index * $pitch) / double($dbu)}]
}

# north edge, in the router's order
# The west half carries in_data[0] to in_data[255] from west to east, with in_valid and in_ready
# between in_data[127] and in_data[128]. in_valid loads all 256 beat registers within the port
# budget, so it enters above the middle of the bus rather than at one end.
# The east half carries out_valid and out_ready, then out_data[0] to out_data[255] from west to east.
# clk and rst_n sit between the halves, at the centre of the edge.
set in_bus [bus in_data 256]
set west_half [concat [lrange $in_bus 0 127] in_valid in_ready [lrange $in_bus 128 end]]
set east_half [concat out_valid out_ready [bus out_data 256]]
set keep_out 2.0
set centre_gap 3.0
set north_size {0.032 0.256}

set span [expr {$centre - $centre_gap - $keep_out}]
set pitch [expr {$span / [llength $west_half]}]
set index 0
foreach name $west_half {
  set x [on_track M7 x [expr {$keep_out + ($index + 0.5) * $pitch}]]
  place_pin -pin_name $name -layer M7 -location [list $x $die_height] -pin_size $north_size -force_to_die_boundary
  incr index
}
set index 0
foreach name $east_half {
  set x [on_track M7 x [expr {$centre + $centre_gap + ($index + 0.5) * $pitch}]]
  place_pin -pin_name $name -layer M7 -location [list $x $die_height] -pin_size $north_size -force_to_die_boundary
  incr index
}
puts [format "stream pins %.3f um apart on M7" $pitch]

place_pin -pin_name clk -layer M7 -location [list [on_track M7 x $centre] $die_height] -pin_size $north_size -force_to_die_boundary
place_pin -pin_name rst_n -layer M7 -location [list [on_track M7 x [expr {$centre + 1.5}]] $die_height] -pin_size $north_size -force_to_die_boundary

# west and east edges, within the spine
# North tile chains face the north half of the spine and south tile chains the south half, with scan_en and the top's chains between.
set tile [[ord::get_db] findMaster hash_tile]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set spine_bottom [expr {$::env(TOP_EDGE_MARGIN) + $tile_height}]
set spine_top [expr {$die_height - $::env(TOP_EDGE_MARGIN) - $tile_height}]
set side_size {0.256 0.032}

set chains [llength [get_ports {scan_in[*]}]]
set row_chains [expr {($chains - $::env(SCAN_CHAINS)) / 2}]
set north [lrange [bus scan_in $chains] 0 [expr {$row_chains - 1}]]
set south [lrange [bus scan_in $chains] $row_chains [expr {2 * $row_chains - 1}]]
set top [lrange [bus scan_in $chains] [expr {2 * $row_chains}] end]
set west_side [concat $north scan_en $top $south]
set east_side [string map {scan_in scan_out} [concat $north $top $south]]
foreach {edge_x names} [list 0 $west_side $die_width $east_side] {
  set step [expr {($spine_top - $spine_bottom - 2 * $keep_out) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [on_track M6 y [expr {$spine_top - $keep_out - ($index + 0.5) * $step}]]
    place_pin -pin_name $name -layer M6 -location [list $edge_x $y] -pin_size $side_size -force_to_die_boundary
    incr index
  }
}
