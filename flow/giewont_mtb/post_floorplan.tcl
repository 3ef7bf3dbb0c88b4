# scan swap
# The SRAMs and tiles count as sequential but have no scan twin, so they are passed over like the synchronizer.
set skip $::env(SCAN_SKIP_INSTANCES)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend skip [$inst getName]
  }
}
set ::env(SCAN_SKIP_INSTANCES) $skip
source $::env(TOP_SCRIPTS)/scan_swap.tcl
