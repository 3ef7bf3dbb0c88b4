create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# drive and load
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $outputs

# port budgets, scan ports and the functional ports alike
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]
set budget [expr {0.6 * [get_property [get_clocks shift_clk] period]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
