# one corner a session, because with both loaded the fast view gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $::env(VIEW_SOURCE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
