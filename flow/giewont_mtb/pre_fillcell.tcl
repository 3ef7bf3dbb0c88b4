# ECO on the routed top against its extraction, before the flow's own fill step (which finds the
# rows already filled)
source $::env(TOP_SCRIPTS)/top_eco.tcl
