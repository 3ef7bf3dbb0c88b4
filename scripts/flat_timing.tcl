proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc readable {file} {
  if {![file readable $file]} { fail "missing $file" }
  return $file
}

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/parasitics.tcl
set mode [setting FLAT_MODE func]
if {$mode ni {func shift}} { fail "FLAT_MODE must be func or shift" }
set corners {SS FF}
set sdc [readable $root/constraints/giewont_mtb_$mode.sdc]
readable /opt/signoff/sdc.tcl

# netlists and parasitics
# Each level takes sign-off's netlist and extraction when sign-off ran on the flow's final database,
# and the flow's netlist and SPEF otherwise. The two are never mixed, because sign-off renames some
# nets. FLAT_TILE_NETLIST or FLAT_TOP_NETLIST names a netlist of an earlier stage, with
# FLAT_TILE_SPEF or FLAT_TOP_SPEF, or none.
set work(hash_tile) [setting TILE_WORK $root/build/hash_tile]
set work(giewont_mtb) [setting TOP_WORK $root/build/giewont_mtb]
set checked(hash_tile) [setting TILE_SIGNOFF $root/build/signoff/hash_tile]
set checked(giewont_mtb) [setting TOP_SIGNOFF $root/build/signoff/giewont_mtb]
set prefix(hash_tile) TILE
set prefix(giewont_mtb) TOP
set parasitics {}
foreach level {hash_tile giewont_mtb} {
  set results $work($level)/results/asap7/$level/base
  if {[info exists ::env(FLAT_$prefix($level)_NETLIST)]} {
    set netlist($level) $::env(FLAT_$prefix($level)_NETLIST)
    set spef($level) [setting FLAT_$prefix($level)_SPEF none]
  } elseif {[from_signoff $checked($level) $results/6_final.odb]} {
    set netlist($level) [readable $checked($level)/layout/final.v]
    set spef($level) [readable $checked($level)/parasitics/SS.spef]

    # OpenSTA keeps one set of parasitics for each corner named in read_spef, and a second read
    # for that corner, such as the next tile's, replaces the first. Both corners therefore share
    # one set, which holds because the kit has a single extraction rule set.
    set fast [readable $checked($level)/parasitics/FF.spef]
    if {[catch { exec cmp -s $spef($level) $fast }]} {
      fail "$spef($level) and $fast differ, and both corners share one extraction here"
    }
  } else {
    set netlist($level) $results/6_final.v
    set spef($level) $results/6_final.spef
  }
  puts "flat timing: $level netlist [readable $netlist($level)]"
  if {$spef($level) eq "none"} {
    puts "note: $level has no parasitics, so its wires count as zero"
  } else {
    puts "flat timing: $level parasitics [readable $spef($level)]"
    lappend parasitics $level
  }
}

# libraries
# The kit's clock gate gives its falling clock arc the condition that the gate is open, and OpenSTA
# then drops the unconditional arc. A gate held open (SE in the shift mode) would pass no rising
# edge and leave its registers untimed, so the condition is removed in a copy of each SEQ library.
set out [setting OUT $root/build/checks/flat_$mode]
file mkdir $out
# a SPEF of the wrong netlist names millions of missing objects, and the annotation check below catches it
suppress_msg 1111 1140 1212 1648 1650
define_corners {*}$corners
set library [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach corner $corners {
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $library/asap7sc7p5t_[format $group $flavor $corner]
    }
    set name asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    set channel [open [readable $library/$name]]
    set text [read $channel]
    close $channel
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$mended} { fail "no clock gate arc to mend in $library/$name" }
    set channel [open $out/$name w]
    puts -nonewline $channel $text
    close $channel
    read_liberty -corner $corner $out/$name
  }
  # the SRAMs have a typical view only, and the SDC derates it by 10%
  read_liberty -corner $corner $library/fakeram_256x128.lib
  read_liberty -corner $corner $library/fakeram7_256x32.lib
}

# flat design
read_verilog $netlist(hash_tile)
read_verilog $netlist(giewont_mtb)
if {![link_design giewont_mtb]} { fail "cannot link giewont_mtb" }
set tiles [get_cells -filter "ref_name == hash_tile" *]
if {[llength $tiles] == 0} { fail "no hash_tile instance in $netlist(giewont_mtb)" }
puts "flat timing: [llength $tiles] copies of hash_tile in giewont_mtb, mode $mode"

# A net that crosses a tile's edge is one net in the flat design, but each level's SPEF holds only
# its own half of it. Read level by level, such a net keeps the half of the level read last and
# its far loads see no wire, so both levels are joined into one flat SPEF first.
if {[llength $parasitics] == 2} {
  set flat_spef $out/giewont_mtb_flat.spef
  set start [clock seconds]
  set caught [catch {
    exec $root/scripts/spef_stitch $spef(giewont_mtb) $spef(hash_tile) $flat_spef \
      --instances {*}[lmap tile $tiles { get_full_name $tile }]
  } message]
  puts $message
  if {$caught} { fail "cannot join the parasitics of both levels" }
  puts "flat timing: parasitics joined in [expr {[clock seconds] - $start}] s into $flat_spef"
}

proc read_all_parasitics {} {
  global spef tiles flat_spef
  if {[info exists flat_spef]} {
    read_parasitics $flat_spef 0
    return
  }
  if {$spef(hash_tile) ne "none"} {
    foreach tile $tiles {
      read_parasitics $spef(hash_tile) 0 -path [get_full_name $tile]
    }
  }
  if {$spef(giewont_mtb) ne "none"} {
    read_parasitics $spef(giewont_mtb) 0
  }
}

read_all_parasitics

# constraints
# The flow sets SCAN_EN_FREE so that hold repair covers shift paths, but sign-off holds scan_en in each mode.
unset -nocomplain ::env(SCAN_EN_FREE)
if {[setting FLAT_IDEAL_CLOCKS 0] eq "0"} {
  set ::clock_tree_built 1
}
# The port budgets count from the mean clock arrival at the top's own registers, the figure that
# the chip's tree balances against (doc/integration.rst, Clock). At the top, sign-off and the flow
# see each tile as a block, whose registers that mean leaves out. In the flat netlist the tiles'
# registers are registers too, and the mean that the SDC's at_mean_arrival takes would count them:
# in the second release run that moved the reference later by about 3.4 ps at SS and failed an
# input-port path that sign-off passed. So the SDC is given, in ::top_port_reference, a procedure
# that finds its reference register among the top's registers alone, by the rule of at_mean_arrival:
# the register nearest their mean at every corner. With FLAT_PORT_REFERENCE=all the SDC's own
# at_mean_arrival takes every register, as before.
set reference_group [setting FLAT_PORT_REFERENCE top]
if {$reference_group ni {top all}} { fail "FLAT_PORT_REFERENCE must be top or all" }
proc top_mean_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { return [list -clock $name] }
  set top {}
  set sums {}
  dict for {pin corners} $pins {
    if {[string match u_tile_* [get_full_name $pin]]} continue
    dict set top $pin $corners
    dict for {corner time} $corners { dict lappend sums $corner $time }
  }
  if {![dict size $top]} { fail "no register outside the tiles has a clock arrival of $name" }
  set top_means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $top {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { fail "every register outside the tiles sees $name inverted" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set shown {}
  dict for {corner time} $top_means {
    lappend shown [format "%s %.1f ps (all registers %.1f ps)" $corner [expr {1e12 * $time}] \
      [expr {1e12 * [dict get $means $corner]}]]
  }
  puts [format "flat timing: %s port budgets count from %s, %.1f ps off the mean of the top's %d registers: %s" \
    $name $label [expr {1e12 * $off}] [dict size $top] [join $shown {, }]]
  return [list -clock $name -reference_pin $pin]
}
if {$reference_group eq "top"} {
  set ::top_port_reference top_mean_reference
} else {
  puts "note: the port budgets count from the mean over every register, the tiles' included"
}
set caught [catch { source $sdc } message]
if {$caught} { fail "cannot read $sdc: $message" }

# The SDC sets its loads after the parasitics are read, and OpenSTA times those loads only once the
# parasitics are read again.
read_all_parasitics
if {[llength $parasitics] == 2} {
  check_annotation * 0
} elseif {$parasitics eq "hash_tile"} {
  check_annotation u_tile_* 1
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
} else {
  puts "note: clocks are ideal"
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# slack at each corner
set failures 0
set into [get_pins -of_objects $tiles -filter "direction == input"]
set out_of [get_pins -of_objects $tiles -filter "direction == output"]
foreach corner $corners {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  set setup_total [total_negative_slack -max -scene $corner]
  set hold_total [total_negative_slack -min -scene $corner]
  puts [format "flat timing: %s %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
    $mode $corner $setup $setup_total $hold $hold_total]
  puts [format "FIGURE flat_setup_slack_%s_%s_ps %.1f" $mode $corner $setup]
  puts [format "FIGURE flat_hold_slack_%s_%s_ps %.1f" $mode $corner $hold]
  if {$setup < 0} {
    puts [format "FAIL flat timing: setup slack %.1f ps in %s at %s" $setup $mode $corner]
    incr failures
  }
  if {$hold < 0} {
    puts [format "FAIL flat timing: hold slack %.1f ps in %s at %s" $hold $mode $corner]
    incr failures
  }

  # worst paths anywhere, which need not cross a tile's edge
  report_checks -path_delay min_max -scenes $corner -fields {slew capacitance} -digits 1

  # paths into and out of the tiles
  foreach direction {into out_of} {
    set pins [set $direction]
    puts "flat timing: worst paths [string map {_ { }} $direction] the tiles, $mode $corner"
    report_checks -path_delay max -scenes $corner -through $pins -group_path_count 5 -format end
    report_checks -path_delay min -scenes $corner -through $pins -group_path_count 5 -format end
    report_checks -path_delay min_max -scenes $corner -through $pins -fields {slew capacitance} -digits 1
  }
}

# Clock arrival at every register, tiles included, to show how the top tree meets the tiles' own.
# The latencies come from the port-budget procedures that the SDC sources.
if {[info exists ::clock_tree_built]} {
  set clock [get_name [lindex [all_clocks] 0]]
  lassign [::clock_arrival::measure $clock] clock sinks means
  set registers [llength [all_registers -clock_pins]]
  if {[dict size $sinks] < $registers} {
    puts "FAIL flat timing: $clock reaches [dict size $sinks] of $registers register clock pins in $mode"
    incr failures
  }
  foreach corner $corners {
    set times(top) {}
    set times(tile) {}
    dict for {pin latency} $sinks {
      if {![dict exists $latency $corner]} continue
      set group [expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "top"}]
      lappend times($group) [expr {1e12 * [dict get $latency $corner]}]
    }
    foreach group {top tile} {
      if {![llength $times($group)]} { fail "no $group register has a clock arrival at $corner" }
      set earliest [tcl::mathfunc::min {*}$times($group)]
      set latest [tcl::mathfunc::max {*}$times($group)]
      set mean($group) [expr {[tcl::mathop::+ {*}$times($group)] / [llength $times($group)]}]
      puts [format "flat timing: %s %s, %d %s registers, clock arrival %.1f ps (%.1f to %.1f)" \
        $mode $corner [llength $times($group)] $group $mean($group) $earliest $latest]
    }
    set all [concat $times(top) $times(tile)]
    puts [format "FIGURE flat_clock_skew_%s_%s_ps %.1f" $mode $corner \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts [format "FIGURE flat_tile_minus_top_arrival_%s_%s_ps %.1f" $mode $corner [expr {$mean(tile) - $mean(top)}]]
  }
}

if {$failures} {
  puts "FAIL flat timing: $failures faults in $mode"
  exit 1
}
set left_out {}
if {[llength $parasitics] < 2} { lappend left_out "some parasitics" }
if {![info exists ::clock_tree_built]} { lappend left_out "the clock trees" }
if {[llength $left_out]} {
  puts "PASS flat timing: no negative slack in $mode at [join $corners { and }], without [join $left_out { and }]"
} else {
  puts "PASS flat timing: no negative slack in $mode at [join $corners { and }]"
}
exit 0
