include = "signoff/barbel_pae.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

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
plusargs = ["+test=axi", "+test=collide", "+test=reset_core", "+test=reset_axi", "+test=reset_both", "+test=events"]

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
