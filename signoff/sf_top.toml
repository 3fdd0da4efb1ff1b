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

# register port bits that no register uses
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no register is wider than 16 bits, so the upper half of cfg_rdata always reads 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field uses these cfg_wdata bits, so a write ignores them"
