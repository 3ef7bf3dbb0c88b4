# the detailed placer packs fenced groups anew, which moved register file and MDS cells 8 um on
# average. The groups have steered global placement by now, so they are dissolved ahead of every
# legalization and the region boxes stay behind as the floorplan's record.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr released
  }
  odb::dbGroup_destroy $group
}
puts "region release: $released cells left their groups, [llength [$block getRegions]] regions kept"
