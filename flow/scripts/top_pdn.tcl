# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap geometry from the bump pitch
# Each rail has a bump at every pitch on both axes, VSS offset by half a pitch from VDD. An odd division
# of the bump pitch puts a strap of the bump's own rail under its centre and one more on each side.
set bump_pitch $::env(TOP_BUMP_PITCH)
set m9_pitch [expr {round($bump_pitch / 7.0 * 1000) / 1000.0}]
set m8_pitch [expr {$bump_pitch / 5.0}]
set mesh_width 1.6
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / [$block getDbUnitsPerMicron]}]
set core_y [expr {double([$core yMin]) / [$block getDbUnitsPerMicron]}]
# the VDD straps pass under the VDD bumps of the centred lattice (flow/scripts/top_bump_origin.tcl)
source $::env(TOP_SCRIPTS)/top_bump_origin.tcl
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / [$block getDbUnitsPerMicron]}]
set die_height [expr {double([$die yMax] - [$die yMin]) / [$block getDbUnitsPerMicron]}]
set bump_x [bump_origin $die_width $bump_pitch $::env(TOP_BUMP_PAD)]
set bump_y [bump_origin $die_height $bump_pitch $::env(TOP_BUMP_PAD)]
set m9_offset [expr {fmod($bump_x - $core_x + $bump_pitch, $m9_pitch)}]
set m8_offset [expr {fmod($bump_y - $core_y + $bump_pitch, $m8_pitch)}]

# cell rails and mesh
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 5.4 um, and every 2.7 um across the channels between the tiles
# At 5.4 um throughout, a cluster of input and hold buffers at the top of a channel dropped 11.1 mV on
# VSS over the M1 and M2 rails. At 2.7 um throughout, the via stacks down to M2 made the detailed
# router take half as long again (runs/top_eco.rst, runs/top_route4.rst).
set m5_pitch 5.4
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
set tile_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hash_tile"} continue
  set box [$inst getBBox]
  lappend tile_spans [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([$box xMax]) / [$block getDbUnitsPerMicron]}]]
}
set tile_spans [lsort -unique -real -index 0 $tile_spans]
for {set index 1} {$index < [llength $tile_spans]} {incr index} {
  set from [expr {[lindex $tile_spans [expr {$index - 1}] 1] - $core_x}]
  set to [expr {[lindex $tile_spans $index 0] - $core_x}]
  set first [expr {(floor(($from - 0.3 - $m5_pitch / 2) / $m5_pitch) + 1) * $m5_pitch + 0.3 + $m5_pitch / 2}]
  set count [expr {int(floor(($to - $first) / $m5_pitch)) + 1}]
  if {$count < 1} continue
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $first -number_of_straps $count
}
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Vias through V6 are spread to the deck's cut spacing, and those on V8 to 114 nm, which the stock arrays break.
# A stack from M5 to M8 leaves M6 pads as tall as the M8 strap, and M6 may be at most 640 nm tall, so
# each stack keeps seven cuts a layer (534 nm pads).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, from their own M5 straps; the core's straps come within 1 um of a tile, so that a 10 um
# channel holds both rails' straps
define_pdn_grid -name tiles -macro -cells hash_tile -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.08 -max_rows 7

# SRAMs, from their M4 rails to M5 straps of their own every 1.8 um and on to M8: the core's straps
# alone left the 8.4 um wide u_constants SRAM on two straps and 11.3 mV of VDD drop
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.08 -max_rows 7
