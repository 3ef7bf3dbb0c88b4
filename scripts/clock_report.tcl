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
source $root/scripts/parasitics.tcl
set level [setting CLOCK_LEVEL hash_tile]
if {$level ni {hash_tile giewont_mtb}} { fail "CLOCK_LEVEL must be hash_tile or giewont_mtb" }
set work(hash_tile) [setting TILE_WORK $root/build/hash_tile]
set work(giewont_mtb) [setting TOP_WORK $root/build/giewont_mtb]
set checked(hash_tile) [setting TILE_SIGNOFF $root/build/signoff/hash_tile]
set checked(giewont_mtb) [setting TOP_SIGNOFF $root/build/signoff/giewont_mtb]
set results $work($level)/results/asap7/$level/base
set sdc [readable $root/constraints/${level}_func.sdc]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corners {SS FF}

# database and parasitics
# Sign-off's own layout and extraction are taken when sign-off ran on the flow's final database, and
# the flow's otherwise. The two are never mixed, because sign-off renames some nets.
set flow_odb $results/6_final.odb
if {[info exists ::env(CLOCK_ODB)]} {
  set database [readable $::env(CLOCK_ODB)]
  foreach corner $corners { set spef($corner) [setting CLOCK_SPEF none] }
} elseif {[from_signoff $checked($level) $flow_odb]} {
  set database [readable $checked($level)/layout/final.odb]
  foreach corner $corners { set spef($corner) $checked($level)/parasitics/$corner.spef }
} else {
  set database [readable $flow_odb]
  foreach corner $corners { set spef($corner) $results/6_final.spef }
}
foreach corner $corners {
  if {$spef($corner) ne "none"} { readable $spef($corner) }
}
puts "clock report: $level on $database"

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
    set views [setting TILE_VIEWS $work(hash_tile)/views]
    read_liberty -corner $corner [readable $views/hash_tile_$view($corner).lib]
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  }
}
if {[catch { read_db $database } message]} { fail "cannot read $database: $message" }
if {[ord::get_db_block] eq "NULL" || [[ord::get_db_block] getName] ne $level} {
  fail "$database holds no block named $level"
}

# A database without routing can be estimated from placement instead, with CLOCK_SPEF=none.
foreach corner $corners {
  if {$spef($corner) eq "none"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
    break
  }
  read_parasitics $spef($corner) 1 -corner $corner
}
if {$spef(SS) ne "none"} { check_annotation }

# constraints of the functional mode, with the tree built
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
if {[catch { source $sdc } message]} { fail "cannot read $sdc: $message" }
set_propagated_clock [all_clocks]

# Register latencies come from the port-budget procedures that the SDC sources. Each is the mean of
# the early and late arrival at the register's clock pin, and macros are left out.
lassign [::clock_arrival::measure core_clk] clock sinks means
if {![dict size $sinks]} { fail "core_clk reaches no register in $database" }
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
  puts [format "FIGURE %s_insertion_delay_%s_ps %.1f" $level $corner $mean]
  puts [format "FIGURE %s_skew_%s_ps %.1f" $level $corner [expr {$latest - $earliest}]]
}

# With CLOCK_PORTS=1, not set by make check-clocks, the arrivals at the port registers follow: the
# registers that the stream inputs reach and those that drive the stream outputs, for the integration
# notes' clock table.
if {[setting CLOCK_PORTS 0] eq "1" && $level eq "giewont_mtb"} {
  set by_instance {}
  dict for {pin latency} $sinks {
    set name [string map {\\ {}} [get_full_name $pin]]
    dict set by_instance [string range $name 0 [expr {[string last / $name] - 1}]] $latency
  }
  # registers reached through logic from the stream ports, by a walk over the database's nets
  proc port_registers {block names direction} {
    set todo {}
    foreach port [$block getBTerms] {
      set name [$port getName]
      foreach pattern $names {
        if {[string match $pattern $name] && [$port getNet] ne "NULL"} { lappend todo [$port getNet] }
      }
    }
    if {[llength $todo] < 3} { fail "the $direction stream ports are missing" }
    set seen {}
    set found {}
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {($direction eq "input") == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
          lappend found [$inst getName]
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} continue
          if {($direction eq "input") == [$other isOutputSignal]} { lappend todo $next }
        }
      }
    }
    return $found
  }
  foreach {group ports} {input {in_valid in_data* out_ready} output {in_ready out_valid out_data*}} {
    set registers {}
    foreach instance [port_registers [ord::get_db_block] $ports $group] {
      set instance [string map {\\ {}} $instance]
      if {[dict exists $by_instance $instance]} { dict set registers $instance [dict get $by_instance $instance] }
    }
    if {![dict size $registers]} { fail "no register at the $group stream ports" }
    foreach corner $corners {
      set times {}
      dict for {instance latency} $registers {
        if {[dict exists $latency $corner]} { lappend times [expr {1e12 * [dict get $latency $corner]}] }
      }
      if {![llength $times]} { fail "no $group port register has a latency at $corner" }
      puts [format "clock report: %s %s port registers at %s, %d, mean %.1f ps (%.1f to %.1f), register mean %.1f ps" \
        $level $group $corner [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {1e12 * [dict get $means $corner]}]]
    }
  }
}

# macro clock pins
# Every SRAM hangs on the register tree. Either the net at its clock pin also clocks standard cells,
# or the pin has a buffer of its own whose input net also drives a leaf buffer, whose net, or the net
# of the align buffer below it, clocks standard cells (flow/giewont_mtb/post_cts.tcl hangs each SRAM
# that way, beside the leaf nearest to it). A separate macro tree fails both.
# A tile's pin runs early by the tile's own insertion delay, which flat timing judges.
proc register_sinks {net} {
  set cells 0
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "INPUT" && [[$other getMTerm] getSigType] eq "CLOCK"
        && ![[[$other getInst] getMaster] isBlock]} {
      incr cells
    }
  }
  return $cells
}
# the input net of the cell that drives net, if that cell is a buffer that drives net alone
proc own_buffer_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} { return "" }
  if {[llength [$net getITerms]] != 2} { return "" }
  set cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
  if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} { return "" }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
# whether net reaches standard cells' clock pins through at most depth cells: the leaf buffer and the
# align buffer below it (flow/scripts/top_clock_align.tcl)
proc drives_leaf {net {depth 2}} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
      if {[register_sinks [$out getNet]]} { return 1 }
      if {$depth > 1 && [drives_leaf [$out getNet] [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}
set failures 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk CLK}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set line [format "clock report: %-24s %-16s" [$inst getName] [$master getName]]
    if {![dict exists $arrival $clock]} {
      append line "  no $clock arrives"
    } else {
      foreach corner $corners {
        if {![dict exists $arrival $clock $corner]} continue
        set time [expr {1e12 * [dict get $arrival $clock $corner]}]
        append line [format "  %s %.1f ps (%+.1f)" $corner $time [expr {$time - 1e12 * [dict get $means $corner]}]]
      }
    }
    puts $line
    if {![string match fakeram* [$master getName]]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [register_sinks $net]} continue
    if {$net ne "NULL"} {
      set parent [own_buffer_input $net]
      if {$parent ne "" && [drives_leaf $parent]} {
        puts "clock report: [$inst getName] behind its own buffer on [$parent getName], beside a register leaf"
        continue
      }
    }
    set name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
    puts "FAIL clock report: [$inst getName] is off the register tree, its $name clocks no standard cell and its buffer hangs beside no register leaf"
    incr failures
  }
}

if {$failures} {
  puts "FAIL clock report: $failures of the SRAMs of $level are off the register tree"
  exit 1
}
puts "PASS clock report: $level"
exit 0
