proc fail {message} {
  puts "FAIL handoff sdc: $message"
  exit 1
}

proc readable {file} {
  if {![file readable $file]} { fail "missing $file" }
  return $file
}

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set sdc [readable $::env(HANDOFF_SDC)]

# a hand-off SDC stands alone
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*(source|read_sdc|include)\s.*} $text line]} {
  fail "$sdc reads another file: $line"
}

# design at SS
source [file dirname [info script]]/handoff_libraries.tcl
read_libraries $::env(SLOW_LIB_FILES)
read_verilog [readable $::env(HANDOFF_NETLIST)]
if {![link_design $design]} { fail "cannot link $design" }

# Every message while the SDC is read counts, since a clean SDC gives none.
sta::redirect_string_begin
set caught [catch { read_sdc $sdc } message]
set said [string trim [sta::redirect_string_end]]
if {$caught} { fail "cannot read $sdc: $message" }
if {$said ne ""} { fail "reading $sdc gave: [lindex [split $said \n] 0]" }
puts "handoff sdc: $sdc read with no message"

# A netlist read by sta escapes every / in a name, which the default divider matches.
read_spef [readable $::env(HANDOFF_SPEF)]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Every endpoint and port is constrained, as in sign-off. OpenSTA also lists those that only a
# maximum delay reaches (rst_n and its synchronizer's first flop), so a listed pin or port passes
# when it has a slack.
sta::redirect_string_begin
check_setup -verbose
set said [string trim [sta::redirect_string_end]]
set listing 0
set bounded {}
foreach line [split $said \n] {
  if {[regexp {^Warning: There (is|are) \d+ (unconstrained endpoints?|(input|output) ports? missing set_(input|output)_delay)\.$} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object] || [get_property $object slack_max] in {INF -INF ""}} {
      fail "check_setup with $sdc: $name is unconstrained"
    }
    lappend bounded $name
  } elseif {[string trim $line] ne ""} {
    fail "check_setup with $sdc: $line"
  }
}
puts "handoff sdc: every endpoint and port constrained, by a maximum delay alone: [expr {[llength $bounded] ? [join [lsort -unique $bounded] {, }] : "none"}]"

# Worst slack against sign-off's, reported only: the SDC counts each mode's port delays from one
# register for all corners, where sign-off's sessions, one corner each, may pick another at each.
set channel [open [readable $::env(HANDOFF_SIGNOFF_REPORT)]]
set report [read $channel]
close $channel
foreach {side figure} {max setup min hold} {
  set name ${figure}_slack_${mode}_SS_ns
  if {![regexp "\"$name\": (\[-0-9.e\]+)" $report -> signed]} { fail "sign-off's report has no $name" }
  set slack [worst_slack -$side]
  set difference [expr {$slack - $signed * 1e3}]
  puts [format "handoff sdc: %s %s SS %s slack %.2f ps, sign-off %.2f ps, %+.2f ps" \
    $design $mode $figure $slack [expr {$signed * 1e3}] $difference]
  puts [format "FIGURE handoff_sdc_%s_%s_%s_ps %.2f" $design $mode $figure $difference]
}
puts "PASS handoff sdc: $design $mode reads back alone with every endpoint constrained"
