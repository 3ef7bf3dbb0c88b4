set period 10000

# shift clock
create_clock -name shift_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# mode
# shift mode holds scan_en high, so every flop shifts and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing (scripts/flat_timing.tcl) holds the tiles' registers as well, which the mean
# leaves out at the top, and names in ::top_port_reference a procedure that takes the
# reference among the top's own registers.
if {[info exists ::top_port_reference]} {
  set outside [$::top_port_reference shift_clk]
} else {
  set outside [at_mean_arrival shift_clk]
}

# scan chains
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# streams
set stream_inputs [get_ports {in_valid in_data[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# reset
# rst_n is asynchronous and reaches only the first stage of reset_sync, so it is bounded to one period and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
