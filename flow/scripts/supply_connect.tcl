# cells added since the grid was built get their supplies from the grid's connection rules
global_connect

set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} {
  utl::error FLW 921 "supply connect: $open supply pins are unconnected"
}
