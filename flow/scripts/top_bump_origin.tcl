# Bump sites stand on a lattice of half the bump pitch, VDD where both indices are even and VSS
# where both are odd, so that each rail has a bump at every pitch on both axes. The lattice is
# centred on the die, so that the outermost row or column of either rail lies the same distance
# from its edge, and every pad stays inside the die.
proc bump_origin {length pitch pad} {
  set half [expr {$pitch / 2.0}]
  set steps [expr {int(floor(($length - $pad) / $half))}]
  return [expr {($length - $steps * $half) / 2.0}]
}
