set block [ord::get_db_block]
set limit $::env(TOP_GATE_SINKS)
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]

# clock gate copies
# A gate over a whole digest bank or row register drives about 256 flops spread over 150 um of spine,
# and its subtree then runs 150 to 200 ps behind the gate, which its enable path must make up. Each
# such gate is copied, and every copy takes a run of at most the limit of its flops, in order along
# the spine.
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
  set count [llength $sinks]
  if {$count <= $limit} continue

  set parts [expr {($count + $limit - 1) / $limit}]
  set sinks [lsort -integer -index 0 $sinks]
  for {set part 1} {$part < $parts} {incr part} {
    set name [$gate getName]_$part
    set copy [odb::dbInst_create $block $fast_gate $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$copy findITerm GCLK] connect $net
    set run [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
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

  # the original keeps the first run and moves to its middle
  set run [lrange $sinks 0 [expr {$count / $parts - 1}]]
  set sum_x 0
  set sum_y 0
  foreach sink $run {
    lassign $sink x y iterm
    incr sum_x $x
    incr sum_y $y
  }
  $gate setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
}
puts "gate split: $copies clock gate copies"
