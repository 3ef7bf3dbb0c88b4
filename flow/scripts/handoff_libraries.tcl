# The kit's clock gate gives its falling clock arc the condition that the gate is open, and OpenSTA
# then drops the unconditional arc, so a gate that SE holds open (the shift mode) passes no rising
# edge. Sign-off and flat timing read the SEQ libraries without that condition, and so does the
# hand-off, from copies in HANDOFF_LIBRARY_DIR.
proc read_libraries {files args} {
  file mkdir $::env(HANDOFF_LIBRARY_DIR)
  foreach file $files {
    if {[string match *_SEQ_* [file tail $file]]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        error "no clock gate arc to mend in $file"
      }
      set file $::env(HANDOFF_LIBRARY_DIR)/[file tail $file]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
    }
    read_liberty {*}$args $file
  }
}
