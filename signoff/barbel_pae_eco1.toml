# release 1.1, the functional ECO on the release 1.0 layout, rebuilt in its own tree by make release-1.1;
# make release-1.1-signoff-inputs writes the design file and frozen table with paths from here
include = ["signoff/barbel_pae_eco1.limits.toml", "build/releases/1.1/signoff/power_sources.toml", "build/releases/1.1/eco1_frozen_main.toml"]
design = "build/releases/1.1/design_main.json"
# A gate-level run had 20 minutes at patience 2. The slowest gate-level runs on the routed netlist, at 8 sign-off
# jobs, took 457 s (saturate) and 423 s (saturate_lane), where the single saturation run before took 1,465 s
# (runs/r12_gatesim_timeout.rst); patience 3 gives 30 minutes, so the slowest run uses a quarter of its time-out
# here and two fifths on a host 1.6 times slower, as the one where the single run timed out was.
patience = 3

# the ECO's build folder in the release tree
[vars]
build = "build/releases/1.1/build/eco1"

[files]
synth = "$build/results/1_synth.v"
def = "$build/results/eco_final.def"
gds = "$build/results/eco_final.gds"

[[mode]]
name = "func"
sdc = ["build/releases/1.1/constraints/barbel_pae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/releases/1.1/constraints/barbel_pae_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and the RTL ties the scan outputs low"

[[extra_bench]]
top = "barbel_pae_control_tb"
files = ["build/releases/1.1/build/eco1/src/model/barbel_model_pkg.sv", "build/releases/1.1/build/eco1/src/tb/barbel_pae_control_tb.sv"]
plusargs = ["+test=axi", "+test=collide", "+test=reset_core", "+test=reset_axi", "+test=reset_both", "+test=events", "+test=urgent", "+test=refill"]

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# port budgets the specification gives beyond the locked ones
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.1]

# shift mode times every port at 40% of the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# neighbouring blocks, as the integration notes assume them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to the next, open only while the clock is low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "every access is one 32-bit word chosen by address bits 15 to 2 and the write strobes, and the protection type is ignored, as the interface document gives"

# the project's own checks, each seen to fail on a bad input (release runs only)
[[fault]]
name = "floorplan_routing_layer"
build = "sed -i 's/^export MAX_ROUTING_LAYER = Metal5$/export MAX_ROUTING_LAYER = TopMetal1/' build/releases/1.1/flow/config.mk"
command = "make -C build/releases/1.1 floorplan-report"
says = "FAIL  layers"
needs = ["build/releases/1.1/build/flow/results/3_place.def"]
release = true

[[fault]]
name = "clock_skew_limit"
build = "sed -i 's/MAX_SKEW) : 0.6}/MAX_SKEW) : 0.3}/' build/releases/1.1/scripts/clock_report.tcl"
command = "make -C build/releases/1.1 clock-report CLOCK_DEF=build/eco1/results/eco_final.def"
says = "FAIL clk_core skew"
needs = ["build/releases/1.1/build/eco1/results/eco_final.def"]
release = true

# own targets of the ECO (specification, Release 1.1): the patch's size, and no margin given away
[[goal]]
figure = "setup_slack_ns"
min = 0.045

[[goal]]
figure = "hold_slack_ns"
min = 0.0905

[[goal]]
figure = "cells_added"
max = 470

[[goal]]
figure = "cells_removed"
max = 1320

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
