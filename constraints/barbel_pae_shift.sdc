source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 50 [get_ports scan_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Shift holds scan_mode high, so all three bypass muxes pass scan_clk and the dividers are out of the clock paths.
set_case_analysis 1 [get_ports scan_mode]
# scan_en stays high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads at the ports
# No figures are given for the neighbouring blocks, so a 4x buffer and 10 fF stand in for them.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# every other port at 40% of the scan period
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input" {rst_n adc_* s_axi_* scan_in[*]}]
set shift_outputs [get_ports -filter "direction == output" {dac_* s_axi_* evt_* scan_out[*]}]
set_input_delay {*}$scan_outside -max 20.0 $shift_inputs
set_input_delay {*}$scan_outside -min 0.0 $shift_inputs
set_output_delay {*}$scan_outside -max 20.0 $shift_outputs
set_output_delay {*}$scan_outside -min 0.0 $shift_outputs
