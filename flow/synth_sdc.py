#!/usr/bin/env python3
"""synth_sdc.py FUNC.sdc OUT.sdc"""

import re
import sys

# The reset ports' bound applies only at the two synchronizers, since test_mode is held at 0 and
# the bypass passes nothing. Synthesis cannot follow the case analysis through the bypass cell and
# would read the bound as an exception on every enable that the reset reaches, leaving those
# registers ungated, so its copy goes without that line. For the same reason test_mode, which the
# timer never reads here, gets an arrival on clk_core, so that synthesis takes the resets behind
# the bypass as timed. A second clock on the port would make it a crossing and gate nothing, so
# clk_ring's registers stay ungated. Layout, views and sign-off keep the constraints as written.
RESET_BOUND = re.compile(r"^set_max_delay\s+\S+\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{rst_core_n rst_ring_n\}\]\s*$")
CORE_RESET = re.compile(r"^set_input_delay\s+\{\*\}\$core\s+0\s+\[get_ports\s+rst_core_n\]\s*$")
TEST_MODE = "set_input_delay {*}$core 0 [get_ports test_mode]\n"


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().splitlines(keepends=True)
    kept = []
    bounds = 0
    anchors = 0
    for line in lines:
        if RESET_BOUND.match(line):
            bounds += 1
            continue
        kept.append(line)
        if CORE_RESET.match(line):
            anchors += 1
            kept.append(TEST_MODE)
    if bounds != 1 or anchors != 1:
        sys.exit("synth_sdc: expected one reset bound and one core reset arrival in %s, found %d and %d"
                 % (source, bounds, anchors))
    with open(target, "w") as out:
        out.write("# written by flow/synth_sdc.py from %s for synthesis\n" % source)
        out.writelines(kept)


if __name__ == "__main__":
    main()
