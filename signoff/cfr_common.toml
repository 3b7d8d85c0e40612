[[mode]]
name = "func"
sdc = ["constraints/func/cfr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/cfr.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage synchronizer"

# scan ports in functional mode: the chains carry functional flip-flops, so
# their ends get the budget of the domain they sit in (chain 0 is clk_ring)
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[coverage.exclude]]
module = "cfr_excess_rom"
reason = "constant table, which the cases index only where their peaks reach. make unit-excess, run by make ci and make signoff, compares rtl/cfr_excess_rom.sv with the output of scripts/gen_excess_rom.py and runs tests/unit/excess_tb.sv, which indexes all 256 entries at P = 2, 3 and 4 and checks the coefficients bit-exactly against the reference model. A change of one in any entry alters a checked coefficient"

[[coverage.exclude]]
module = "cfr_twiddle_rom"
text = ["default"]
reason = "the octant address never exceeds 512, so the default arm of the table is unreachable"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_acknowledge", "u_config_sync.config_request", "u_config_sync.reload", "u_config_sync.reload_request", "u_config_sync.status_acknowledge", "u_config_sync.status_request"]
reason = "four-phase handshake bits of the configuration and status transfers, the reload flag (core in reset or waiting for its set) and the reload request (core out of reset and waiting), each a register into a two-stage cfr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.send_set"]
to = ["u_config_sync.cfg_iterations", "u_config_sync.cfg_threshold", "u_config_sync.cfg_weight_16qam", "u_config_sync.cfg_weight_qpsk", "u_config_sync.cfg_weight_unused", "u_config_sync.cfg_timed", "u_config_sync.cfg_count"]
reason = "configuration snapshot with its timed flag and activation count, held from a ring cycle before the request rises until the acknowledge returns, captured by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_set"]
to = ["u_config_sync.ring_status", "u_config_sync.ring_strobe_count", "u_config_sync.ring_symbol_count"]
reason = "status words, held from before the status request rises until 31 core cycles after it falls, captured by the synchronized request"

