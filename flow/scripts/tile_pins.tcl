set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {double([$die xMin]) / $dbu}]
set centre [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]

# ports by prefix, scalars first, then bits in index order
proc ports {block prefixes} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach prefix $prefixes {
      if {[regexp "^${prefix}(?:\\\[(\\d+)\\\])?\$" $name -> bit]} {
        lappend found [list [lsearch $prefixes $prefix] [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

proc span {block dbu name} {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  format "%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}

# load and digest under the MDS unit, micro-ops under the register file
set_io_pin_constraint -region bottom:[span $block $dbu mds_row] -group -order \
  -pin_names [ports $block {load_valid load_half load_data}]
set_io_pin_constraint -region bottom:[span $block $dbu mds_row] -group -order \
  -pin_names [ports $block {digest_valid digest_data}]
set_io_pin_constraint -region bottom:[span $block $dbu tile_regfile] -group -order \
  -pin_names [ports $block {uop_valid uop_code uop_const}]

# clock and reset central, scan at the west end
set_io_pin_constraint -region bottom:[format "%.3f-%.3f" [expr {$centre - 1}] [expr {$centre + 1}]] \
  -pin_names [ports $block {clk rst_n}]
set_io_pin_constraint -region bottom:[format "%.3f-%.3f" [expr {$west + 1}] [expr {$west + 9}]] -group -order \
  -pin_names [ports $block {scan_en scan_in scan_out}]
