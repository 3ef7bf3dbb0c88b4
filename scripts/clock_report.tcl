proc fail {message} {
  puts "FAIL clock report: $message"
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
set build [setting BUILD $root/build]
set level [setting CLOCK_LEVEL hash_tile]
if {$level ni {hash_tile giewont_mtb}} { fail "CLOCK_LEVEL must be hash_tile or giewont_mtb" }
set results $build/$level/results/asap7/$level/base
set final [readable [setting CLOCK_ODB $results/6_final.odb]]
set placed [readable [setting CLOCK_PLACED_ODB $results/3_place.odb]]
set sdc [readable $root/constraints/${level}_func.sdc]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corners {SS FF}

# placed utilization, taps included and fill left out
set placed_db [odb::dbDatabase_create]
if {[catch { odb::read_db $placed_db $placed } message]} { fail "cannot read $placed: $message" }
set block [[$placed_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDatabase_destroy $placed_db
if {$core_area <= 0} { fail "no core area in $placed" }
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0} { fail "the macros fill the core of $placed" }
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "clock report: %s placed, %.1f um2 of cells in %.1f um2 of core outside the macros, %.2f%%" \
  $level $cell_area $free_area $utilization]
puts [format "FIGURE placed_utilization_pct %.2f" $utilization]
if {$macro_area > 0} {
  set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "clock report: %s placed with %.1f um2 of macros in %.1f um2 of core, %.2f%%" \
    $level $macro_area $core_area $with_macros]
  puts [format "FIGURE placed_utilization_with_macros_pct %.2f" $with_macros]
}

# libraries, the top's macros by their views
suppress_message STA 1212
suppress_message STA 1111
define_corners {*}$corners
set view(SS) slow
set view(FF) fast
foreach corner $corners {
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor $corner]
    }
  }
  if {$level eq "giewont_mtb"} {
    read_liberty -corner $corner [readable [setting CLOCK_TILE_VIEWS $build/hash_tile/views]/hash_tile_$view($corner).lib]
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  }
}
if {[catch { read_db $final } message]} { fail "cannot read $final: $message" }

# Parasitics are signoff's extraction at each corner, or else the flow's SPEF. A database without
# routing can be estimated from placement instead.
set parasitics [setting CLOCK_PARASITICS spef]
if {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement"
} else {
  foreach corner $corners {
    set spef $build/signoff/$level/parasitics/$corner.spef
    if {![file readable $spef]} {
      set spef [readable $results/6_final.spef]
      puts "note: $level at $corner takes the flow's $spef"
    }
    if {[catch { read_spef -corner $corner $spef } message]} { fail "cannot read $spef: $message" }
  }
}

# constraints of the functional mode, with the tree built
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
if {[catch { source $sdc } message]} { fail "cannot read $sdc: $message" }
set_propagated_clock [all_clocks]

# Register latencies come from the port-budget helper that the SDC sources. Each is the mean of
# the early and late arrival at the register's clock pin.
lassign [::clock_arrival::measure core_clk] clock sinks means
if {![dict size $sinks]} { fail "core_clk reaches no register in $final" }
foreach corner $corners {
  set times {}
  dict for {pin latency} $sinks {
    if {[dict exists $latency $corner]} { lappend times [expr {1e12 * [dict get $latency $corner]}] }
  }
  if {![llength $times]} { fail "no latency at $corner" }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {1e12 * [dict get $means $corner]}]
  puts [format "clock report: %s %s, %d registers, insertion delay %.1f ps (%.1f to %.1f), skew %.1f ps" \
    $level $corner [llength $times] $mean $earliest $latest [expr {$latest - $earliest}]]
  puts [format "FIGURE insertion_delay_%s_ps %.1f" $corner $mean]
  puts [format "FIGURE skew_%s_ps %.1f" $corner [expr {$latest - $earliest}]]
}

# clock pins of the macros, against the mean of the registers
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk CLK}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set line [format "clock report: %-14s %-16s" [$inst getName] [[$inst getMaster] getName]]
    if {![dict exists $arrival $clock]} {
      puts "$line  no $clock arrives"
      continue
    }
    foreach corner $corners {
      if {![dict exists $arrival $clock $corner]} continue
      set time [expr {1e12 * [dict get $arrival $clock $corner]}]
      append line [format "  %s %.1f ps (%+.1f)" $corner $time [expr {$time - 1e12 * [dict get $means $corner]}]]
    }
    puts $line
  }
}
exit 0
