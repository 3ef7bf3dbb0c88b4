add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the top reaches the tile through its M5 straps, which are the supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# rails are 0.27 um apart, so an M4 strap over the rows cuts the rails beneath it off from M5.
# M4 is used in the ring around the core instead, where it ties the ends of the M5 straps together.
add_pdn_ring -grid tile -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets {0.084 0.084}
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2 -extend_to_core_ring

# vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M4 M5}
