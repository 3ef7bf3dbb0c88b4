# clock trim cells above the port registers
#
# Sign-off holds every port register within a band around the mean clock arrival at SS. The tree is
# balanced on placement estimates, and on the closure pass's routed top the port registers' offsets
# moved from that estimate by -31 to +43 ps on the same placement, mostly on a few long clock nets
# whose routes ran round the tiles. No one wire model fits: with any clock wire resistance and
# capacitance tried, the spread stayed at 18 ps (runs/top_closure.rst). The routed offsets are known
# exactly only on the routed top, where the threshold-voltage ECO can change a clock cell's flavour
# without touching a route. With LVT clock cells alone it can only delay a register, so a late one
# had no remedy.
#
# Here, before the branches are aligned, every clock buffer that drives a port register's clock pin
# becomes its RVT twin, which has the same layout. The alignment below then pads each branch to the
# target with that delay counted, and the ECO on the routed top can give a late port register its
# LVT buffer back, 7 to 22 ps earlier at SS on the closure pass's top, as well as delay an early one.
source $::env(TOP_SCRIPTS)/top_eco_ports.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set trim_from $::env(TOP_CLOCK_ROOT)
set trim_to [$db findMaster $::env(TOP_CLOCK_TRIM)]
if {$trim_to eq "NULL"} {
  utl::error FLW 982 "clock trim: no master $::env(TOP_CLOCK_TRIM)"
}
set trimmed {}
set registers 0
dict for {name flag} [eco_port_registers $block] {
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  incr registers
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {[[$buffer getMaster] getName] ne $trim_from} continue
  if {[dict exists $trimmed [$buffer getName]]} continue
  $buffer swapMaster $trim_to
  dict set trimmed [$buffer getName] 1
}
puts "clock trim: [dict size $trimmed] clock buffers above $registers port registers made [$trim_to getName]"
