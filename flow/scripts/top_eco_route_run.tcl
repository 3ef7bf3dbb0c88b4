# This runs in a session of its own, because the extraction rewrites every net's wires. In mode
# choose it writes the edits for flow/scripts/top_eco_route.tcl, in mode check it reports the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TOP_ECO_ROUTE_IN)] 5_1_grt.sdc

set block [ord::get_db_block]
set mode $::env(TOP_ECO_ROUTE_MODE)
set report $::env(REPORTS_DIR)/5_3_eco_route_$mode.rpt
set ::eco_route_file [open $report w]
proc eco_route_note {text} {
  puts "eco route: $text"
  puts $::eco_route_file $text
  flush $::eco_route_file
}

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_3_eco_route_$mode.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(TOP_SCRIPTS)/top_eco_ports.tcl

# pins over the slew limit at either corner, from the checker's own report
proc eco_route_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      utl::error FLW 970 "ECO route: no pin for the slew report's line '$line'"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc eco_route_worst {delay} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set registers [eco_port_registers $block]
set band $::env(TOP_ECO_PORT_BAND)
proc eco_route_summary {label registers} {
  set offsets [eco_port_offsets $registers]
  set outside 0
  dict for {name offset} $offsets {
    if {abs($offset) > $::env(TOP_ECO_PORT_BAND)} { incr outside }
  }
  eco_route_note [format "%s: setup %.2f ps, hold %.2f ps, %d pins over the slew limit, port skew %.2f ps (%d of %d port registers outside %s ps)" \
    $label [eco_route_worst max] [eco_route_worst min] [llength [eco_route_slew_violators]] \
    [eco_worst_offset $offsets] $outside [dict size $offsets] $::env(TOP_ECO_PORT_BAND)]
}

if {$mode eq "check"} {
  eco_route_summary "extracted, after the routing ECO" $registers
  close $::eco_route_file
  exit
}
if {$mode ne "choose"} {
  utl::error FLW 971 "ECO route: unknown mode '$mode'"
}

eco_route_summary "extracted, before the routing ECO" $registers
set margin $::env(TOP_ECO_SETUP_MARGIN)
set guard $::env(TOP_ECO_HOLD_GUARD)
set edits {}

# a slack, or a large number where no path is timed
proc eco_route_number {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  return 1e9
}

# worst slack through an instance's outputs
proc eco_route_slack_through {inst property} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# slew: the smallest larger driver of the same Vt that brings the pin within the limit
set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
  set dont_use $::env(DONT_USE_CELLS)
}
proc eco_route_usable {name dont_use} {
  foreach pattern $dont_use {
    if {[string match $pattern $name]} { return 0 }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}
foreach pin [eco_route_slew_violators] {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    eco_route_note "slew: [get_full_name $pin] has [llength $drivers] drivers, left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin $drivers]
  if {$iterm eq "NULL"} {
    eco_route_note "slew: [get_full_name $pin] is driven from a port, left as it is"
    continue
  }
  set inst [$iterm getInst]
  set old [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $old -> flavor]} continue
  set cell [get_cells [$inst getName]]
  set old_lib [get_lib_cells -of_objects $cell]
  # cells of the same function, pins and threshold voltage: NAND2x1 against NAND2x*
  if {![regexp {^(.*x)[0-9p]+(f?)_ASAP7_75t_[A-Z]+$} $old -> stem suffix]} continue
  set candidates {}
  foreach equiv [get_lib_cells */${stem}*${suffix}_ASAP7_75t_$flavor] {
    set name [get_name $equiv]
    if {$name eq $old || ![sta::equiv_cells $old_lib $equiv]} continue
    if {![eco_route_usable $name $dont_use]} continue
    if {[get_property $equiv area] <= [get_property $old_lib area]} continue
    lappend candidates [list $name [get_property $equiv area]]
  }
  set chosen ""
  set setup_before [eco_route_worst max]
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    replace_cell $cell [lindex [get_lib_cells */$name] 0]
    set over [expr {[lsearch -exact [eco_route_slew_violators] $pin] >= 0}]
    set setup_after [eco_route_worst max]
    if {!$over && [eco_route_slack_through $inst slack_min] >= $guard
        && !($setup_after < $setup_before && $setup_after < $margin)} {
      set chosen $name
      break
    }
    replace_cell $cell [lindex [get_lib_cells */$old] 0]
  }
  if {$chosen eq ""} {
    eco_route_note "slew: no equivalent cell of [$inst getName] ($old) brings [get_full_name $pin] within the limit"
    continue
  }
  lappend edits [list resize [$inst getName] $old $chosen]
  eco_route_note [format "slew: %s %s -> %s for %s" [$inst getName] $old $chosen [get_full_name $pin]]
}

# port skew: registers outside the band move to a nearby clock net under the same gates
set radius [expr {$::env(TOP_ECO_ROUTE_RADIUS) * [$block getDbUnitsPerMicron]}]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set mean [mean_clock_arrival core_clk slow]
proc eco_route_arrival {latencies pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || ![dict exists $latencies $pin slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $latencies $pin slow]]
}
set offsets [eco_port_offsets $registers]
dict for {name offset} $offsets {
  if {abs($offset) <= $band} continue
  set inst [$block findInst $name]
  set clock_iterm [$inst findITerm CLK]
  set old_net [$clock_iterm getNet]
  set gates [eco_clock_gates $clock_iterm]
  lassign [$inst getLocation] x y
  # nearby clock nets and the mean arrival of their sinks
  set nets {}
  foreach other [$block getInsts] {
    lassign [$other getLocation] ox oy
    if {abs($ox - $x) > $radius || abs($oy - $y) > $radius} continue
    set other_clock [$other findITerm CLK]
    if {$other_clock eq "NULL" || ![eco_is_register $other] || [[$other getMaster] isBlock]} continue
    set net [$other_clock getNet]
    if {$net eq "NULL" || $net eq $old_net || [dict exists $nets [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[eco_clock_gates $other_clock] ne $gates} continue
    set sum 0
    set count 0
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      set arrival [eco_route_arrival $latencies "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} continue
    dict set nets [$net getName] [expr {$sum / $count - $mean}]
  }
  set old_arrival [expr {$offset + $mean}]
  set setup_in [eco_route_number [get_property [get_pins $name/D] slack_max]]
  set hold_in [eco_route_number [get_property [get_pins $name/D] slack_min]]
  set setup_out [eco_route_slack_through $inst slack_max]
  set hold_out [eco_route_slack_through $inst slack_min]
  set best ""
  dict for {net_name new_offset} $nets {
    if {abs($new_offset) > $band - $::env(TOP_ECO_ROUTE_PORT_MARGIN)} continue
    set shift [expr {$new_offset - $offset}]
    # an earlier clock takes setup from the paths into the register and hold from those out of it
    if {$shift < 0 && ($setup_in + $shift < $margin || $hold_out + $shift < $guard)} continue
    if {$shift > 0 && ($hold_in - $shift < $guard || $setup_out - $shift < $margin)} continue
    if {$best eq "" || abs($new_offset) < abs([lindex $best 1])} {
      set best [list $net_name $new_offset]
    }
  }
  if {$best eq ""} {
    eco_route_note [format "port skew: %s at %+.2f ps, no clock net within %s um serves" $name $offset $::env(TOP_ECO_ROUTE_RADIUS)]
    continue
  }
  lassign $best net_name new_offset
  lappend edits [list clock $name CLK [$old_net getName] $net_name]
  eco_route_note [format "port skew: %s from %s (%+.2f ps) to %s (about %+.2f ps); setup in %.2f, hold out %.2f, hold in %.2f, setup out %.2f ps" \
    $name [$old_net getName] $offset $net_name $new_offset $setup_in $hold_out $hold_in $setup_out]
}

close $::eco_route_file
set out [open $::env(TOP_ECO_ROUTE_EDITS) w]
puts $out "# written by flow/scripts/top_eco_route_run.tcl: resize instance old new, or clock instance pin old_net new_net"
puts $out "set ::eco_route_edits {"
foreach edit $edits {
  puts $out "  [list $edit]"
}
puts $out "}"
close $out
