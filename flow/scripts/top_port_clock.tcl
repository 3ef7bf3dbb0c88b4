source $::env(TOP_SCRIPTS)/top_eco_ports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band $::env(TOP_PORT_CLOCK_BAND)
if {[info exists ::port_clock_band]} {
  set band $::port_clock_band
}
set radius [expr {$::env(TOP_PORT_CLOCK_RADIUS) * $dbu}]
set corners {slow fast}
set registers [eco_port_registers $block]
if {![info exists ::port_clock_parasitics]} {
  set ::port_clock_parasitics {-placement}
}
if {![info exists ::port_clock_buffers]} {
  set ::port_clock_buffers 1
}
if {![info exists ::port_clock_passes]} {
  set ::port_clock_passes 3
}
set leaf_limit $::env(TOP_PORT_CLOCK_LEAF_SINKS)

# Sign-off holds every register on a port path within a band around the mean arrival at each corner.
# A port register outside the narrower band here moves to the leaf net nearby, under the same clock
# gates, whose sinks sit nearest the mean at both corners. One that is early at both corners and that
# no leaf serves gets a buffer of its own ahead of its clock pin.
for {set pass 0} {$pass < $::port_clock_passes} {incr pass} {
  # "none" keeps the parasitics already estimated
  if {$::port_clock_parasitics ne "none"} {
    estimate_parasitics {*}$::port_clock_parasitics
  }
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  foreach corner $corners {
    set mean($corner) [mean_clock_arrival core_clk $corner]
  }

  # leaf nets with their sinks' offsets from the mean
  set leaves {}
  set offsets {}
  dict for {pin times} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    set values {}
    foreach corner $corners {
      lappend values [expr {[sta::time_sta_ui [dict get $times $corner]] - $mean($corner)}]
    }
    dict set offsets [[$iterm getInst] getName] $values
    lassign [$iterm getAvgXY] found x y
    dict lappend leaves [[$iterm getNet] getName] [list $x $y {*}$values]
  }

  set sink_count [dict map {net_name sinks} $leaves { llength $sinks }]

  set moves 0
  set hoisted {}
  set outside 0
  set index 0
  dict for {name flag} $registers {
    if {![dict exists $offsets $name]} continue
    set values [dict get $offsets $name]
    set worst [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]]
    if {$worst <= $band} continue
    incr outside

    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set old_net [$clock_iterm getNet]
    set gates [eco_clock_gates $clock_iterm]
    lassign [$clock_iterm getAvgXY] found x y

    # A register given a buffer of its own on the placement estimate that the routes show late
    # goes back to the buffer's input.
    set late [expr {[tcl::mathfunc::min {*}$values] > 0}]
    set driver [$old_net getFirstOutput]
    if {$late && $driver ne "NULL" && [string match port_clock_* [[$driver getInst] getName]]
        && [llength [$old_net getITerms]] == 2} {
      set buffer [$driver getInst]
      set parent [[$buffer findITerm A] getNet]
      $clock_iterm disconnect
      $clock_iterm connect $parent
      dict unset leaves [$old_net getName]
      puts [format "port clock: %s (%s ps) leaves %s for %s" $name \
        [join [lmap value $values { format %+.1f $value }] " and "] [$buffer getName] [$parent getName]]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      incr moves
      continue
    }

    set best ""
    set best_score $worst
    dict for {net_name sinks} $leaves {
      if {$net_name eq [$old_net getName] || [dict get $sink_count $net_name] >= $leaf_limit} continue
      set near 0
      set sums [lrepeat [llength $corners] 0.0]
      foreach sink $sinks {
        lassign $sink sx sy
        if {abs($sx - $x) <= $radius && abs($sy - $y) <= $radius} { set near 1 }
        set sums [lmap sum $sums value [lrange $sink 2 end] { expr {$sum + $value} }]
      }
      if {!$near} continue
      set score [tcl::mathfunc::max {*}[lmap sum $sums { expr {abs($sum / [llength $sinks])} }]]
      if {$score >= $best_score || $score > $band} continue
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
      set sink_iterm ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set sink_iterm $iterm; break }
      }
      if {$sink_iterm eq "" || [eco_clock_gates $sink_iterm] ne $gates} continue
      set best $net
      set best_score $score
    }

    if {$best ne ""} {
      $clock_iterm disconnect
      $clock_iterm connect $best
      dict incr sink_count [$best getName]
      if {[dict exists $sink_count [$old_net getName]]} {
        dict incr sink_count [$old_net getName] -1
      }
      incr moves
      puts [format "port clock: %s from %s (%s ps) to %s (about %.1f ps)" $name [$old_net getName] \
        [join [lmap value $values { format %+.1f $value }] " and "] [$best getName] $best_score]
    } elseif {$::port_clock_buffers && [tcl::mathfunc::max {*}$values] < 0} {
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      insert_buffer -buffer_cell $::env(TOP_PORT_CLOCK_BUFFER) -net [get_nets [$old_net getName]] \
        -load_pins [get_pins $name/CLK] -location $location \
        -buffer_name port_clock_${pass}_$index -net_name port_clock_${pass}_$index
      incr index
      incr moves
      puts [format "port clock: %s (%s ps) behind a buffer of its own" $name [join [lmap value $values { format %+.1f $value }] " and "]]
    } elseif {$late && [llength $gates] && ![dict exists $hoisted [lindex $gates 0]]} {
      # A late register behind a clock gate that no leaf serves moves with the whole gate: the gate
      # goes up to the net that drives its clock buffer, one buffer earlier.
      set gate [lindex $gates 0]
      dict set hoisted $gate 1
      set gate_pin [[$block findInst $gate] findITerm CLK]
      set gate_net [$gate_pin getNet]
      set driver [$gate_net getFirstOutput]
      set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
      if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]
          || [$buffer getName] eq "clock_root"} {
        puts [format "port clock: %s (%s ps), no leaf within %s um serves and its gate %s hangs from no buffer" \
          $name [join [lmap value $values { format %+.1f $value }] " and "] $::env(TOP_PORT_CLOCK_RADIUS) $gate]
        continue
      }
      set parent [[$buffer findITerm A] getNet]
      $gate_pin disconnect
      $gate_pin connect $parent
      incr moves
      puts [format "port clock: %s (%s ps), gate %s from %s to %s" $name \
        [join [lmap value $values { format %+.1f $value }] " and "] $gate [$gate_net getName] [$parent getName]]
      if {[llength [$gate_net getITerms]] == 1} {
        dict unset leaves [$gate_net getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $gate_net
      }
    } else {
      puts [format "port clock: %s (%s ps), no leaf within %s um serves" $name \
        [join [lmap value $values { format %+.1f $value }] " and "] $::env(TOP_PORT_CLOCK_RADIUS)]
    }
  }
  puts [format "port clock: pass %d, %d of %d port registers outside %s ps, %d moved" \
    $pass $outside [dict size $registers] $band $moves]
  if {$moves == 0} break
}
