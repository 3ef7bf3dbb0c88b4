# one corner a session, because with several loaded every view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# a slew view skips the SDC's driving cell, because OpenSTA keeps a port's driving cell over
# its set_input_transition
if {[info exists ::env(VIEW_INPUT_SLEW)]} {
  proc ::set_driving_cell {args} {}
}
read_sdc $::env(SDC_FILE)

set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {[info exists ::env(VIEW_INPUT_SLEW)]} {
  set_input_transition $::env(VIEW_INPUT_SLEW) [all_inputs -no_clocks]
  set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_${corner}_$::env(VIEW_INPUT_SLEW)ps.lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view

# write_timing_model leaves the derates out of the input constraints, so a slew view also records
# how much the tile's own derates move each input's setup and hold slack, and the merge adds that.
# The derates are cleared only after the view is written, since its output arcs read them.
if {[info exists ::env(VIEW_INPUT_SLEW)]} {
  proc view_slacks {} {
    set slacks {}
    foreach port [all_inputs -no_clocks] {
      foreach transition {rise fall} {
        foreach delay {max min} {
          set slack [get_property $port slack_${delay}_$transition]
          if {![string is double -strict $slack]} continue
          dict set slacks "[get_full_name $port] $transition $delay" $slack
        }
      }
    }
    return $slacks
  }
  set derated [view_slacks]
  foreach type {cell_delay net_delay} {
    set_timing_derate -early -$type 1.0
    set_timing_derate -late -$type 1.0
  }
  set plain [view_slacks]

  set ocv [open $view.ocv w]
  dict for {key slack} $derated {
    if {![dict exists $plain $key]} {
      utl::error FLW 990 "view: $key has a path only with the derates"
    }
    puts $ocv "$key [format %.5f [expr {[dict get $plain $key] - $slack}]]"
  }
  close $ocv
}

if {$corner eq "slow" && ![info exists ::env(VIEW_INPUT_SLEW)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
