# port budgets against the routed tree
# The stock repair in this stage would time the ports from the register that was at the mean
# arrival on placement parasitics, so the flow skips it and repairs here instead.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -global_routing

# slew and capacitance
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# setup and hold
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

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
