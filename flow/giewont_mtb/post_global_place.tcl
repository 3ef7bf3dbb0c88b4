# the top's own chains take the scan ports after every tile chain
set ::env(SCAN_FIRST_PORT) [expr {[llength [get_ports {scan_in[*]}]] - $::env(SCAN_CHAINS)}]
source $::env(TOP_SCRIPTS)/scan_stitch.tcl
