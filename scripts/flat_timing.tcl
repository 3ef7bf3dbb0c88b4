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

set root [file normalize [file join [file dirname [info script]] ..]]
set build [setting BUILD $root/build]
set mode [setting FLAT_MODE func]
set corners {SS FF}
set sdc $root/constraints/giewont_mtb_$mode.sdc
foreach file [list $sdc /opt/signoff/sdc.tcl] {
  if {![file readable $file]} { fail "missing $file" }
}

# netlists
set netlist(hash_tile) [setting FLAT_TILE_NETLIST $build/hash_tile/results/asap7/hash_tile/base/6_final.v]
set netlist(giewont_mtb) [setting FLAT_TOP_NETLIST $build/giewont_mtb/results/asap7/giewont_mtb/base/6_final.v]
foreach level {hash_tile giewont_mtb} {
  if {![file readable $netlist($level)]} { fail "missing netlist $netlist($level)" }
}

# Parasitics are signoff's own extraction at each corner, or else the flow's one SPEF for both.
set parasitics [expr {[setting FLAT_PARASITICS spef] ne "none"}]
foreach level {hash_tile giewont_mtb} {
  foreach corner $corners {
    set spef($level,$corner) ""
    if {!$parasitics} continue
    set extracted $build/signoff/$level/parasitics/$corner.spef
    set flow $build/$level/results/asap7/$level/base/6_final.spef
    set variable FLAT_[string toupper $level]_SPEF_$corner
    if {[info exists ::env($variable)]} {
      set spef($level,$corner) $::env($variable)
    } elseif {[file readable $extracted]} {
      set spef($level,$corner) $extracted
    } else {
      set spef($level,$corner) $flow
      puts "note: $level at $corner takes the flow's $flow"
    }
    if {![file readable $spef($level,$corner)]} { fail "missing parasitics $spef($level,$corner)" }
  }
}
if {!$parasitics} {
  puts "note: no parasitics are read, so wires count as zero"
}

# libraries
suppress_msg 1111 1140 1212
define_corners {*}$corners
set library [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach corner $corners {
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $library/asap7sc7p5t_[format $group $flavor $corner]
    }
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

proc read_one_spef {corner file args} {
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} [exec head -c 4096 $file] -> divider
  sta::set_path_divider $divider
  if {[catch { read_spef -corner $corner {*}$args $file } message]} {
    fail "cannot read $file: $message"
  }
  sta::set_path_divider /
}

proc read_parasitics {} {
  global spef corners tiles
  foreach corner $corners {
    foreach tile $tiles {
      read_one_spef $corner $spef(hash_tile,$corner) -path [get_full_name $tile]
    }
    read_one_spef $corner $spef(giewont_mtb,$corner)
  }
}

if {$parasitics} { read_parasitics }

# constraints
# The flow sets SCAN_EN_FREE so that hold repair covers shift paths, but sign-off holds scan_en in each mode.
unset -nocomplain ::env(SCAN_EN_FREE)
if {[setting FLAT_IDEAL_CLOCKS 0] eq "0"} {
  set ::clock_tree_built 1
}
if {[catch { source $sdc } message]} { fail "cannot read $sdc: $message" }

# The SDC sets its loads after the parasitics are read, and OpenSTA times those loads only once the
# parasitics are read again.
if {$parasitics} {
  read_parasitics

  # A net that crosses a tile edge keeps only the parasitics of its driver's level, so it counts as
  # partly annotated. Only a loaded net with no parasitics at all is a fault.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set first [string first "unannotated drivers." $annotation]
  set second [string first "partially unannotated drivers." $annotation]
  if {$first < 0 || $second < 0 || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
  }
  set listed [string range $annotation [expr {$first + 20}] [expr {[string last Found $annotation $second] - 1}]]
  set missing {}
  foreach name [split [string trim $listed] \n] {
    if {[llength $missing] >= 20} break
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin]} continue
    set nets [get_nets -quiet -of_objects $pin]
    if {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
      lappend missing [string trim $name]
    }
  }
  if {[llength $missing]} {
    fail "no parasitics on loaded nets such as [join [lrange $missing 0 4] {, }]"
  }
  puts "flat timing: every loaded net has parasitics, $partial drivers cross a tile edge or are partly annotated"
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
# The latencies come from the port-budget helper that the SDC sources.
if {[info exists ::clock_tree_built]} {
  set clock [get_name [lindex [all_clocks] 0]]
  lassign [::clock_arrival::measure $clock] clock sinks means
  foreach corner $corners {
    set times(top) {}
    set times(tile) {}
    dict for {pin latency} $sinks {
      if {![dict exists $latency $corner]} continue
      set group [expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "top"}]
      lappend times($group) [expr {1e12 * [dict get $latency $corner]}]
    }
    foreach group {top tile} {
      if {![llength $times($group)]} continue
      set earliest [tcl::mathfunc::min {*}$times($group)]
      set latest [tcl::mathfunc::max {*}$times($group)]
      set mean [expr {[tcl::mathop::+ {*}$times($group)] / [llength $times($group)]}]
      puts [format "flat timing: %s %s, %d %s registers, clock arrival %.1f ps (%.1f to %.1f)" \
        $mode $corner [llength $times($group)] $group $mean $earliest $latest]
    }
    set all [concat $times(top) $times(tile)]
    puts [format "FIGURE flat_clock_skew_%s_%s_ps %.1f" $mode $corner \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
}

if {$failures} {
  puts "FAIL flat timing: $failures negative slacks in $mode"
  exit 1
}
puts "PASS flat timing: no negative slack in $mode at [join $corners { and }]"
exit 0
