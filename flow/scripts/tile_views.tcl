# one corner a session, because with several loaded every view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
