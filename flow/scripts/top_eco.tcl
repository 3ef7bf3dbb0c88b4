# ECO on the routed top, against the extracted routes
#
# Global-route estimates and the extracted routes part on the clock tree: the tree's long M4 and M5
# runs read up to 176 ps of slew at a leaf buffer's input once extracted, which the estimate did not
# show, and the release run's routed top missed hold at the fast corner by 13.1 ps on 36 endpoints
# that had 7.4 ps to spare at global route. This step extracts the routed top as the final report
# does, repairs against that, and routes only what it changed:
#   1. clock pins over the slew limit: the sinks over it get a clock buffer of their own, at their
#      centroid, on the net that drove them;
#   2. slew and capacitance of data nets;
#   3. setup, then hold, with the delay cells freed as in the earlier repairs, and the hold left on
#      shared nets by the delay-cell patch;
#   4. the new and resized cells are legalized with every other cell locked, fill goes back in, and
#      the nets whose pins changed are routed again, globally and in detail.
# It reports what it changed and stops the flow where the router leaves violations.

source $::env(TOP_SCRIPTS)/hold_patch.tcl

set block [ord::get_db_block]
set eco_report $::env(REPORTS_DIR)/5_3_eco.rpt
set ::eco_file [open $eco_report w]
proc eco_note {text} {
  puts "eco: $text"
  puts $::eco_file $text
  flush $::eco_file
}

# timing against the extracted routes, both corners reading one extraction as in the final report
proc eco_extract {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_3_eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  # the port budgets follow the mean clock arrival, which the extraction moves (31 ps at the slow
  # corner on one build), so the constraints are read again on it
  source $::env(TOP_SDC)
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
eco_extract

# register clock pins whose slew at the fast corner, where wire delay weighs most, is over the mark
proc eco_slow_clock_pins {mark_ps} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew 0
    foreach transition {rise fall} {
      set value [get_property $pin slew_max_$transition]
      if {$value ne "" && $value > $slew} { set slew $value }
    }
    if {$slew > $mark_ps} { lappend over $pin }
  }
  return $over
}

proc eco_summary {label} {
  set clock_pins [llength [eco_slow_clock_pins $::env(TOP_ECO_CLOCK_SLEW)]]
  eco_note [format "%s: setup %.2f ps (%d endpoints), hold %.2f ps (%d endpoints), %d clock pins over %s ps" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] \
    $clock_pins $::env(TOP_ECO_CLOCK_SLEW)]
}

# cells and their masters before the edits, to find what changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_thread_count $::env(NUM_CORES)
eco_summary "extracted, before the ECO"
remove_fillers
global_route -start_incremental

# 1. clock pins over the slew limit
set clock_buffer [lindex [get_lib_cells */$::env(TOP_ECO_CLOCK_BUFFER)] 0]
set over [eco_slow_clock_pins $::env(TOP_ECO_CLOCK_SLEW)]
set by_net {}
foreach pin $over {
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
set clock_buffers 0
dict for {net pins} $by_net {
  incr clock_buffers
  set name eco_clkbuf_$clock_buffers
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -buffer_name $name -net_name eco_clknet_$clock_buffers
  # the tool may number the names it is given, so the buffer is found from its loads
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  $inst setLocation [expr {int($sum_x / [llength $pins])}] [expr {int($sum_y / [llength $pins])}]
  $inst setPlacementStatus PLACED
  [[$inst findITerm Y] getNet] setSigType CLOCK
  eco_note "clock buffer [$inst getName] for [llength $pins] sinks of $net"
}

# 2. slew and capacitance, 3. setup and hold
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -skip_buffer_removal
set ::hold_patch_parasitics none
set patched [hold_patch $::env(TOP_ECO_HOLD_MARGIN) HB1xp67_ASAP7_75t_R 30 3]
eco_note "hold patch: $patched delay cells"

# 4. legalize the new and resized cells alone
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(TOP_SCRIPTS)/supply_connect.tcl

# nets whose pins changed lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_note "[llength $changed] new or resized cells, [dict size $nets] nets routed again, $clock_buffers clock buffers"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 64
if {![file exists $drc_report]} {
  utl::error FLW 953 "ECO: the detailed router wrote no report ($drc_report)"
}
set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
eco_note "detailed route: $violations violations"

# timing after the ECO, from a new extraction
eco_extract
eco_summary "extracted, after the ECO"
close $::eco_file
if {$violations > 0} {
  utl::error FLW 952 "ECO: detailed route left $violations violations, see $drc_report"
}
