# port budgets against the routed tree
# The stock repair in this stage would time the ports from the register that was at the mean
# arrival on placement parasitics, so the flow skips it and repairs here instead.
set ::clock_tree_built 1
source $::env(TILE_SDC)

# The platform's layer capacitance reads a fifth under the final extraction on this tile's dense
# nets (17.8 against 23.1 fF on one read-decode net), and the repairs below left 30 decode nets
# over the slew limit once routed. The estimate is raised by that fifth for this stage.
set tech [ord::get_db_tech]
foreach name {M2 M3 M4 M5} {
  set layer [$tech findLayer $name]
  foreach scene [sta::scenes] {
    est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
      [expr {1.2 * [est::layer_capacitance $layer $scene]}]
  }
}
estimate_parasitics -global_routing

# slew and capacitance, with margins for what the estimate still misses
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup and hold
# Routed, the read-decode paths read 3 ps of setup worse than here, and the tree clocks their
# ends 47 ps apart, so setup is repaired to 15 ps at this stage. A 15 ps hold margin here as well
# cost 15 ps of setup at this stage and left the router three shorts it could not clear.
estimate_parasitics -global_routing
repair_timing_helper -setup_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# the hold buffers and their legalization move other cells, so slew and setup are repaired once more
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing_helper -setup -setup_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recovery.rpt

estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_global_route_repaired.rpt
set file [open $report w]
foreach corner {slow fast} {
  puts $file [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
