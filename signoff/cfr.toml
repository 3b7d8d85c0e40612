include = ["signoff/cfr.limits.toml", "signoff/cfr_power.toml", "signoff/cfr_common.toml"]
design = "design.json"

# the GDS is the hand-off one, outline drawn as the L and the DEF's marker layers dropped
[files]
synth = "build/flow/synth/cfr.v"
def = "build/flow/results/asap7/cfr/eco/6_final.def"
gds = "build/views/cfr.gds"

# register-level clock gating: the workload's power, against 69.5 mW for release 1.2
[[goal]]
figure = "power_mw"
max = 65.0
