# fill goes in before the router, which then keeps its patches clear of the decap cells' M1
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(TOP_SCRIPTS)/supply_connect.tcl
