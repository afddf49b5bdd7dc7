# Sign-off configuration of gesso_abi; the limits are the specification's, locked.
include = ["signoff/gesso_abi.limits.toml", "signoff/common.toml"]
design = "design.json"
patience = 4

# The flow's work folder; make signoff builds it in build/flow.
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/gesso_abi/base/1_2_yosys.v"
odb = "$flow/results/asap7/gesso_abi/base/6_final.odb"
gds = "$flow/results/asap7/gesso_abi/base/6_final.gds"
