set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_MAX_FLOPS)
set first [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y [$inst getName] $inst]
}
set count [llength $flops]
if {$count > $chains * $limit} {
  utl::error FLW 911 "scan stitch: $count flops do not fit in $chains chains of $limit"
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]

# chain c takes the c-th strip from the west, north along its west half and back south along its
# east half, so that both of its ends lie at the south edge beside the ports.
set ordered {}
for {set c 0} {$c < $chains} {incr c} {
  set strip [lrange $flops [expr {$c * $count / $chains}] [expr {($c + 1) * $count / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set chain {}
  foreach flop [concat $up $down] { lappend chain [lindex $flop 3] }

  # a chain must not end on a flop that already drives a port.
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set driven [[[lindex $chain $i] findITerm QN] getNet]
    if {$driven eq "NULL" || [llength [$driven getBTerms]] == 0} break
  }
  set tail [lindex $chain $i]
  set chain [concat [lreplace $chain $i $i] [list $tail]]
  lappend ordered $chain
}

# wire the chains
set stale {}
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set c 0} {$c < $chains} {incr c} {
  set port [expr {$first + $c}]
  set input [$block findBTerm "scan_in\[$port\]"]
  set output [$block findBTerm "scan_out\[$port\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 912 "scan stitch: no port pair scan_in/scan_out\[$port\]"
  }
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $input connect $net
  }
  set position 0
  foreach flop [lindex $ordered $c] {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 913 "scan stitch: [$flop getName] is stitched already"
    }
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $qn connect $net
    }
    puts $listing "$port $position [$flop getName]"
    incr position
  }
  lappend stale [$output getNet]
  $output disconnect
  $output connect $net
  puts "scan stitch: chain $port has $position flops"
}
close $listing

# the RTL ties the scan outputs low, and the ties left driving nothing are removed
foreach net [lsort -unique $stale] {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
