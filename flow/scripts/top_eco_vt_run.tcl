# Threshold-voltage ECO on the routed top: the timing session
#
# flow/scripts/top_eco_vt.tcl runs this script in an OpenROAD session of its own, since the extraction
# here rewrites every net's wires as joined paths, and KLayout's DEF reader then drops short M2 stubs
# from the GDS (11 on the third pass's top). This session loads the routed top, extracts it, chooses
# the swaps and writes them to TOP_ECO_VT_SWAPS; the flow's session applies them to its own database.
#
# An RVT cell and its LVT twin share one layout but for the implant, so swapping one for the other
# leaves every pin and wire where it was: this step changes no route and needs no router. It swaps
# cells against the extracted routes:
#   1. on setup paths that miss at the slow corner by less than TOP_ECO_SETUP_MARGIN ps, from the
#      worst path back, one cell at a time, RVT to LVT, while the hold slack through the cell stays
#      at or above TOP_ECO_HOLD_GUARD ps at the fast corner;
#   2. the drivers of pins over the slew limit, RVT to LVT;
#   3. on paths with less than TOP_ECO_HOLD_GUARD ps of hold slack at the fast corner, the clock
#      buffers and gates above the launch register, from LVT to RVT, which delays the launch;
#   4. then LVT cells on the paths still under that slack, to RVT, while setup through each keeps
#      TOP_ECO_SETUP_MARGIN ps;
#   5. the clock cells above port registers that arrive more than TOP_ECO_PORT_BAND ps ahead of
#      the mean at the slow corner, from LVT to RVT, and the RVT ones above port registers that
#      arrive that much behind it, from RVT to LVT.
# Each swap is kept only if the slack it aims at improves, and every swapped pair must match in size
# and pin shapes. Hold misses that these swaps leave need new cells and so new routes; this step
# reports them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set eco_report $::env(REPORTS_DIR)/5_3_eco_vt.rpt
set ::eco_vt_file [open $eco_report w]
proc eco_vt_note {text} {
  puts "eco vt: $text"
  puts $::eco_vt_file $text
  flush $::eco_vt_file
}

# timing against the extracted routes, both corners reading one extraction as in the final report
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_3_eco_vt.spef
write_spef $eco_spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}
set_propagated_clock [all_clocks]
# the port budgets follow the mean clock arrival, which the extraction moves, so the constraints
# are read again on it
set ::clock_tree_built 1
source $::env(TOP_SDC)

# pins over the slew limit, from the checker's own report
proc eco_vt_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      utl::error FLW 955 "ECO: no pin for the slew report's line '$line'"
    }
    lappend pins $pin
  }
  return $pins
}

# register clock pins over TOP_ECO_CLOCK_SLEW_SS ps at the slow corner
# Sign-off holds clock-pin slew to 60 ps at TT, a corner this session does not load. On the restarted
# run's routed top the clock pins over 30 ps read 1.12 to 1.48 times their TT slew at SS, so a pin
# under 67 ps at SS is under 60 ps at TT. A swap to RVT slows a clock cell's edges, and no swap may
# add a pin over the mark.
proc eco_vt_clock_slew_over {} {
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(TOP_ECO_CLOCK_SLEW_SS)} { incr over }
  }
  return $over
}

# worst slacks from the paths themselves, in ps
proc eco_vt_worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst 1e9
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_vt_summary {label} {
  set setup_count [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold_count [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  eco_vt_note [format "%s: setup %.2f ps (%d endpoints), hold %.2f ps (%d endpoints), %d pins over the slew limit, %d clock pins over %s ps at SS" \
    $label [eco_vt_worst max] $setup_count [eco_vt_worst min] $hold_count [llength [eco_vt_slew_violators]] \
    [eco_vt_clock_slew_over] $::env(TOP_ECO_CLOCK_SLEW_SS)]
}

# the LVT twin of an RVT master, or nothing
proc eco_vt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $master -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_L]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

source $::env(TOP_SCRIPTS)/top_eco_vt_layout.tcl

# an instance or pin in the timer, by its name (bus brackets in a name are literal there)
proc eco_vt_sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    utl::error FLW 956 "ECO: no pin in the timer for [$iterm getName]"
  }
  return $pin
}
proc eco_vt_sta_inst {inst} {
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    utl::error FLW 957 "ECO: no instance in the timer for [$inst getName]"
  }
  return $cell
}

set ::eco_vt_swapped {}
proc eco_vt_swap {inst twin} {
  set name [$inst getName]
  set old [$inst getMaster]
  if {![eco_vt_same_layout $old $twin]} {
    utl::error FLW 954 "ECO: [$old getName] and [$twin getName] differ in layout"
  }
  replace_cell [eco_vt_sta_inst $inst] [lindex [get_lib_cells */[$twin getName]] 0]
  return $old
}

proc eco_vt_undo {inst old} {
  replace_cell [eco_vt_sta_inst $inst] [lindex [get_lib_cells */[$old getName]] 0]
}

proc eco_vt_hold_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [eco_vt_sta_pin $iterm]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

eco_vt_summary "extracted, before the ECO"

# 1. setup
# slacks from get_property and find_timing_paths are in the constraints' unit, ps
set margin $::env(TOP_ECO_SETUP_MARGIN)
set guard $::env(TOP_ECO_HOLD_GUARD)
set setup_swaps 0
# Path objects do not survive a cell swap, while pins do, so each round keeps the pins of its paths.
proc eco_vt_setup_slack {endpoint} {
  set paths [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
for {set round 0} {$round < 20} {incr round} {
  set work {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [sta::sta_to_db_pin $pin] ne "NULL"} {
        lappend outputs $pin
      }
    }
    lappend work [list [get_property $path endpoint] $outputs]
  }
  if {[llength $work] == 0} break
  set changed 0
  foreach item $work {
    lassign $item endpoint outputs
    set endpoint_slack [eco_vt_setup_slack $endpoint]
    foreach pin [lreverse $outputs] {
      if {$endpoint_slack >= $margin} break
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set twin [eco_vt_twin $inst]
      if {$twin eq ""} continue
      set old [eco_vt_swap $inst $twin]
      set slack_now [eco_vt_setup_slack $endpoint]
      if {$slack_now <= $endpoint_slack || [eco_vt_hold_through $inst] < $guard} {
        eco_vt_undo $inst $old
        continue
      }
      dict set ::eco_vt_swapped [$inst getName] [list [$old getName] [$twin getName] setup]
      incr setup_swaps
      incr changed
      set endpoint_slack $slack_now
    }
  }
  if {$changed == 0} break
}
eco_vt_note "setup: $setup_swaps cells swapped to LVT"

# 2. slew
set slew_swaps 0
foreach pin [eco_vt_slew_violators] {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  foreach driver $drivers {
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set twin [eco_vt_twin $inst]
    if {$twin eq ""} continue
    set old [eco_vt_swap $inst $twin]
    if {[eco_vt_hold_through $inst] < $guard} {
      eco_vt_undo $inst $old
      continue
    }
    dict set ::eco_vt_swapped [$inst getName] [list [$old getName] [$twin getName] slew]
    incr slew_swaps
  }
}
eco_vt_note "slew: $slew_swaps drivers swapped to LVT"

# 3. hold: the launch register's clock buffers to RVT
# A hold miss here comes from skew: the capture register's leaf arrives up to 70 ps after the launch
# register's. An RVT clock buffer on the launch side delays that launch. Its other sinks move too,
# so a swap is kept only if the endpoint gains, the worst hold and setup over the design get no
# worse (or stay above their marks), and no more pins than before go over the slew limit.
proc eco_vt_rvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}
proc eco_vt_hold_slack {endpoint} {
  set paths [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
# the clock buffers and gates above a register clock pin, nearest first
# (a path's startpoint is the register's output pin)
proc eco_vt_clock_buffers {start_pin levels} {
  set buffers {}
  set iterm [sta::sta_to_db_pin $start_pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set iterm [[$iterm getInst] findITerm CLK]
  for {set level 0} {$level < $levels && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
    lappend buffers $inst
  }
  return $buffers
}
# Registers at the ports: sign-off holds their clock arrival within a band around the mean at SS,
# and an RVT clock cell moves it, so no clock cell above one of them is swapped.
source $::env(TOP_SCRIPTS)/top_eco_ports.tcl
set ::eco_vt_port_registers [eco_port_registers $block]
eco_vt_note "[dict size $::eco_vt_port_registers] port registers, whose clock cells stay as they are"
# whether a clock cell drives a port register, through the buffers and gates below it
proc eco_vt_feeds_port_register {inst} {
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        set load [$sink getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
          lappend todo $load
        } elseif {[dict exists $::eco_vt_port_registers [$load getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}
set hold_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set work {}
  foreach path [find_timing_paths -path_delay min -slack_max $guard -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    lappend work [list [get_property $path endpoint] $start]
  }
  if {[llength $work] == 0} break
  set changed 0
  foreach item $work {
    lassign $item endpoint start
    set slack [eco_vt_hold_slack $endpoint]
    if {$slack >= $guard} continue
    set buffers [eco_vt_clock_buffers $start 4]
    puts "eco vt: hold at [get_full_name $endpoint] ([format %.2f $slack] ps), launch clock buffers [lmap b $buffers {$b getName}]"
    foreach inst $buffers {
      set twin [eco_vt_rvt_twin $inst]
      if {$twin eq "" || [eco_vt_feeds_port_register $inst]} continue
      set hold_before [eco_vt_worst min]
      set setup_before [eco_vt_worst max]
      set slew_before [llength [eco_vt_slew_violators]]
      set clock_slew_before [eco_vt_clock_slew_over]
      set old [eco_vt_swap $inst $twin]
      set slack_now [eco_vt_hold_slack $endpoint]
      set hold_after [eco_vt_worst min]
      set setup_after [eco_vt_worst max]
      if {$slack_now <= $slack
          || ($hold_after < $hold_before && $hold_after < $guard)
          || ($setup_after < $setup_before && $setup_after < $margin)
          || [llength [eco_vt_slew_violators]] > $slew_before
          || [eco_vt_clock_slew_over] > $clock_slew_before} {
        eco_vt_undo $inst $old
        puts [format "eco vt: kept %s as %s: endpoint %.2f -> %.2f ps, worst hold %.2f -> %.2f ps, worst setup %.2f -> %.2f ps" \
          [$inst getName] [$old getName] $slack $slack_now $hold_before $hold_after $setup_before $setup_after]
        continue
      }
      dict set ::eco_vt_swapped [$inst getName] [list [$old getName] [$twin getName] hold]
      incr hold_swaps
      incr changed
      set slack $slack_now
      if {$slack >= $guard} break
    }
  }
  if {$changed == 0} break
}
eco_vt_note "hold: $hold_swaps clock buffers swapped to RVT"

# 4. hold: LVT cells on the data path to RVT, while setup through each keeps the margin
proc eco_vt_setup_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [eco_vt_sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set data_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set work {}
  foreach path [find_timing_paths -path_delay min -slack_max $guard -group_path_count 1000 -endpoint_path_count 1] {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [sta::sta_to_db_pin $pin] ne "NULL"} {
        lappend outputs $pin
      }
    }
    lappend work [list [get_property $path endpoint] $outputs]
  }
  if {[llength $work] == 0} break
  set changed 0
  foreach item $work {
    lassign $item endpoint outputs
    set slack [eco_vt_hold_slack $endpoint]
    foreach pin $outputs {
      if {$slack >= $guard} break
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set twin [eco_vt_rvt_twin $inst]
      if {$twin eq ""} continue
      set hold_before [eco_vt_worst min]
      set slew_before [llength [eco_vt_slew_violators]]
      set clock_slew_before [eco_vt_clock_slew_over]
      set old [eco_vt_swap $inst $twin]
      set slack_now [eco_vt_hold_slack $endpoint]
      if {$slack_now <= $slack || [eco_vt_setup_through $inst] < $margin
          || [eco_vt_worst min] < min($hold_before, $guard) || [llength [eco_vt_slew_violators]] > $slew_before
          || [eco_vt_clock_slew_over] > $clock_slew_before} {
        eco_vt_undo $inst $old
        continue
      }
      dict set ::eco_vt_swapped [$inst getName] [list [$old getName] [$twin getName] hold]
      incr data_swaps
      incr changed
      set slack $slack_now
    }
  }
  if {$changed == 0} break
}
eco_vt_note "hold: $data_swaps data-path cells swapped to RVT"

# 5. port skew: port registers clocked ahead of the band
# The stream output registers are clocked ahead of the target for the outputs' setup, and a few
# land just outside the band around the mean clock arrival that sign-off allows at SS. An RVT
# clock cell above them delays them by a few ps; its other sinks move too, so a swap is kept only
# if the register gains, the worst offset over the port registers gets no worse, and hold, setup
# and slew keep their marks.
set band $::env(TOP_ECO_PORT_BAND)
proc eco_vt_port_offsets {} {
  return [eco_port_offsets $::eco_vt_port_registers]
}
set offsets [eco_vt_port_offsets]
eco_vt_note [format "port skew before: %.2f ps at SS over %d port registers" [eco_worst_offset $offsets] [dict size $offsets]]
set skew_swaps 0
for {set round 0} {$round < 5} {incr round} {
  set early {}
  dict for {name offset} $offsets {
    if {$offset < -$band} {
      lappend early [list $name $offset]
    }
  }
  if {[llength $early] == 0} break
  set changed 0
  foreach item [lsort -real -index 1 $early] {
    set name [lindex $item 0]
    if {[dict get $offsets $name] >= -$band} continue
    foreach inst [eco_vt_clock_buffers [get_pins "$name/CLK"] 4] {
      set twin [eco_vt_rvt_twin $inst]
      if {$twin eq ""} continue
      set hold_before [eco_vt_worst min]
      set setup_before [eco_vt_worst max]
      set worst_before [eco_worst_offset $offsets]
      set slew_before [llength [eco_vt_slew_violators]]
      set clock_slew_before [eco_vt_clock_slew_over]
      set old [eco_vt_swap $inst $twin]
      set trial [eco_vt_port_offsets]
      set hold_after [eco_vt_worst min]
      set setup_after [eco_vt_worst max]
      if {[dict get $trial $name] <= [dict get $offsets $name]
          || [eco_worst_offset $trial] > max($worst_before, $band)
          || ($hold_after < $hold_before && $hold_after < $guard)
          || ($setup_after < $setup_before && $setup_after < $margin)
          || [llength [eco_vt_slew_violators]] > $slew_before
          || [eco_vt_clock_slew_over] > $clock_slew_before} {
        eco_vt_undo $inst $old
        continue
      }
      dict set ::eco_vt_swapped [$inst getName] [list [$old getName] [$twin getName] port_skew]
      incr skew_swaps
      incr changed
      set offsets $trial
      if {[dict get $offsets $name] >= -$band} break
    }
  }
  if {$changed == 0} break
}

# Port registers clocked behind the band take back the LVT twin of an RVT clock cell above them,
# which makes them earlier. The tree step puts an RVT buffer above each port register for this
# (flow/scripts/top_clock_trim.tcl). A swap is kept on the same terms as above.
set late_swaps 0
for {set round 0} {$round < 5} {incr round} {
  set late {}
  dict for {name offset} $offsets {
    if {$offset > $band} {
      lappend late [list $name $offset]
    }
  }
  if {[llength $late] == 0} break
  set changed 0
  foreach item [lsort -real -decreasing -index 1 $late] {
    set name [lindex $item 0]
    if {[dict get $offsets $name] <= $band} continue
    foreach inst [eco_vt_clock_buffers [get_pins "$name/CLK"] 4] {
      set twin [eco_vt_twin $inst]
      if {$twin eq ""} continue
      set hold_before [eco_vt_worst min]
      set setup_before [eco_vt_worst max]
      set worst_before [eco_worst_offset $offsets]
      set slew_before [llength [eco_vt_slew_violators]]
      set clock_slew_before [eco_vt_clock_slew_over]
      set old [eco_vt_swap $inst $twin]
      set trial [eco_vt_port_offsets]
      set hold_after [eco_vt_worst min]
      set setup_after [eco_vt_worst max]
      if {[dict get $trial $name] >= [dict get $offsets $name]
          || [eco_worst_offset $trial] > max($worst_before, $band)
          || ($hold_after < $hold_before && $hold_after < $guard)
          || ($setup_after < $setup_before && $setup_after < $margin)
          || [llength [eco_vt_slew_violators]] > $slew_before
          || [eco_vt_clock_slew_over] > $clock_slew_before} {
        eco_vt_undo $inst $old
        continue
      }
      # a cell that an earlier step had swapped to RVT is back as it was
      set key [$inst getName]
      if {[dict exists $::eco_vt_swapped $key] && [lindex [dict get $::eco_vt_swapped $key] 0] eq [$twin getName]} {
        dict unset ::eco_vt_swapped $key
      } else {
        dict set ::eco_vt_swapped $key [list [$old getName] [$twin getName] port_skew_late]
      }
      incr late_swaps
      incr changed
      set offsets $trial
      if {[dict get $offsets $name] <= $band} break
    }
  }
  if {$changed == 0} break
}
eco_vt_note "port skew: $skew_swaps clock cells swapped to RVT"
eco_vt_note "port skew: $late_swaps clock cells swapped to LVT"
eco_vt_note [format "port skew after: %.2f ps at SS" [eco_worst_offset $offsets]]
dict for {name offset} $offsets {
  if {abs($offset) > $band} {
    eco_vt_note [format "port skew left: %s %+.2f ps" $name $offset]
  }
}

dict for {name swap} $::eco_vt_swapped {
  eco_vt_note "swapped $name [join $swap { }]"
}
eco_vt_summary "extracted, after the ECO"
set hold_paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
foreach path $hold_paths {
  eco_vt_note [format "hold left: %s %.2f ps" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $::eco_vt_file

set out [open $::env(TOP_ECO_VT_SWAPS) w]
puts $out "# written by flow/scripts/top_eco_vt_run.tcl: instance, master before, master after, reason"
puts $out "set ::eco_vt_swaps {"
dict for {name swap} $::eco_vt_swapped {
  puts $out "  [list [list $name {*}$swap]]"
}
puts $out "}"
close $out
