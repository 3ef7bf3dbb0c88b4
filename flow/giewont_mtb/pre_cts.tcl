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
