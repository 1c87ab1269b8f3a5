include = ["signoff/barbel_pae.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# A gate-level run had 20 minutes at patience 2. The slowest gate-level runs on the routed netlist, at 8 sign-off
# jobs, took 457 s (saturate) and 423 s (saturate_lane), where the single saturation run before took 1,465 s
# (runs/r12_gatesim_timeout.rst); patience 3 gives 30 minutes, so the slowest run uses a quarter of its time-out
# here and two fifths on a host 1.6 times slower, as the one where the single run timed out was.
patience = 3

# the flow's build folder, which a trial layout can replace with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/results/1_synth.v"
def = "$build/results/eco_final.def"
gds = "$build/results/eco_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/barbel_pae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barbel_pae_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement, and the RTL ties the scan outputs low"

[[extra_bench]]
top = "barbel_pae_control_tb"
files = ["model/barbel_model_pkg.sv", "tb/barbel_pae_control_tb.sv"]
plusargs = ["+test=axi", "+test=collide", "+test=reset_core", "+test=reset_axi", "+test=reset_both", "+test=events", "+test=urgent", "+test=refill", "+test=reset_select"]

# mutants that the two benches above leave: 15 (code memory 1's address gate), and runs that stop and restart the
# aggressor in each phase of its start sequence
[[extra_bench]]
top = "barbel_pae_power_tb"
files = ["model/barbel_model_pkg.sv", "tb/barbel_pae_power_tb.sv"]
plusargs = ["+test=victim_one", "+test=agg_restart"]

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# own target of release 2.0 (specification, Power and clock gating): 20% below release 1.1's 146.9 mW on the workload
# run at the typical corner; it is the project's target for the next tape-out, not a limit of the requirements
[[goal]]
figure = "power_mw"
max = 117.5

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
build = "sed -i 's/^export MAX_ROUTING_LAYER = Metal5$/export MAX_ROUTING_LAYER = TopMetal1/' flow/config.mk"
command = "make floorplan-report"
says = "FAIL  layers"
needs = ["build/flow/results/3_place.def"]
release = true

[[fault]]
name = "clock_skew_limit"
build = "sed -i 's/MAX_SKEW) : 0.6}/MAX_SKEW) : 0.3}/' scripts/clock_report.tcl"
command = "make clock-report CLOCK_DEF=build/flow/results/eco_final.def"
says = "FAIL clk_core skew"
needs = ["build/flow/results/eco_final.def"]
release = true
