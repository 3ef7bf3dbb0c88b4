# True when sign-off's run in the folder checked was exported from the flow database flow_odb and
# is newer than it. Its netlist and extraction are then the ones to read.
proc from_signoff {checked flow_odb} {
  set export $checked/layout/export.tcl
  if {![file readable $export] || ![file readable $flow_odb]} { return 0 }
  set channel [open $export]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set ::so::odb "([^"]+)"} $text -> source]} { return 0 }
  if {[file normalize $source] ne [file normalize $flow_odb]} { return 0 }
  return [expr {[file mtime $export] >= [file mtime $flow_odb]}]
}

# Sign-off writes its SPEF with the divider | and keeps a plain / inside names in its own database.
# In openroad on that database the file's divider must be used, or OpenSTA splits those names. A
# netlist read by sta escapes every / in a name, which the default divider matches.
proc read_parasitics {file file_divider args} {
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![string match {\*SPEF*} $head]} { fail "$file is no SPEF" }
  set divider /
  if {$file_divider} { regexp -line {^\*DIVIDER\s+(\S)} $head -> divider }
  sta::set_path_divider $divider
  set caught [catch { read_spef {*}$args $file } message]
  sta::set_path_divider /
  if {$caught} { fail "cannot read $file: $message" }
}

# Every loaded net must be annotated in full. A driver with no loads needs no parasitics, and only
# drivers whose names match the pattern are judged. A net that crosses into a tile can keep only one
# level's half when the levels are read one by one, and partly tolerates that.
proc check_annotation {{pattern *} {partly 0}} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set first [string first "unannotated drivers." $annotation]
  set second [string first "partially unannotated drivers." $annotation]
  if {$first < 0 || $second < 0 || ![regexp {Found (\d+) unannotated} $annotation -> bare]
      || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    fail "cannot read the parasitic annotation report"
  }
  set listed [string range $annotation [expr {$first + 20}] [expr {[string last Found $annotation $second] - 1}]]
  set missing {}
  set judged 0
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {![string match $pattern $name]} continue
    incr judged
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {![llength $driver]} { fail "cannot find $name of the parasitic annotation report" }
    # an unconnected output (the tree's dummy loads) has the net NULL
    set nets [get_nets -quiet -of_objects $driver]
    if {![llength $nets] || $nets eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "no parasitics on [llength $missing] loaded nets, such as [join [lrange $missing 0 4] {, }]"
  }

  # partly annotated drivers, each followed by its loads off the network
  set cut {}
  set loads 0
  set judging 0
  foreach line [split [string range $annotation [expr {$second + 30}] end] \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set judging [string match $pattern $name]
      if {$judging} { lappend cut $name }
    } elseif {[regexp {^  \S} $line]} {
      incr loads $judging
    } elseif {[string trim $line] ne ""} {
      fail "cannot read the parasitic annotation report at: $line"
    }
  }
  if {[llength $cut] != $partial && $pattern eq "*"} {
    fail "the parasitic annotation report lists [llength $cut] of $partial partly annotated drivers"
  }
  if {[llength $cut] && !$partly} {
    fail "[llength $cut] nets reach $loads loads off their parasitic networks, such as\
      [join [lrange $cut 0 4] {, }]"
  }
  puts "parasitics: every loaded net is annotated ($judged drivers without loads are not, [llength $cut] partly)"
}
