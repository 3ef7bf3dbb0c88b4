# hold left on shared nets
# repair_timing buffers the net at the endpoint. Where that net also carries a setup-critical
# path (the beat registers' D nets carry the in_valid enable), it gives up (RSZ-0064). Each path
# still under the margin gets a delay cell at the input of the cell that drives its endpoint,
# which delays only that path, as long as the pin keeps setup slack for it. A path's pins run from
# its endpoint back to the launching register's clock pin, so on a path of one net that input is
# the clock pin itself, which never takes a delay cell. There, and where the driver's input lacks
# the setup reserve (a scan input whose driver also feeds logic), the delay cell goes at the
# endpoint, if that keeps the reserve.
# a data input that can take a delay cell and keep the setup reserve, or nothing
proc hold_patch_pin {name setup_reserve_ps} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} { return "" }
  if {[get_property $pin is_register_clock]} { return "" }
  if {[get_property $pin slack_max] < $setup_reserve_ps} { return "" }
  return $pin
}

proc hold_patch {margin_ps cell setup_reserve_ps passes {paths {}}} {
  set master [lindex [get_lib_cells */$cell] 0]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    # "none" keeps the parasitics already read, such as an extraction
    if {$::hold_patch_parasitics ne "none"} {
      estimate_parasitics {*}$::hold_patch_parasitics
    }

    # collect first, since a query of slack discards the paths
    set loads {}
    foreach end [find_timing_paths {*}$paths -path_delay min -slack_max $margin_ps -group_path_count 1000 \
                   -endpoint_path_count 1 -sort_by_slack] {
      set pins [[$end path] pins]
      if {[llength $pins] < 3} continue
      lappend loads [list [get_full_name [lindex $pins 2]] [get_full_name [lindex $pins 0]]]
    }

    set inserted 0
    set done {}
    foreach load $loads {
      lassign $load name endpoint
      set pin [hold_patch_pin $name $setup_reserve_ps]
      if {$pin eq ""} {
        set name $endpoint
        set pin [hold_patch_pin $name $setup_reserve_ps]
      }
      if {$pin eq "" || [dict exists $done $name]} continue
      dict set done $name 1
      incr added
      incr inserted
      insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -buffer_name hold_patch_$added -net_name hold_patch_net_$added
    }
    puts "hold patch: pass $pass, [llength $loads] paths under $margin_ps ps, $inserted delay cells"
    if {$inserted == 0} break
  }
  return $added
}
