# sf_slice sign-off configuration
include = "signoff/sf_slice.limits.toml"
design = "designs/sf_slice.json"
patience = 3

[files]
synth = "build/flow/results/asap7/sf_slice/base/1_synth.v"
odb = "build/flow/results/asap7/sf_slice/base/6_final.odb"
gds = "build/flow/results/asap7/sf_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into two chains after global placement"
