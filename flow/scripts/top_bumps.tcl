set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bump_pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)

# bump sites on the centred lattice, VSS half a pitch up and right of VDD
source $::env(TOP_SCRIPTS)/top_bump_origin.tcl
set origin_x [bump_origin $die_width $bump_pitch $pad]
set origin_y [bump_origin $die_height $bump_pitch $pad]
set sites {VDD {} VSS {}}
foreach {net offset} [list VDD 0 VSS [expr {$bump_pitch / 2.0}]] {
  for {set x [expr {$origin_x + $offset}]} {$x <= $die_width - $pad / 2} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$origin_y + $offset}]} {$y <= $die_height - $pad / 2} {set y [expr {$y + $bump_pitch}]} {
      dict lappend sites $net [list $x $y]
    }
  }
}

# feed points on the rail's own M9 straps under each pad
set out [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $out "# written by flow/scripts/top_bumps.tcl (make top-bumps); do not edit"
puts $out "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set lines {}
  set points 0
  foreach site [dict get $sites $net] {
    lassign $site x y
    set bump {}
    foreach strap [lsort -real -unique $straps] {
      if {abs($strap - $x) > $pad / 2} continue
      foreach dy [list [expr {-$pad / 4}] 0 [expr {$pad / 4}]] {
        lappend bump [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
        incr points
      }
    }
    lappend lines "  [join $bump {, }],"
  }
  puts $out "sources.$net = \["
  puts $out [join $lines "\n"]
  puts $out "\]"
  puts "bumps: [llength [dict get $sites $net]] sites and $points feed points on $net"
}
close $out
