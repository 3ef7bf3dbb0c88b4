set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# scan-swapped cell area
set cells 0.0
set flops 0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cells [expr {$cells + [area_um2 $master $dbu]}]
  if {[regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} {
    incr flops
    set scan_extra [expr {$scan_extra + [area_um2 [$db findMaster $twin] $dbu] - [area_um2 $master $dbu]}]
  }
}

# core from utilization, taps included
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area [area_um2 [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set excess [expr {(2.0 * $::env(TOP_SPINE_HEIGHT) + 2.0 * $::env(TOP_EDGE_MARGIN) - 3.0 * $::env(TOP_CHANNEL)) / 4.0}]
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core [expr {($cells + $scan_extra + $taps * $tap_area) * $::env(TILE_PLACEMENT_GROWTH) / $::env(TILE_UTILIZATION)}]
  set height [expr {(-$excess + sqrt($excess * $excess + 4.0 * $core)) / 2.0}]
  set rows [expr {round($height / $row_height)}]
  set height [expr {$rows * $row_height}]
  set sites [expr {round($core / $height / $site_width)}]
  set width [expr {$sites * $site_width}]
  # the platform's tapcell puts an endcap at each row end and a tap every 50 um along a row
  set taps [expr {round($rows * (2 + $width / 50.0))}]
}

# die and core boxes
set margin $::env(TILE_CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

puts [format "tile outline: cells %.1f um2, %d flops add %.1f um2, %d taps add %.1f um2" \
  $cells $flops $scan_extra $taps [expr {$taps * $tap_area}]]
puts [format "tile outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, %.1f%% utilization once placed" \
  $width $height $rows $die_width $die_height \
  [expr {100.0 * ($cells + $scan_extra + $taps * $tap_area) * $::env(TILE_PLACEMENT_GROWTH) / ($width * $height)}]]
