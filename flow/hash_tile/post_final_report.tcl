# the stock report reads the extraction once, which leaves the fast corner on the slow corner's parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# port budgets against the final tree, as sign-off reads them
set ::clock_tree_built 1
source $::env(TILE_SDC)

# insertion delay and spread at the registers, for the top's tree
set report $::env(REPORTS_DIR)/6_final_corners.rpt
set file [open $report w]
set registers [dict get [::clock_arrival::latencies] core_clk]
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} $registers { lappend times [expr {1e12 * [dict get $corners $corner]}] }
  set times [lsort -real $times]
  puts $file [format "clock arrival at %s: mean %.1f ps, registers %.1f to %.1f ps" $corner \
    [mean_clock_arrival core_clk $corner] [lindex $times 0] [lindex $times end]]
}
close $file

foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -fields {slew capacitance} >> $report
  report_checks -scenes $corner -path_delay min -fields {slew capacitance} >> $report
}
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
