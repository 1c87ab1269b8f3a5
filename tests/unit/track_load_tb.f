rtl/code_nco.sv
rtl/acq_control.sv
rtl/correlator.sv
rtl/discriminator.sv
rtl/code_tracking.sv
tests/unit/track_load_tb.sv
