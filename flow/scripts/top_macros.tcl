set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set tile [$db findMaster hash_tile]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]
set channel $::env(TOP_CHANNEL)
set edge $::env(TOP_EDGE_MARGIN)
set side [expr {($die_width - 4 * $tile_width - 3 * $channel) / 2}]
set spine_bottom [expr {$edge + $tile_height}]
set spine_top [expr {$die_height - $edge - $tile_height}]

# tiles
# u_tile_0 to u_tile_3 form the north row from west to east, upright with ports south.
# u_tile_4 to u_tile_7 form the south row, mirrored so that their ports face north.
for {set t 0} {$t < 8} {incr t} {
  set column [expr {$t % 4}]
  set x [expr {$side + $column * ($tile_width + $channel)}]
  if {$t < 4} {
    place_macro -macro_name u_tile_$t -location [list $x $spine_top] -orientation R0
  } else {
    place_macro -macro_name u_tile_$t -location [list $x $edge] -orientation MX
  }
}

# SRAMs in the spine, west to east
# Each 256-bit buffer is a pair of macros back to back, lanes 0 to 3 in the western one. Pins face
# outwards, toward the logic for their lanes (R0 has its pins west, MY east). The leaf pair straddles
# the quarter point under the in_ pins, the digest pairs stand under the out_ pins, and the constant
# SRAM faces the sequencer at the centre.
set centre_clearance 15.0
set srams [list \
  u_leaf_low.*      R0 [expr {$die_width / 4}] \
  u_leaf_high.*     MY [expr {$die_width / 4}] \
  u_constants.*     MY [expr {$die_width / 2 - $centre_clearance}] \
  u_digest0_low.*   R0 [expr {5 * $die_width / 8}] \
  u_digest1_low.*   MY [expr {5 * $die_width / 8}] \
  u_digest0_high.*  R0 [expr {7 * $die_width / 8}] \
  u_digest1_high.*  MY [expr {7 * $die_width / 8}]]

set blockages {}
foreach {pattern orientation face} $srams {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "hash_tile" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "macro placement: $pattern matches [llength $found] SRAMs"
  }
  set inst [lindex $found 0]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$orientation eq "R0" ? $face - $width : $face}]
  set y [expr {($spine_bottom + $spine_top - $height) / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lappend blockages [list $x $spine_bottom [expr {$x + $width}] $y]
  lappend blockages [list $x [expr {$y + $height}] [expr {$x + $width}] $spine_top]
}

# channel mouths
# The strips between an SRAM and the tile rows carry the tiles' port wiring, so the placer is kept out of them.
foreach box $blockages {
  create_blockage -region $box -soft
}
