# limits of the functional ECO on the release 1.0 layout: the block's own, unchanged
kind = "block"
kit = "ihp-sg13g2"

# planned 105,000 cells; the ceiling allows for synthesis settings
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.81
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.25]

# ports, against the mean clock arrival at the registers
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 15.6]

# twelve 512x64 SRAMs of 150,102.4 um2
[[goal]]
figure = "macro_area_um2"
min = 1801000

# four samples in and four out every core cycle
[[goal]]
figure = "bench_samples_in_per_cycle"
min = 4.0

[[goal]]
figure = "bench_samples_out_per_cycle"
min = 4.0

# end of integration to the first chip at the corrected rate, in core cycles
[[goal]]
figure = "bench_code_loop_latency_cycles"
max = 16

# outline fixed at RTL freeze: 3100 by 1943 um, 62% utilization of the core outside the SRAMs and their halos
[[goal]]
figure = "die_area_um2"
max = 6023300
