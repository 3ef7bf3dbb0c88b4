create_clock -name core_clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the implementation flow sets SCAN_EN_FREE, so that shift paths get hold repair there.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # function mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en only moves while the shift clock runs (10 ns, 11 core periods), so the flow gives its
  # tree that time rather than a core period
  set_multicycle_path 11 -setup -from [get_ports scan_en]
  set_multicycle_path 10 -hold -from [get_ports scan_en]
}

# drive and load
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# timing views leave clk undriven, because write_timing_model adds the driver's delay to every arc.
if {[info exists ::env(TILE_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 $outputs

# port budgets, every port registered at the tile edge
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
