# release 1.1: the activation change spliced into the routed release 1.0 database
include = ["signoff/cfr.limits.toml", "signoff/cfr_power.toml", "signoff/cfr_common.toml",
           "signoff/cfr_activation_frozen.toml"]
design = "build/eco/src/design.json"

# the synthesized netlist of the patched RTL is the reference for equivalence
[files]
synth = "build/eco/synth/cfr.v"
def = "build/flow/results/asap7/cfr/activation/6_final.def"
gds = "build/views-activation/cfr.gds"

# the activation count travels in the snapshot beside the set
[[crossing]]
scheme = "qualified"
from = ["u_config_sync.send_set"]
to = ["u_config_sync.cfg_timed", "u_config_sync.cfg_count"]
reason = "timed flag and activation count of the snapshot, held with the set from a ring cycle before the request rises until the acknowledge returns, captured by the synchronized request"

# the change moves and resizes no start cell
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"
