set period 888

# core clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode holds scan_en low. The place and route flow sets SCAN_EN_FREE to leave it
  # free, so that hold repair also covers the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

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
  set outside [$::top_port_reference core_clk]
} else {
  set outside [at_mean_arrival core_clk]
}

# input stream
set in_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -max 400 $in_inputs
set_input_delay {*}$outside -min 0 $in_inputs
set_output_delay {*}$outside -max 400 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# output stream
set out_outputs [get_ports {out_valid out_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 400 $out_outputs
set_output_delay {*}$outside -min 0 $out_outputs

# reset
# rst_n is asynchronous and reaches only the first stage of reset_sync, so it is bounded to one period and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan
# The chip holds the scan ports in this mode, and their chains cross the spine to the far tiles
# (up to 450 um), so only 10% of the period is left outside the block.
set_input_delay {*}$outside -max [expr {0.1 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
# scan_en only switches in shift mode and is held in this one, so its delay counts only where the flow
# leaves it free. A zero delay there keeps the flow from building the enable tree for the core clock.
set_input_delay {*}$outside 0 [get_ports scan_en]
set_output_delay {*}$outside -max [expr {0.1 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {[info exists ::env(SCAN_EN_FREE)]} {
  # The flow leaves scan_en free only so that the shift paths get hold repair, and their setup is
  # timed against the shift clock in the shift mode. Sign-off never reads this branch.
  set_false_path -setup -from [get_ports scan_en]
}
