# The threshold-voltage swaps cannot mend a pin whose driver is already LVT, nor a port register
# clocked late behind LVT clock cells. The edits are chosen on an extraction in a session of its
# own (flow/scripts/top_eco_route_run.tcl) and made here, on wires the extraction has not touched.

set block [ord::get_db_block]
set edits_file $::env(RESULTS_DIR)/5_3_eco_route_edits.tcl
set in_db $::env(RESULTS_DIR)/5_3_eco_route_in.odb
file delete $edits_file
set ::env(TOP_ECO_ROUTE_EDITS) $edits_file
set ::env(TOP_ECO_ROUTE_IN) $in_db

proc eco_route_session {mode} {
  set ::env(TOP_ECO_ROUTE_MODE) $mode
  set log $::env(LOG_DIR)/5_3_eco_route_$mode.log
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(TOP_SCRIPTS)/top_eco_route_run.tcl > $log 2>@1} message]} {
    utl::error FLW 972 "ECO route: the $mode session failed ($message), see $log"
  }
}

write_db $in_db
eco_route_session choose
if {![file exists $edits_file]} {
  utl::error FLW 973 "ECO route: the timing session wrote no edits ($edits_file)"
}
source $edits_file
file delete $in_db
if {[llength $::eco_route_edits] == 0} {
  puts "eco route: nothing to change, see $::env(REPORTS_DIR)/5_3_eco_route_choose.rpt"
  return
}

set db [ord::get_db]
remove_fillers
global_route -start_incremental

set changed {}
set nets {}
foreach edit $::eco_route_edits {
  switch [lindex $edit 0] {
    resize {
      lassign $edit kind name before after
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
        utl::error FLW 974 "ECO route: $name is not a $before"
      }
      set master [$db findMaster $after]
      if {$master eq "NULL"} {
        utl::error FLW 975 "ECO route: no master $after"
      }
      $inst swapMaster $master
      lappend changed $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    clock {
      lassign $edit kind name pin old_name new_name
      set iterm [[$block findInst $name] findITerm $pin]
      set old_net [$block findNet $old_name]
      set new_net [$block findNet $new_name]
      if {$iterm eq "NULL" || $old_net eq "NULL" || $new_net eq "NULL" || [$iterm getNet] ne $old_net} {
        utl::error FLW 976 "ECO route: cannot move $name/$pin from $old_name to $new_name"
      }
      $iterm disconnect
      $iterm connect $new_net
      dict set nets $old_name $old_net
      dict set nets $new_name $new_net
    }
    default {
      utl::error FLW 977 "ECO route: unknown edit '$edit'"
    }
  }
  puts "eco route: $edit"
}

# legalize the resized cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(TOP_LEGAL_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(TOP_SCRIPTS)/supply_connect.tcl

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco route: [llength $changed] resized cells, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched.
# That net then loses its wires too and the router runs again.
set drc_report $::env(REPORTS_DIR)/5_3_eco_route_drc.rpt
set attempt 0
while {1} {
  file delete $drc_report
  if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} break
  incr attempt
  if {![regexp {Pin (\S+) does not have access point} $message -> pin_name] || $attempt > $::env(TOP_ECO_ROUTE_RETRIES)} {
    utl::error FLW 978 "ECO route: the detailed router stopped ($message)"
  }
  set pin_name [string map {\\ {}} $pin_name]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 979 "ECO route: no instance for the router's pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  puts "eco route: the router found no access point on $pin_name; net [$net getName] loses its wires"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {![file exists $drc_report]} {
  utl::error FLW 980 "ECO route: the detailed router wrote no report ($drc_report)"
}
set file [open $drc_report]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "eco route: detailed route left $violations violations after $attempt restarts"
if {$violations > 0} {
  utl::error FLW 981 "ECO route: detailed route left $violations violations, see $drc_report"
}

set ::env(TOP_ECO_ROUTE_IN) $::env(RESULTS_DIR)/5_3_eco_route_out.odb
write_db $::env(TOP_ECO_ROUTE_IN)
eco_route_session check
file delete $::env(TOP_ECO_ROUTE_IN)
