# the stock report reads the extraction once, which leaves the fast corner on the slow corner's parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# insertion delay for the top's tree
source /opt/signoff/sdc.tcl
set report $::env(REPORTS_DIR)/6_final_corners.rpt
set file [open $report w]
foreach corner {slow fast} {
  puts $file [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
close $file

foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -fields {slew capacitance} >> $report
  report_checks -scenes $corner -path_delay min -fields {slew capacitance} >> $report
  report_clock_skew -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
