# clock pins over the mark on the global routes
#
# Sign-off holds clock-pin slew to 60 ps at TT. The tree is built on placement estimates, and a leaf
# net that the global router sends round a congested patch can come out far slower: on one top built
# with SRAM clock buffers, clknet_leaf_151 ran 40 um north and back on M2 and its three far sinks read
# 190 ps at SS on the global routes, against 84 ps on another build of the same placement. Each
# register clock pin over TOP_GRT_CLOCK_SLEW ps at SS on the global routes gets a clock buffer, one
# for each net's such pins, at their centre. On the restarted run's top, the global routes read 1.26
# to 1.35 times the routed extraction's slew at SS on the slowest clock pins, and SS read 1.12 to 1.48
# times TT, so 80 ps here keeps a pin near sign-off's 60 ps at TT.
#
# Called from post_global_route.tcl, before its repairs, with grt_end_incremental defined. Run on a
# global-route database after the repairs, the buffer on clknet_leaf_151 took hold from +14.3 to
# -16.0 ps, so the repairs must come after it.
set mark $::env(TOP_GRT_CLOCK_SLEW)
proc grt_clock_pins_over {mark} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $mark} { lappend over $pin }
  }
  return $over
}
estimate_parasitics -global_routing
set over [grt_clock_pins_over $mark]
set by_net {}
foreach pin $over {
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
if {[dict size $by_net]} {
  # the buffer's placement asks the legalizer, which stops on a division by zero in a session where
  # it has not yet run; here it moves nothing
  detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
  global_route -start_incremental
  dict for {net pins} $by_net {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell $::env(TOP_CLOCK_ROOT) -net [get_nets $net] -load_pins $pins -location $location \
      -buffer_name grt_clock_$index -net_name grt_clock_$index
    puts [format "clock slew: %d sinks of %s over %s ps behind a buffer at (%.1f, %.1f)" \
      [llength $pins] $net $mark {*}$location]
    incr index
  }
  detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
  check_placement -verbose
  set report $::env(REPORTS_DIR)/congestion_post_clock_slew.rpt
  file delete $report
  grt_end_incremental $report
  # the edits above leave their nets marked stale, which only a placement estimate clears
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}
set left [grt_clock_pins_over $mark]
puts "clock slew: [llength $over] register clock pins over $mark ps at SS on the global routes, $index buffers, [llength $left] left"
