source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 7.81 [get_ports clk_core]

# divided clocks, on the bypass muxes behind the divider flops
# A generated clock on a divider flop's own output stops the tree builder, so each one stands on the mux that follows it.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_clock_reset.*half*.u_cell/X]
create_generated_clock -name clk_quarter -source [get_ports clk_core] -divide_by 4 \
  [get_pins u_clock_reset.*quarter*.u_cell/X]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Functional operation holds scan_mode low, so each bypass mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional operation. The flow leaves it free so that shift paths get hold repair.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads at the ports
# No figures are given for the neighbouring blocks, so a 4x buffer and 10 fF stand in for them.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# adc and dac, against clk_core
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.1 [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_valid adc_data[*]}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {dac_valid dac_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {dac_valid dac_data[*]}]

# reset, released synchronously to clk_core
set_input_delay {*}$core_outside -max 3.9 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]

# scan ports at 40% of the core period, as in shift mode
set_input_delay {*}$core_outside -max 3.1 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 3.1 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# axi4-lite, against clk_half
set half_outside [at_mean_arrival clk_half]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$half_outside -max 7.0 $axi_inputs
set_input_delay {*}$half_outside -min 0.0 $axi_inputs
set_output_delay {*}$half_outside -max 7.0 $axi_outputs
set_output_delay {*}$half_outside -min 0.0 $axi_outputs

# event port, against clk_quarter
set quarter_outside [at_mean_arrival clk_quarter]
set_output_delay {*}$quarter_outside -max 15.6 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$quarter_outside -min 0.0 [get_ports {evt_valid evt_data[*]}]
