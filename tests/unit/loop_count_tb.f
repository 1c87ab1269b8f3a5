-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sync_cell.sv
rtl/clock_reset.sv
rtl/code_nco.sv
rtl/correlator.sv
rtl/discriminator.sv
rtl/code_tracking.sv
rtl/loop_filter.sv
tests/unit/loop_count_tb.sv
