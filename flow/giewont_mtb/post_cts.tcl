set block [ord::get_db_block]

# a clock net is free running when buffers and inverters alone lead back to the clk port
proc free_running {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# register branches of the free-running tree
set branches {}
foreach buffer [$block getInsts] {
  if {![string match clkbuf* [$buffer getName]]} continue
  set output [$buffer findITerm Y]
  set net [$output getNet]
  set registers 0
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} { incr registers }
  }
  if {$registers > 0 && [free_running $net]} {
    lassign [$output getAvgXY] found x y
    lappend branches [list $x $y $net]
  }
}

# SRAM clock pins onto the nearest branch
foreach name $::sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set shortest inf
  foreach branch $branches {
    lassign $branch bx by net
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest $net
    }
  }
  $pin connect $nearest
  puts "clock: $name on [$nearest getName]"
}

# port register skew
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source $::env(TOP_SCRIPTS)/top_clock_trim.tcl
source $::env(TOP_SCRIPTS)/top_clock_align.tcl
source $::env(TOP_SCRIPTS)/top_trunk_sinks.tcl
source $::env(TOP_SCRIPTS)/top_port_clock.tcl

# port budgets against the built tree, then repair
# The platform bars every *xp* cell, the HB delay cells among them. They give the hold repair about three
# times the delay of a BUFx2 for the same area, so they are freed for this repair.
source $::env(TOP_SDC)

# slew and capacitance on a raised estimate
# Global route repairs slew on layer capacitance raised by a fifth. On the restarted run's top that
# repair found 577 pins over its target and took 705 s, since each net that it buffers is routed again
# at once; the same repair on the placement estimate takes seconds. It runs here first, on the signal
# wire capacitance raised by the same fifth, and global route is left with what the routes' detours add.
proc scale_wire_capacitance {scale} {
  foreach scene [sta::scenes] {
    if {![info exists ::wire_rc_nominal($scene)]} {
      set ::wire_rc_nominal($scene) [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
    }
    lassign $::wire_rc_nominal($scene) resistance capacitance
    est::set_h_wire_signal_rc_cmd $scene $resistance [expr {$scale * $capacitance}]
    est::set_v_wire_signal_rc_cmd $scene $resistance [expr {$scale * $capacitance}]
  }
}
scale_wire_capacitance 1.2
estimate_parasitics -placement
repair_design_helper
scale_wire_capacitance 1.0

estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
check_placement -verbose

# the stage report was taken before this repair
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_cts_repaired.rpt
set file [open $report w]
foreach corner {slow fast} {
  puts $file [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
