# PKTZ sign-off, narrow outline

# The narrow outline keeps the first outline's netlist, scan chains and
# their order included, so it takes the same checks, modes, crossings and
# scan entry, and is compared with the first outline's synthesized netlist.
include = ["signoff/pktz_narrow.limits.toml", "signoff/pktz.common.toml"]

[files]
synth = "build/flow/results/asap7/pktz/base/1_2_yosys.v"
odb = "build/narrow/results/asap7/pktz/base/6_final.odb"
gds = "build/narrow/results/asap7/pktz/base/6_final.gds"

# Only placement and repair may change the first outline's routed netlist,
# and every pin keeps its edge and its place in the order along it.
[frozen]
start = "build/flow/results/asap7/pktz/base/6_final.odb"
keep = ["logic", "pin_order"]
