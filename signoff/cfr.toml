include = ["signoff/cfr.limits.toml", "signoff/cfr_power.toml", "signoff/cfr_common.toml"]
design = "design.json"

# the GDS is the hand-off one, outline drawn as the L and the DEF's marker layers dropped
[files]
synth = "build/flow/synth/cfr.v"
def = "build/flow/results/asap7/cfr/eco/6_final.def"
gds = "build/views/cfr.gds"

# clock gating at the registers, the memories and the IFFT's short delay lines: the workload's
# power, against 44.0 mW for release 2.1
[[goal]]
figure = "power_mw"
max = 41.0
