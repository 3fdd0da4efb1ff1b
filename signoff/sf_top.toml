# sf_top sign-off configuration
include = ["signoff/sf_top.limits.toml", "signoff/sf_top_bumps.toml"]
design = "designs/sf_top.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sf_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sf_top/base/6_final.odb"
gds = "build/flow/results/asap7/sf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "sf_slice"
lef = "build/flow/results/asap7/sf_slice/base/sf_slice.lef"
gds = "build/flow/results/asap7/sf_slice/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/sf_slice/base/sf_slice_slow.lib", typical = "build/flow/results/asap7/sf_slice/base/sf_slice_typ.lib", fast = "build/flow/results/asap7/sf_slice/base/sf_slice_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.port_request", "u_regfile.port_ack"]
reason = "the register port's four-phase handshake crosses each way through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.port_write", "u_cfg_port.port_addr", "u_cfg_port.port_wdata", "u_regfile.port_rdata"]
reason = "access and read data are held stable while the handshake crosses, and are copied only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into the top's chains after global placement"
