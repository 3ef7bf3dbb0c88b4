# repair on global-route parasitics
# The stock repair of this stage legalizes with the default search, which does not reach past a tile for
# the buffers that stream wires get over the north row, and it bars the HB delay cells again for hold.
# It is skipped, and the same repair runs here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# The hold buffers are weak cells, and some of those on input paths drive the long wire from the pin.
# Setup is repaired again on the rerouted nets, keeping every buffer, and then hold alone.
foreach check {setup hold} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper -$check -skip_buffer_removal
  detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
}

# hold that the resizer leaves where a setup path shares the endpoint's net
source $::env(TOP_SCRIPTS)/hold_patch.tcl
set ::hold_patch_parasitics {-global_routing}
global_route -start_incremental
hold_patch $::env(HOLD_SLACK_MARGIN) HB1xp67_ASAP7_75t_R 80 3
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_patch.rpt

# timing before detailed route
estimate_parasitics -global_routing
source /opt/signoff/sdc.tcl
set report $::env(REPORTS_DIR)/5_1_grt_repaired.rpt
set file [open $report w]
foreach corner {slow fast} {
  puts $file [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
