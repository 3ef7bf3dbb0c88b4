set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would hang the SRAMs on the tiles' macro tree, which runs well ahead of the register
# tree. Their clock pins come off the clock here, and post_cts.tcl ties each to the nearest register branch.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  [$inst findITerm clk] disconnect
  lappend ::sram_clocks [$inst getName]
}

# The platform's clock wire estimate is for thin metal, while the tree runs mostly on M5.
set_wire_rc -clock -layer M5
