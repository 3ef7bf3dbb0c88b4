# one corner a session, because with several loaded every view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# A slew view skips the SDC's driving cell, because OpenSTA keeps a port's driving cell over
# its set_input_transition. No view drives a clock port, since write_timing_model would add that
# driver's delay to every arc.
rename ::set_driving_cell ::sdc_driving_cell
proc ::set_driving_cell {args} {
  if {[info exists ::env(VIEW_INPUT_SLEW)]} return
  set inputs [all_inputs -no_clocks]
  set ports [lmap port [lindex $args end] { if {$port ni $inputs} continue; set port }]
  if {[llength $ports]} {
    ::sdc_driving_cell {*}[lrange $args 0 end-1] $ports
  }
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

# write_timing_model leaves the output loads changed, so they are kept for the output arcs below
set loads {}
foreach port [all_outputs] {
  dict set loads $port [list [sta::port_ext_pin_cap $port min] [sta::port_ext_pin_cap $port max]]
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view

proc clear_derates {} {
  foreach type {cell_delay net_delay} {
    set_timing_derate -early -$type 1.0
    set_timing_derate -late -$type 1.0
  }
}

# write_timing_model leaves the derates out of the input constraints, so a slew view also records
# how much the tile's own derates move each input's setup and hold slack, and the merge adds that.
# The derates are cleared only after the view is written.
if {[info exists ::env(VIEW_INPUT_SLEW)]} {
  proc view_slacks {} {
    set slacks {}
    foreach port [all_inputs -no_clocks] {
      foreach transition {rise fall} {
        foreach delay {max min} {
          set slack [get_property $port slack_${delay}_$transition]
          if {![string is double -strict $slack] || $slack in {INF -INF}} continue
          dict set slacks "[get_full_name $port] $transition $delay" $slack
        }
      }
    }
    return $slacks
  }
  set derated [view_slacks]
  clear_derates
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

# write_timing_model lumps the port's net into the pin's capacitance, which loses the wire's
# resistance ahead of the load. With VIEW_OUTPUT_LOAD the base view therefore records each output's
# arrival at the SDC's load and at that one, each time with the parasitics read again, because
# OpenSTA times a new load only then, and the merge moves each clock-to-output table onto those
# arrivals. They are timed without the derates: the arcs leave them out, as a timing model's delays
# do, and the reader's own cell derates apply to a macro's arcs. At the top, the SDC's 5% moved
# u_tile_0/digest_data[0] from 489.07 to 513.52 ps at SS and from 270.84 to 257.29 ps at FF, so arcs
# fitted to derated arrivals would count the derates twice, and at FF give hold 5% too much.
if {[info exists ::env(VIEW_OUTPUT_LOAD)] && ![info exists ::env(VIEW_INPUT_SLEW)]} {
  clear_derates
  set ocv [open $view.ocv w]
  foreach step {sdc extra} {
    dict for {port load} $loads {
      if {$step eq "extra"} { set load [lrepeat 2 [expr {$::env(VIEW_OUTPUT_LOAD) * 1e-15}]] }
      set_load -min -pin_load [expr {[lindex $load 0] * 1e15}] $port
      set_load -max -pin_load [expr {[lindex $load 1] * 1e15}] $port
    }
    read_spef $parasitics
    dict for {port load} $loads {
      foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_to $port -path_delay max]
        if {![llength $ends]} continue
        set arrival [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
        puts $ocv [format "%s %s late %.4f %.5f" [get_full_name $port] $transition \
          [expr {[sta::port_ext_pin_cap $port max] * 1e15}] $arrival]
      }
    }
  }
  close $ocv
}

if {$corner eq "slow" && ![info exists ::env(VIEW_INPUT_SLEW)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
