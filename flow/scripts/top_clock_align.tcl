set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell $::env(TOP_CLOCK_ROOT)
set tolerance 10.0
set lead_pattern $::env(TOP_CLOCK_LEAD_GATES)
set lead $::env(TOP_CLOCK_LEAD)
set corners {slow fast}
set late_limit [expr {2 * $tolerance}]
set padded {}

# tile insertion delay
# A tile's flops clock midway between the min and max clock tree paths of its view behind its clk pin.
foreach corner $corners {
  set file [open $::env(TILE_VIEWS)/hash_tile_$corner.lib]
  set text [read $file]
  close $file
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> path($side)]} {
      utl::error FLW 931 "clock align: the $corner tile view has no ${side}_clock_tree_path"
    }
  }
  set insertion($corner) [expr {($path(min) + $path(max)) / 2}]
}

# the clock gate or leaf net that a register's clock pin hangs from
proc clock_branch {net} {
  set leaf $net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list net [$leaf getName]] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [list gate [$inst getName]] }
    if {![string match BUF* $master]} { return [list net [$leaf getName]] }
    set net [[$inst findITerm A] getNet]
  }
}

# The tree builder pads its branches to its own estimate of the slowest one. On the placed top its
# clock gates' branches then spread from 611 to 750 ps at the slow corner, each within a few ps, and
# the tiles' flops and the stream registers sat up to 90 ps ahead of the register mean. That cost
# thousands of hold buffers on the scan and digest paths. Each pass delays by one buffer every clock
# gate, free-running leaf net and tile clock pin whose sinks are still more than the tolerance ahead
# of the target, averaged over both corners. The target is the 90th percentile of the registers'
# arrivals before the first pass. Only clock gates are ever made earlier, as below.
for {set pass 0} {$pass < 14} {incr pass} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]

  if {$pass == 0} {
    foreach corner $corners {
      set arrivals {}
      dict for {pin times} $latencies { lappend arrivals [sta::time_sta_ui [dict get $times $corner]] }
      set arrivals [lsort -real $arrivals]
      set target($corner) [lindex $arrivals [expr {[llength $arrivals] * 9 / 10}]]
    }
  }

  set branches {}
  dict for {pin times} $latencies {
    set offset 0.0
    foreach corner $corners {
      set offset [expr {$offset + ([sta::time_sta_ui [dict get $times $corner]] - $target($corner)) / [llength $corners]}]
    }
    dict lappend branches [clock_branch [sta::sta_to_db_net [$pin net]]] $offset
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hash_tile"} continue
    set pin [get_pins [$inst getName]/clk]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
    set offset 0.0
    foreach corner $corners {
      set arrival [expr {[sta::time_sta_ui [dict get $times $corner]] + $insertion($corner)}]
      set offset [expr {$offset + ($arrival - $target($corner)) / [llength $corners]}]
    }
    dict lappend branches [list tile [$inst getName]] $offset
  }

  # The output registers' gates are aligned to the lead ahead of the target, which the stream outputs
  # take as setup time and the port skew limit leaves room for.
  set early {}
  set late {}
  dict for {branch offsets} $branches {
    lassign $branch kind name
    set ahead [expr {$kind eq "gate" && [string match $lead_pattern $name] ? $lead : 0.0}]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets] + $ahead}]
    if {$offset < -$tolerance} { lappend early $branch }
    if {$kind eq "gate" && $offset > $late_limit && ![dict exists $padded $name]} { lappend late $name }
  }
  puts [format "clock align: pass %d, %d of %d branches early, %d gates late, mean %.1f ps slow and %.1f ps fast, target %.1f and %.1f" \
    $pass [llength $early] [dict size $branches] [llength $late] [mean_clock_arrival core_clk slow] \
    [mean_clock_arrival core_clk fast] $target(slow) $target(fast)]

  # A clock gate hangs from a leaf like a register, and its own buffers then come on top, so its
  # registers arrive behind the tree: the read gates' registers of u_digest0_low sat 82.5 ps after the
  # mean at SS on the fifth release run's global routes, where no leaf move can reach them. A late gate
  # moves up to the net that drives its clock buffer, one buffer earlier, and a buffer left without a
  # load goes.
  set hoisted 0
  foreach name $late {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getName] eq "clock_root"} continue
    set parent [[$buffer findITerm A] getNet]
    if {$parent eq "NULL" || [llength [$parent getBTerms]]} continue
    $clock_pin disconnect
    $clock_pin connect $parent
    incr hoisted
    if {[llength [$leaf getITerms]] == 1} {
      puts "clock align: [$buffer getName] removed with $name's move to [$parent getName]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
    }
  }
  if {$hoisted} {
    puts "clock align: pass $pass, $hoisted late gates moved up one buffer"
    continue
  }
  if {![llength $early]} break

  set index 0
  foreach branch $early {
    lassign $branch kind name
    switch $kind {
      gate { set pins [get_pins $name/CLK]; dict set padded $name 1 }
      tile { set pins [get_pins $name/clk] }
      net { set pins {} }
    }
    if {[llength $pins]} {
      lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
      set net [get_nets -of_objects $pins]
    } else {
      lassign [[[$block findNet $name] getFirstOutput] getAvgXY] found x y
      set net [get_nets $name]
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[llength $pins]} {
      insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pins -location $location \
        -buffer_name clock_align_${pass}_$index -net_name clock_align_${pass}_$index
    } else {
      insert_buffer -buffer_cell $delay_cell -net $net -location $location \
        -buffer_name clock_align_${pass}_$index -net_name clock_align_${pass}_$index
    }
    incr index
  }
}
