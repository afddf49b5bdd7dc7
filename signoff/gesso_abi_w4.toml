# Sign-off configuration of gesso_abi_w4, the same RTL at WAYS = 4; the limits are the specification's, locked.
include = ["signoff/gesso_abi_w4.limits.toml", "signoff/common.toml"]
design = "design_w4.json"
patience = 4

# The flow's work folder; make signoff LEVEL=gesso_abi_w4 builds it in build/flow_w4.
[vars]
flow = "build/flow_w4"

[files]
synth = "$flow/results/asap7/gesso_abi_w4/base/1_2_yosys.v"
odb = "$flow/results/asap7/gesso_abi_w4/base/6_final.odb"
gds = "$flow/results/asap7/gesso_abi_w4/base/6_final.gds"

# Outline of the derivative, fixed from its first synthesis at 52% starting utilization, west edge 1.6 times the
# north edge (221.616 x 354.586 um, flow/floorplan_w4.tcl).
[[goal]]
figure = "die_area_um2"
min = 78550.0
max = 78650.0
