# Sign-off reads the constraints without the flow's settings, on the built tree, so the same is done
# here. Its sessions hold one corner each, and at_mean_arrival then picks a reference register for
# each corner alone; with all three loaded it picks the one register nearest the mean at every corner.
unset -nocomplain ::env(SCAN_EN_FREE) ::env(TILE_VIEW)

# corners
source [file dirname [info script]]/handoff_libraries.tcl
define_corners SS FF TT
foreach {corner role} {SS SLOW FF FAST TT TYPICAL} {
  read_libraries $::env(${role}_LIB_FILES) -corner $corner
}
read_db $::env(HANDOFF_ODB)

# parasitics as sign-off extracted them
foreach corner {SS FF TT} {
  set spef $::env(HANDOFF_SPEF_DIR)/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# constraints
set ::clock_tree_built 1
source $::env(HANDOFF_SDC_INPUT)
set_propagated_clock [all_clocks]
set raw $::env(HANDOFF_SDC_OUTPUT).raw
write_sdc -no_timestamp -digits 6 $raw

# reference registers
# Each corner's mean arrival must be sign-off's, or the delays would count from another register.
set channel [open $::env(HANDOFF_SIGNOFF_REPORT)]
set report [read $channel]
close $channel
set notes {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  set figures {}
  foreach corner {SS FF TT} {
    set figure clock_arrival_${clock}_$::env(HANDOFF_MODE)_${corner}_ns
    if {![regexp "\"$figure\": (\[-0-9.e\]+)" $report -> signed]} {
      utl::error FLW 993 "handoff sdc: sign-off's report has no $figure"
    }
    if {abs($signed * 1e-9 - [dict get $means $corner]) > 0.1e-12} {
      utl::error FLW 994 [format "handoff sdc: mean arrival of %s at %s is %.2f ps, sign-off's %.2f ps" \
        $clock $corner [expr {[dict get $means $corner] * 1e12}] [expr {$signed * 1e3}]]
    }
    lappend figures [format "%s %.1f ps (mean %.1f ps)" $corner \
      [expr {[dict get $arrivals $corner] * 1e12}] [expr {[dict get $means $corner] * 1e12}]]
  }
  lappend notes "# Port delays on $clock count from its arrival at $label, the register clock pin"
  lappend notes "# nearest the mean arrival at every corner: [join $figures {, }]."
}
if {![llength $notes]} {
  utl::error FLW 991 "handoff sdc: no port delay counts from a register"
}

set output [open $::env(HANDOFF_SDC_OUTPUT) w]
puts $output "# $::env(HANDOFF_SDC_TITLE)"
puts $output "# Written by write_sdc from [file tail $::env(HANDOFF_SDC_INPUT)] on the routed database, with propagated"
puts $output "# clocks and sign-off's extraction at SS, FF and TT. Times are in ps, capacitances in fF."
puts $output [join $notes \n]
# OpenSTA writes a derate on a library cell once for each corner
set input [open $raw]
set written {}
foreach line [split [string trimright [read $input] \n] \n] {
  if {[string index $line 0] ne "#" && [dict exists $written $line]} continue
  dict set written $line 1
  puts $output $line
}
close $input
close $output
file delete $raw
