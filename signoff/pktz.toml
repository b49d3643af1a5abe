# PKTZ sign-off, first outline

include = ["signoff/pktz.limits.toml", "signoff/pktz.common.toml"]

[files]
synth = "build/flow/results/asap7/pktz/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pktz/base/6_final.odb"
gds = "build/flow/results/asap7/pktz/base/6_final.gds"
