set block [ord::get_db_block]
set limit $::env(TOP_GATE_SINKS)
set span [expr {$::env(TOP_GATE_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]

# spine rows between the tile rows
set spine_bottom 0
set spine_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hash_tile"} continue
  set box [$inst getBBox]
  if {[$box yMin] < [[$block getDieArea] yCenter]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}

# x edges of the SRAMs in the spine, where a spine run also ends
set walls {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} continue
  lappend walls [$box xMin] [$box xMax]
}
set walls [lsort -integer -unique $walls]

# Sinks are cut into runs along x, the spine apart from the channels between the tiles, and a run
# ends at a gap wider than the span, or in the spine where an SRAM's edge lies between two sinks.
proc crosses_wall {walls from to} {
  foreach wall $walls {
    if {$from < $wall && $wall <= $to} { return 1 }
  }
  return 0
}

proc split_sinks {sinks limit span spine_bottom spine_top walls} {
  set classes {}
  foreach sink $sinks {
    set y [lindex $sink 1]
    dict lappend classes [expr {$y < $spine_bottom ? "south" : ($y > $spine_top ? "north" : "spine")}] $sink
  }
  set groups {}
  dict for {class members} $classes {
    set segments {}
    set segment {}
    foreach sink [lsort -integer -index 0 $members] {
      set last [lindex $segment end 0]
      if {[llength $segment] && ([lindex $sink 0] - $last > $span
          || ($class eq "spine" && [crosses_wall $walls $last [lindex $sink 0]]))} {
        lappend segments $segment
        set segment {}
      }
      lappend segment $sink
    }
    lappend segments $segment
    foreach segment $segments {
      set count [llength $segment]
      set parts [expr {($count + $limit - 1) / $limit}]
      for {set part 0} {$part < $parts} {incr part} {
        lappend groups [lrange $segment [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
      }
    }
  }
  return $groups
}

# clock gate copies
# A gate over a whole digest bank or row register drives about 256 flops spread over 150 um of spine,
# and its subtree then runs 150 to 200 ps behind the gate, which its enable path must make up. Each
# such gate is copied, and every copy takes a run of at most the limit of its flops, in order along
# the spine. Output registers drawn up a channel toward their pins shared leaf nets with spine
# registers while the runs mixed them, and those 150 um stubs left 122 ps of clock slew and 58 ps of
# port skew after routing, so channel and spine registers now form runs of their own.
# Every gate also moves to the LVT flavour, whose enable setup is 41 ps against 57 at the slow corner
# and which tracks the tree's LVT buffers across corners.
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $fast_gate
  set output [$gate findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  set groups [split_sinks $sinks $limit $span $spine_bottom $spine_top $walls]
  if {[llength $groups] == 1} continue

  for {set part 1} {$part < [llength $groups]} {incr part} {
    set name [$gate getName]_$part
    set copy [odb::dbInst_create $block $fast_gate $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$copy findITerm GCLK] connect $net
    set run [lindex $groups $part]
    set sum_x 0
    set sum_y 0
    foreach sink $run {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
    $copy setPlacementStatus PLACED
    incr copies
  }

  # the original keeps the first group and moves to its middle
  set run [lindex $groups 0]
  set sum_x 0
  set sum_y 0
  foreach sink $run {
    lassign $sink x y iterm
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
}
puts "gate split: $copies clock gate copies, [llength $walls] SRAM edges in the spine"
