# Port registers and their clock arrivals, for the ECOs on the routed top
#
# Sign-off holds the clock arrival of each register at the ports within a band around the mean
# clock arrival at SS. Sourced by the ECOs' timing sessions (flow/scripts/top_eco_vt_run.tcl and
# flow/scripts/top_eco_route_run.tcl), after the constraints are read.

# whether an instance starts or ends timing paths (a register, a latch, a clock gate or a macro)
proc eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# The registers at the ports, forward from the inputs and back from the outputs through the logic
# between them, as a dict of instance names. The reset and the scan enable reach every register,
# and sign-off gives them no budget.
proc eco_port_registers {block} {
  set registers {}
  set todo {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match rst_n* [$port getName]] || [string match scan_en* [$port getName]]} continue
    lappend todo [list $net [$port getIoType]]
  }
  set seen {}
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] net direction
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName],$direction]} continue
    dict set seen [$net getName],$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "INPUT" && [$iterm isOutputSignal]} continue
      if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      if {[eco_is_register $inst]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
        if {($direction eq "INPUT") == [$other isOutputSignal]} {
          lappend todo [list $next $direction]
        }
      }
    }
  }
  return $registers
}

# each port register's clock arrival at SS less the mean, in ps
proc eco_port_offsets {registers} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set mean [mean_clock_arrival core_clk slow]
  set offsets {}
  dict for {name flag} $registers {
    set pin [get_pins -quiet "$name/CLK"]
    if {$pin eq "" || ![dict exists $latencies $pin slow]} continue
    dict set offsets $name [expr {[sta::time_sta_ui [dict get $latencies $pin slow]] - $mean}]
  }
  return $offsets
}

proc eco_worst_offset {offsets} {
  set worst 0
  dict for {name offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}
