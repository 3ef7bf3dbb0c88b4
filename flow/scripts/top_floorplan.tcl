set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set tile [$db findMaster hash_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row [expr {double([$site getHeight]) / $dbu}]

set sram_height 0.0
foreach name {fakeram_256x128 fakeram7_256x32} {
  set sram_height [expr {max($sram_height, double([[$db findMaster $name] getHeight]) / $dbu)}]
}

set channel $::env(TOP_CHANNEL)
set edge $::env(TOP_EDGE_MARGIN)
set spine_min [expr {$sram_height + 2 * $::env(TOP_SRAM_CLEARANCE)}]

# 4 W + 3 c + 2 e = 2 (2 H + S + 2 e) sets the spine. A spine that would be too low for the
# SRAMs is raised, and the east and west margins then take up the extra width.
set spine [expr {max($spine_min, 2 * $tile_width + 1.5 * $channel - 2 * $tile_height - $edge)}]
set die_height [expr {ceil((2 * $tile_height + $spine + 2 * $edge) / $row - 1e-6) * $row}]
set die_width [expr {2 * $die_height}]
set spine [expr {$die_height - 2 * $tile_height - 2 * $edge}]
set side [expr {($die_width - 4 * $tile_width - 3 * $channel) / 2}]

puts [format "tile %.3f x %.3f, spine %.3f, east and west margins %.3f, die %.3f x %.3f" \
  $tile_width $tile_height $spine $side $die_width $die_height]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
# The core stops short of the die, since rails on the die edge lose their vias.
set margin $::env(TOP_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
