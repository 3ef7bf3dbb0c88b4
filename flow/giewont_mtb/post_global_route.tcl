set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# incremental routes that end congested
# One build stopped here when an incremental route after the hold repair ended with congestion
# (GRT-0115): the next parasitic estimate found no global routes (EST-0005). Each incremental route
# is therefore followed by an estimate, and where that finds no routes the whole design is routed
# again, which may clear the congestion as well.
proc grt_end_incremental {report} {
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  if {![catch { estimate_parasitics -global_routing } message]} return
  if {![string match *EST-0005* $message]} { error $message }
  puts "global route: no routes after a congested incremental route, routing the whole design again"
  file delete $report
  global_route -allow_congestion -congestion_report_file $report
  estimate_parasitics -global_routing
}

# port registers on the global routes
# The tree's step balances the port registers on the placement estimate. On the restarted run's top
# the global routes put them at -33.2 to +53.8 ps from the mean at SS, and the routed top at up to
# +58.8 ps, against sign-off's band of 44.4 ps (runs/top_closure.rst). The same step runs here once,
# on the global routes, moving clock pins only, with its own band: on that top the routed offsets
# differed from the global routes' by -17.5 to +7.4 ps (standard deviation 7.3 ps), so a register
# within TOP_PORT_CLOCK_GRT_BAND here lands inside sign-off's band before the ECO.
# Edits made outside a repair leave their nets marked stale for the estimator. A placement estimate
# clears that mark and a global-route estimate does not, and the next repair stopped on EST-0104
# (inconsistent parasitics state) whenever the mark was left. The placement estimate after the step
# clears it, and the global-route estimate after it puts the routes' parasitics back.
estimate_parasitics -global_routing
set ::port_clock_parasitics none
set ::port_clock_band $::env(TOP_PORT_CLOCK_GRT_BAND)
set ::port_clock_passes 1
set ::port_clock_buffers 0
global_route -start_incremental
source $::env(TOP_SCRIPTS)/top_port_clock.tcl
grt_end_incremental $::env(REPORTS_DIR)/congestion_post_port_clock.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing

# port budgets against the tree on global-route parasitics
# The mean clock arrival moved by 29 ps at the slow corner between the tree's placement estimate and
# this stage, and the budgets set after the tree would leave the repairs aiming at stale port paths.
source $::env(TOP_SDC)

# clock pins over the slew mark on the global routes (flow/scripts/top_grt_clock_slew.tcl), before
# the repairs, which then see the buffers' delay
source $::env(TOP_SCRIPTS)/top_grt_clock_slew.tcl

# The platform's layer capacitance reads low against extraction on the spine's long nets, which left
# 86 pins over the slew limit at the slow corner once routed (425.6 ps at worst against 320). The slew
# and capacitance repair runs on an estimate raised by a fifth, as in the tile. Timing repair runs on
# the platform's values, since the raised estimate put 71 ps of setup on the stream inputs that the
# routed top did not show.
set tech [ord::get_db_tech]
set nominal {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  foreach scene [sta::scenes] {
    lappend nominal [list $layer $scene [est::layer_resistance $layer $scene] [est::layer_capacitance $layer $scene]]
  }
}
proc scale_layer_capacitance {scale} {
  foreach layer_rc $::nominal {
    lassign $layer_rc layer scene resistance capacitance
    est::set_layer_rc_cmd $layer $scene $resistance [expr {$scale * $capacitance}]
  }
}
set ::nominal $nominal
scale_layer_capacitance 1.2

# repair on global-route parasitics
# The stock repair of this stage legalizes with the default search, which does not reach past a tile for
# the buffers that stream wires get over the north row, and it bars the HB delay cells again for hold.
# It is skipped, and the same repair runs here.
# The incremental routes may end with overflow, which the next one or the detailed router clears. Over
# the digest SRAM pairs the buses have M6 alone, and one build stopped there on an overflow of one
# track in a few cells after a setup repair. The overflow left at the end is reported below.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
check_placement -verbose
grt_end_incremental $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

scale_layer_capacitance 1.0
estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# setup, then hold, as one repair does, in two calls that the log times apart
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
check_placement -verbose
grt_end_incremental $::env(REPORTS_DIR)/congestion_post_repair.rpt

# output ports behind a buffer
# Scan stitching after the port buffers were placed can leave a chain's last flop driving both its
# scan_out port and logic. Each such port gets a buffer of its own here, after the one repair that
# removes buffers, and the setup repair below sizes it.
global_route -start_incremental
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[llength [$net getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] _} [$port getName]]_port
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "port buffer: [$port getName]"
}
# The new buffers get their supplies before detailed route, as the repairs' buffers do
# (pre_detail_route.tcl). A global_connect here leaves the supply nets' parasitics marked stale,
# which no estimate clears, and the next repair stopped on EST-0104 (inconsistent parasitics state).
# The buffers' own nets are edits outside a repair too, so a placement estimate follows their route.
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
check_placement -verbose
grt_end_incremental $::env(REPORTS_DIR)/congestion_post_port_buffers.rpt
estimate_parasitics -placement

# The hold buffers are weak cells, and some of those on input paths drive the long wire from the pin.
# Setup is repaired again on the rerouted nets, keeping every buffer, and then hold alone.
foreach check {setup hold} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper -$check -skip_buffer_removal
  detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
  check_placement -verbose
  grt_end_incremental $::env(REPORTS_DIR)/congestion_post_repair.rpt
}

# hold that the resizer leaves where a setup path shares the endpoint's net
# Paths from the scan inputs into the tiles get 45 ps. Timed flat across both levels they read 29 ps
# worse at the fast corner than against the tile's view (-27.7 ps), where the tile's flops clock
# 76 ps after the top's port reference. The func budget leaves those inputs most of the period.
source $::env(TOP_SCRIPTS)/hold_patch.tcl
set ::hold_patch_parasitics {-global_routing}
global_route -start_incremental
hold_patch $::env(HOLD_SLACK_MARGIN) HB1xp67_ASAP7_75t_R 80 3
hold_patch 45 HB1xp67_ASAP7_75t_R 80 3 [list -from [get_ports {scan_in[*]}] -to [get_pins u_tile_*/scan_in*]]
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
check_placement -verbose
set congestion $::env(REPORTS_DIR)/congestion_post_hold_patch.rpt
file delete $congestion
grt_end_incremental $congestion
estimate_parasitics -placement

# slew after the timing repairs and the patch
# The routed release top kept two pins over the slew limit at SS (326.0 and 321.6 ps). The timing
# repairs and the hold patch change nets after the slew repair, so it runs once more on the raised
# estimate.
scale_layer_capacitance 1.2
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
check_placement -verbose
set congestion $::env(REPORTS_DIR)/congestion_post_final_repair_design.rpt
file delete $congestion
grt_end_incremental $congestion
scale_layer_capacitance 1.0


# overflow left for the detailed router
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [regexp -all {violation type} [read $file]]
  close $file
}
if {$overflow > $::env(TOP_GRT_OVERFLOW)} {
  utl::error FLW 951 "global route: $overflow cells overflow after the repairs"
}

# timing before detailed route
estimate_parasitics -global_routing
source /opt/signoff/sdc.tcl
set report $::env(REPORTS_DIR)/5_1_grt_repaired.rpt
set file [open $report w]
foreach corner {slow fast} {
  puts $file [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
close $file
set file [open $report a]
puts $file "overflowing cells: $overflow"
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
