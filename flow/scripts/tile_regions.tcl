set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# cells of each unit by instance name, west to east
set regions {}
set owner [dict create]
foreach entry $::env(TILE_REGIONS) {
  lassign [split $entry :] region units
  lappend regions $region
  dict set area $region 0.0
  foreach unit [split $units ,] { dict set owner $unit $region }
}
set band_area 0.0
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set unit [lindex [split [$inst getName] /] 0]
  if {[dict exists $owner $unit]} {
    set region [dict get $owner $unit]
    dict lappend members $region $inst
    dict set area $region [expr {[dict get $area $region] + $cell_area}]
  } else {
    set band_area [expr {$band_area + $cell_area}]
  }
}

# the register file's read muxes are the densest logic, so its region is spread by TILE_REGFILE_SPREAD.
dict set weight tile_regfile $::env(TILE_REGFILE_SPREAD)
set weighted 0.0
foreach region $regions {
  if {![dict exists $weight $region]} { dict set weight $region 1.0 }
  set weighted [expr {$weighted + [dict get $weight $region] * [dict get $area $region]}]
}

# port band along the south edge
# the band also takes the port buffers, which come after the floorplan, so it is spread by
# TILE_BAND_SPREAD.
set band_weight [expr {$::env(TILE_BAND_SPREAD) * $band_area}]
set band_rows [expr {int(ceil($band_weight / ($band_weight + $weighted) * [$core dy] / $row_height))}]
set band_top [expr {[$core yMin] + $band_rows * $row_height}]

# three abutting regions above the band
set x [$core xMin]
foreach region $regions {
  if {$region eq [lindex $regions end]} {
    set next [$core xMax]
  } else {
    set share [expr {[dict get $weight $region] * [dict get $area $region] / $weighted}]
    set next [expr {$x + int(round($share * [$core dx] / $site_width)) * $site_width}]
  }
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType INCLUSIVE
  odb::dbBox_create $fence $x $band_top $next [$core yMax]
  set group [odb::dbGroup_create $fence $region]
  foreach inst [dict get $members $region] { $group addInst $inst }
  set density [expr {[dict get $area $region] / (double($next - $x) * ([$core yMax] - $band_top))}]
  puts [format "tile regions: %s %.2f-%.2f um, %d cells at %.0f%%" $region \
    [expr {double($x) / $dbu}] [expr {double($next) / $dbu}] [llength [dict get $members $region]] [expr {100 * $density}]]
  set x $next
}
puts [format "tile regions: port band %d rows (%.2f um) at %.0f%%" $band_rows \
  [expr {double($band_top - [$core yMin]) / $dbu}] \
  [expr {100 * $band_area / (double([$core dx]) * ($band_top - [$core yMin]))}]]
