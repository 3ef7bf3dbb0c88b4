# registers on trunk nets
# The tree builder leaves a few registers on a net that also drives the next level's clock buffers.
# Such a register sees the trunk's slew: on the routed top of the closure pass's first build,
# u_reset_sync.rst_meta_n hung on a net with ten BUFx12 loads and had 141.0 ps of clock slew at TT,
# against sign-off's 60 ps. It sits by rst_n in the channel at the north edge, 74 um from the net's
# driver in the spine, and every leaf is as far. After the tree, each register on such a net moves to
# the leaf net within TOP_PORT_CLOCK_RADIUS um, under the same clock gates, whose sinks sit nearest
# the mean arrival at both corners. A register that no leaf serves gets a clock buffer of its own
# (TOP_CLOCK_ROOT) beside the trunk's driver, which then drives its wire alone.
source $::env(TOP_SCRIPTS)/top_eco_ports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(TOP_PORT_CLOCK_RADIUS) * $dbu}]
set corners {slow fast}

# a clock buffer or inverter that drives more of the tree, which a dummy load does not
proc trunk_buffer_load {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 1 }
  }
  return 0
}

proc trunk_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# clock nets of the registers, each a trunk or a leaf
set trunks {}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![trunk_register $inst]} continue
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} continue
  set net [$clock_iterm getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $trunks $name] || [dict exists $leaf_nets $name]} continue
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [trunk_buffer_load $iterm]} { set trunk 1; break }
  }
  if {$trunk} { dict set trunks $name 1 } else { dict set leaf_nets $name 1 }
}

if {[dict size $trunks]} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  foreach corner $corners {
    set mean($corner) [mean_clock_arrival core_clk $corner]
  }

  # leaf nets with their sinks' places and offsets from the mean
  set leaves {}
  dict for {pin times} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $leaf_nets [$net getName]]} continue
    set values {}
    foreach corner $corners {
      lappend values [expr {[sta::time_sta_ui [dict get $times $corner]] - $mean($corner)}]
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend leaves [$net getName] [list $x $y {*}$values]
  }

  set moved 0
  set buffered 0
  set left 0
  dict for {trunk_name flag} $trunks {
    set trunk [$block findNet $trunk_name]
    foreach clock_iterm [$trunk getITerms] {
      set inst [$clock_iterm getInst]
      if {[[$clock_iterm getMTerm] getName] ne "CLK" || ![trunk_register $inst]} continue
      set gates [eco_clock_gates $clock_iterm]
      lassign [$clock_iterm getAvgXY] found x y
      set best ""
      set best_score inf
      dict for {net_name sinks} $leaves {
        set near 0
        set sums [lrepeat [llength $corners] 0.0]
        foreach sink $sinks {
          lassign $sink sx sy
          if {abs($sx - $x) <= $radius && abs($sy - $y) <= $radius} { set near 1 }
          set sums [lmap sum $sums value [lrange $sink 2 end] { expr {$sum + $value} }]
        }
        if {!$near} continue
        set score [tcl::mathfunc::max {*}[lmap sum $sums { expr {abs($sum / [llength $sinks])} }]]
        if {$score >= $best_score} continue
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
      if {$best eq ""} {
        set driver [$trunk getFirstOutput]
        if {$driver eq "NULL"} {
          incr left
          puts "trunk sinks: [$inst getName] on $trunk_name, no leaf within $::env(TOP_PORT_CLOCK_RADIUS) um serves, and the net has no driver"
          continue
        }
        lassign [$driver getAvgXY] found dx dy
        set name trunk_sink_$buffered
        insert_buffer -buffer_cell $::env(TOP_CLOCK_ROOT) -net [get_nets $trunk_name] \
          -load_pins [get_pins [$inst getName]/CLK] -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
          -buffer_name $name -net_name $name
        incr buffered
        puts [format "trunk sinks: %s on %s, no leaf within %s um serves, behind %s at (%.1f, %.1f) um" [$inst getName] \
          $trunk_name $::env(TOP_PORT_CLOCK_RADIUS) $name [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
        continue
      }
      $clock_iterm disconnect
      $clock_iterm connect $best
      incr moved
      puts [format "trunk sinks: %s from %s to %s (sinks about %.1f ps from the mean)" [$inst getName] \
        $trunk_name [$best getName] $best_score]
    }
  }
  puts "trunk sinks: [dict size $trunks] trunk nets with registers, $moved registers moved, $buffered behind a buffer of their own, $left left"
} else {
  puts "trunk sinks: no register on a trunk net"
}
