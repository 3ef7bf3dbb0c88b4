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

# SRAM clock pins onto the nearest branch, each behind a clock buffer of its own
# An SRAM's clock pin loads 25 fF, some fifty register clock pins. Tied straight to a register leaf,
# it slowed every pin past it on the leaf's route: on the restarted run's routed top the registers
# beyond u_digest0_high's clock pin on clknet_leaf_132 read 63.3 ps of clock slew at TT, against
# sign-off's 60 ps, while those on the leaf's other arm read 41 ps. The buffer, the tree's own cell,
# sits at the SRAM's pin and hangs from the net that drives the leaf's buffer, beside it, so that the
# SRAM's clock arrives about as before and the leaf no longer carries it. Hung from the leaf itself,
# one buffer later, it left 841 hold endpoints at global route against 381, the worst at an SRAM's
# data input (runs/top_closure.rst).
set sram_buffer [[ord::get_db] findMaster $::env(TOP_CLOCK_ROOT)]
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
  set buffer_name sram_clock_[string map {. _} $name]
  set buffer [odb::dbInst_create $block $sram_buffer $buffer_name]
  set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
  $buffer_net setSigType CLOCK
  set parent $nearest
  set driver [$nearest getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && [[[$driver getInst] findITerm A] getNet] ne "NULL"} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock: $name behind $buffer_name on [$parent getName], beside [$nearest getName]"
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
