# ECOs on the routed top against its extraction, before the flow's own fill step (which finds the
# rows already filled): the one that adds cells and routes them again (TOP_ECO=1, off by default),
# then the threshold-voltage swaps that change no route (TOP_ECO_VT=1, on by default), then the
# few edits that the swaps cannot make, with new routes (TOP_ECO_ROUTE)
if {$::env(TOP_ECO)} {
  source $::env(TOP_SCRIPTS)/top_eco.tcl
}
if {$::env(TOP_ECO_VT)} {
  source $::env(TOP_SCRIPTS)/top_eco_vt.tcl
}
if {$::env(TOP_ECO_ROUTE)} {
  source $::env(TOP_SCRIPTS)/top_eco_route.tcl
}
