# port registers and their clock offsets, shared by the clock tree step and the ECOs

# registers, latches, clock gates and macros
proc eco_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# registers reached from the ports through logic, as a dict of names
# The reset and the scan enable reach every register and have no port budget, so they are skipped.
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

# the clock gates above a register clock pin, nearest first
proc eco_clock_gates {iterm} {
  set gates {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set iterm [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $gates
}
