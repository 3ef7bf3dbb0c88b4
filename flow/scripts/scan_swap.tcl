set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set skip [expr {[info exists ::env(SCAN_SKIP_INSTANCES)] ? $::env(SCAN_SKIP_INSTANCES) : {}}]

# flops to swap
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  set skipped 0
  foreach pattern $skip {
    if {[string match $pattern $name]} { set skipped 1 }
  }
  if {$skipped} {
    incr kept
    continue
  }
  if {![regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} {
    utl::error FLW 901 "scan swap: $name is a [$master getName], which has no scan twin"
  }
  lappend flops [list $inst [$db findMaster $twin]]
}

# ASAP7 scan flops have pins that the plain flops lack, so swapMaster refuses them.
# each flop is rebuilt on its twin instead, keeping its name, place and nets.
foreach pair $flops {
  lassign $pair old master
  set name [$old getName]
  set new [odb::dbInst_create $block $master "${name}_scan"]
  $new setOrient [$old getOrient]
  $new setLocation {*}[$old getLocation]
  $new setPlacementStatus [$old getPlacementStatus]
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$new findITerm $pin] connect $net
  }
  odb::dbInst_destroy $old
  $new rename $name
  [$new findITerm SE] connect $enable
}

puts "scan swap: [llength $flops] flops now on scan twins, $kept left plain"
