source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/tile_regions.tcl
