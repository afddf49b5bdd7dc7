# Sign-off configuration of gesso_abi; the limits are the specification's, locked.
include = "signoff/gesso_abi.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder; make signoff builds it in build/flow.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/gesso_abi/base/1_2_yosys.v"
odb = "$flow/results/asap7/gesso_abi/base/6_final.odb"
gds = "$flow/results/asap7/gesso_abi/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gesso_abi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gesso_abi.shift.sdc"]

# Our own simulation models: the kit's fakeram model ORs writes, and its fakeregfile model has other ports.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after global placement"

[[allow]]
what = "unread_input"
names = ["hdr_meta"]
reason = "hdr_meta bits 31:20, 47:46 and 63:56 are reserved and zero by the ingress pipeline's definition"
