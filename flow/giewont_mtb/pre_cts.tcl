set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would hang the SRAMs on the tiles' macro tree, which runs well ahead of the register
# tree. Their clock pins come off the clock here, and post_cts.tcl ties each to the nearest register branch.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  [$inst findITerm clk] disconnect
  lappend ::sram_clocks [$inst getName]
}

source $::env(TOP_SCRIPTS)/top_gate_split.tcl

# reset synchronizer
# Placement draws the synchronizer's first flop to rst_n on the north edge, 74 um up the channel from
# the second, and the tree then fed it from a trunk net: on the closure pass's routed top it had 141.0
# ps of clock slew at TT, against sign-off's 60 ps. The first flop now sits beside the second, as a
# synchronizer's stages should, and rst_n's wire carries the distance.
set first [$block findInst {u_reset_sync.rst_meta_n$_DFF_P_}]
set second [$block findInst {u_reset_sync.rst_sync_n$_DFF_P_}]
if {$first eq "NULL" || $second eq "NULL"} {
  utl::error FLW 941 "reset synchronizer: its two flops are not in the design"
}
lassign [$second getLocation] x y
$first setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
$first setPlacementStatus PLACED
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
lassign [$first getLocation] fx fy
puts [format "reset synchronizer: first flop at (%.2f, %.2f) um, second at (%.2f, %.2f) um" \
  [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# clock trunk
# clk enters at the centre of the north edge. A root buffer at the spine centre, straight below at the
# south end of the middle channel, takes every sink, so the trunk runs down the channel and the tree
# is built outwards from the spine centre.
set die [$block getDieArea]
set root [odb::dbInst_create $block [$db findMaster $::env(TOP_CLOCK_ROOT)] clock_root]
set width [[$root getMaster] getWidth]
set height [[$root getMaster] getHeight]
$root setLocation [expr {([$die xMax] - $width) / 2}] [expr {([$die yMax] - $height) / 2}]
$root setPlacementStatus PLACED

set port_net [[$block findBTerm clk] getNet]
set tree_net [odb::dbNet_create $block clock_spine]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $tree_net
source $::env(TOP_SCRIPTS)/supply_connect.tcl

# The platform's clock wire estimate is for thin metal, while the tree runs mostly on M5.
set_wire_rc -clock -layer M5
