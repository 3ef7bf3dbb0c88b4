# Writes a copy of a top database with one planted fault, the bad input on which
# check_top_floorplan.tcl must fail: FAULT_ODB in, FAULT_OUT out, FAULT one of the names below.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc move_pin {name dx dy} {
  set bpin [lindex [[$::block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set rect [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] \
    [expr {[$box yMax] + $dy}]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$rect
}

switch $::env(FAULT) {
  outline {
    set die [$block getDieArea]
    set wider [odb::Rect]
    $wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * $dbu}] [$die yMax]
    $block setDieArea $wider
  }
  orientation {
    set inst [$block findInst u_tile_5]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
  channel {
    set inst [$block findInst u_tile_3]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 4 * $dbu}] $y
  }
  sram {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "hash_tile"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
      }
    }
  }
  pin_order {
    set third [lindex [[lindex [[$block findBTerm {in_data[3]}] getBPins] 0] getBoxes] 0]
    set fourth [lindex [[lindex [[$block findBTerm {in_data[4]}] getBPins] 0] getBoxes] 0]
    set step [expr {[$fourth xMin] - [$third xMin]}]
    move_pin {in_data[3]} $step 0
    move_pin {in_data[4]} [expr {-$step}] 0
  }
  pin_edge {
    move_pin {out_data[7]} 0 [expr {-$dbu}]
  }
  wire_layer {
    set net [[$block findInst u_tile_0] findITerm digest_valid]
    set net [$net getNet]
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M8] ROUTED
    set box [[$block findInst u_tile_0] getBBox]
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [expr {[$box xMin] + 10 * $dbu}] [$box yMin]
    $encoder end
  }
  default {
    puts "no fault named $::env(FAULT)"
    exit 1
  }
}

write_db $::env(FAULT_OUT)
