-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/clock_gate.sv
rtl/code_nco.sv
rtl/acq_control.sv
rtl/correlator.sv
rtl/discriminator.sv
rtl/code_tracking.sv
tests/unit/track_load_tb.sv
