# sf_slice sign-off configuration
include = "signoff/sf_slice.limits.toml"
design = "designs/sf_slice.json"
patience = 3

[files]
synth = "build/flow/results/asap7/sf_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sf_slice/base/6_final.odb"
gds = "build/flow/results/asap7/sf_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice_shift.sdc"]

# Port budgets of the slice, from the top's plan (they are not locked)

# requests from the top's crossbar register, and req_ready back to it
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# results straight to the top's east-edge ports
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# controls from the register file
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# status to the register file's read multiplexer
[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the top's registered reset
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports, straight from the top's pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into two chains after global placement"
