proc fail {message} {
  puts "FAIL handoff read-back: $message"
  exit 1
}

proc readable {file} {
  if {![file readable $file]} { fail "missing $file" }
  return $file
}

set from $::env(HANDOFF_PORTS_FROM)
set corner $::env(HANDOFF_CORNER)
set slews $::env(HANDOFF_PORT_SLEWS)
set design giewont_mtb

# The layout session writes the routed top's arcs, and the views session compares its own with them.
if {$from eq "layout"} {
  # routed top as sign-off timed it
  unset -nocomplain ::env(SCAN_EN_FREE)
  source [file dirname [info script]]/handoff_libraries.tcl
  read_libraries $::env([dict get {SS SLOW FF FAST TT TYPICAL} $corner]_LIB_FILES)
  read_db [readable $::env(HANDOFF_ODB)]

  # the slews are set below, and clk stays undriven as in the views
  proc ::set_driving_cell {args} {}
  if {[catch { source [readable $::env(HANDOFF_SDC_INPUT)] } message]} {
    fail "cannot read $::env(HANDOFF_SDC_INPUT): $message"
  }
  # OpenSTA times a load set after the parasitics only once they are read again
  proc read_parasitics {} {
    set spef [readable $::env(HANDOFF_SPEF)]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
  read_parasitics
  report_parasitic_annotation
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  set clock [lindex [all_clocks] 0]
  set period [get_property $clock period]
} elseif {$from eq "views"} {
  # one instance of the block, with the ports of its netlist
  set channel [open [readable $::env(HANDOFF_NETLIST)]]
  set head [read $channel 65536]
  close $channel
  if {![regexp "module $design \\((\[^;\]*)\\);(.*)" $head -> names body]} {
    fail "no module $design header in $::env(HANDOFF_NETLIST)"
  }
  set declarations {}
  set connections {}
  foreach name [split [string map {\n {} " " {}} $names] ,] {
    if {![regexp -line "^\\s*(input|output)\\s+(\\\[\\d+:\\d+\\\]\\s+)?$name;" $body declaration]} {
      fail "no declaration of port $name in $::env(HANDOFF_NETLIST)"
    }
    lappend declarations [string trim $declaration]
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(HANDOFF_WRAPPER)
  set channel [open $wrapper w]
  puts $channel "module ${design}_wrapper ([join [split $names \n] {}]);"
  puts $channel "  [join $declarations "\n  "]"
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  read_lef [readable $::env(TECH_LEF)]
  read_lef [readable $::env(HANDOFF_LEF)]
  read_liberty [readable $::env(HANDOFF_LIB)]
  read_verilog $wrapper
  if {[catch { link_design ${design}_wrapper } message]} {
    fail "cannot link ${design}_wrapper: $message"
  }

  # every port in the abstract and the timing view
  set master [[ord::get_db] findMaster $design]
  set cell [sta::find_liberty_cell $design]
  if {$master eq "NULL" || $cell eq "NULL"} { fail "no $design in the LEF or the Liberty" }
  # write_timing_model gives the supply pins as plain inputs, so the LEF's supply pins are left out of both
  set lef_pins {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      lappend lef_pins [$term getName]
    }
  }
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$design]] {
    if {![$pin is_bus] && [get_name $pin] ni $supplies} { lappend lib_pins [get_name $pin] }
  }
  set ports [lmap port [get_ports *] { get_full_name $port }]
  foreach {what pins} [list LEF $lef_pins Liberty $lib_pins] {
    set missing [lmap port $ports { if {$port in $pins} continue; set port }]
    set extra [lmap pin $pins { if {$pin in $ports} continue; set pin }]
    if {[llength $missing]} { fail "the $what view lacks [llength $missing] pins of the netlist: [lrange $missing 0 4]" }
    if {[llength $extra]} { fail "the $what view has [llength $extra] pins that the netlist lacks: [lrange $extra 0 4]" }
  }
  puts "handoff read-back: [llength $ports] ports in the netlist, the LEF and the Liberty"

  set reference [open [readable $::env(HANDOFF_REFERENCE)]]
  set period {}
  set expected {}
  foreach line [split [read $reference] \n] {
    if {$line eq ""} continue
    if {[llength $line] == 2 && [lindex $line 0] eq "period"} {
      set period [lindex $line 1]
    } elseif {[llength $line] == 5 && [string is double -strict [lindex $line 4]]} {
      dict set expected [lrange $line 0 3] [lindex $line 4]
    } else {
      fail "cannot read '$line' in $::env(HANDOFF_REFERENCE)"
    }
  }
  close $reference
  if {$period eq "" || ![dict size $expected]} { fail "$::env(HANDOFF_REFERENCE) holds no arcs" }
  create_clock -name block_clk -period $period [get_ports clk]
  set clock [get_clocks block_clk]

  # With an ideal clock OpenSTA takes a macro's clock tree delay off its checks, so as to keep the
  # ideal edge at the registers inside. The views count from the pin, as a propagated clock does.
  set_propagated_clock $clock

  # The arcs hold no derates: the reader's cell derates give the block's own OCV on them, as a
  # chip's SDC does for each instance.
  set derates $::env(HANDOFF_VIEW_DERATES)
  if {[llength $derates] != 2 || ![string is double -strict [lindex $derates 0]] || ![string is double -strict [lindex $derates 1]]} {
    fail "HANDOFF_VIEW_DERATES must be an early and a late derate, not '$derates'"
  }
  set_timing_derate -early -cell_delay [lindex $derates 0] [get_cells u_block]
  set_timing_derate -late -cell_delay [lindex $derates 1] [get_cells u_block]
} else {
  fail "HANDOFF_PORTS_FROM must be layout or views"
}

# Both sessions time the stream ports with the same boundary: zero external delays, fixed input
# slews, fixed loads, clk undriven and no clock uncertainty.
set inputs [get_ports $::env(HANDOFF_INPUTS)]
set outputs [get_ports $::env(HANDOFF_OUTPUTS)]
if {![llength $inputs] || ![llength $outputs]} { fail "no stream ports" }
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# arcs
# With zero delays, a setup slack s at an input stands for a setup time of the period less s, a hold
# slack for the negated hold time, and an output's slacks give its latest and earliest clock-to-output.
set arcs {}
foreach slew $slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    foreach transition {rise fall} {
      dict set arcs [list setup [get_full_name $port] $transition ${slew}ps] \
        [expr {$period - [get_property $port slack_max_$transition]}]
      dict set arcs [list hold [get_full_name $port] $transition ${slew}ps] \
        [expr {-[get_property $port slack_min_$transition]}]
    }
  }
}
foreach load $::env(HANDOFF_LOADS) {
  set_load $load $outputs
  if {$from eq "layout"} { read_parasitics }
  foreach port $outputs {
    foreach transition {rise fall} {
      dict set arcs [list clock_to_output_max [get_full_name $port] $transition ${load}fF] \
        [expr {$period - [get_property $port slack_max_$transition]}]
      dict set arcs [list clock_to_output_min [get_full_name $port] $transition ${load}fF] \
        [get_property $port slack_min_$transition]
    }
  }
}

if {$from eq "layout"} {
  set channel [open $::env(HANDOFF_REFERENCE) w]
  puts $channel "period $period"
  dict for {key value} $arcs {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no timed path for [join $key { }] in the routed top"
    }
    puts $channel "$key [format %.3f $value]"
  }
  close $channel
  puts "handoff read-back: [dict size $arcs] arcs of the routed top at $corner"
  exit 0
}

# comparison
# The views carry one clock-to-output arc, the latest, so the earliest is reported and not judged.
set tolerance $::env(HANDOFF_TOLERANCE_PS)
set failures 0
set worst {}
dict for {key value} $expected {
  if {![dict exists $arcs $key]} { fail "the read-back has no [join $key { }]" }
  set measured [dict get $arcs $key]
  if {![string is double -strict $measured] || abs($measured) > 1e6} {
    puts "FAIL handoff read-back: no arc for [join $key { }] at $corner"
    incr failures
    continue
  }
  set kind [lindex $key 0]
  set group "$kind [lindex $key 3]"
  set difference [expr {$measured - $value}]
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference [lindex $key 1] [lindex $key 2] $value $measured]
  }
  if {$kind ne "clock_to_output_min" && abs($difference) > $tolerance} {
    puts [format "FAIL handoff read-back: %s %s %s at %s, view %.2f ps, routed top %.2f ps" \
      $kind [lindex $key 1] [lindex $key 2] $corner $measured $value]
    incr failures
  }
}
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] difference port transition value measured
  puts [format "handoff read-back: %s %s worst %s %s, view %.2f ps, routed top %.2f ps, %+.2f ps" \
    $corner $group $port $transition $measured $value $difference]
  puts [format "FIGURE handoff_%s_%s_ps %.2f" $corner [string map {" " _} $group] $difference]
}
if {$failures} {
  puts "FAIL handoff read-back: $failures arcs at $corner differ by more than $tolerance ps"
  exit 1
}
puts "PASS handoff read-back: [dict size $expected] arcs at $corner within $tolerance ps"
