#!/usr/bin/env python3
"""Writes small Liberty views of the block, their clocks and the slacks that the column check must print."""

import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
LOADS = [1.0, 4.0, 16.0, 64.0]
SLEWS = [5.0, 20.0, 80.0]
PIN_LOAD = 2.5
PERIODS = {"clk_core": 941.0, "clk_ring": 8000.0}
SETUP_UNCERTAINTY = 28.0
HOLD_UNCERTAINTY = 8.0
VARIATION = 0.05
BITS = range(8)

# every time in ps: insertion (min, max), clock-to-output delay and transition against LOADS,
# and constraints as a scalar or, for ring_in_valid at SS, against the data transition
SLOW = {
    "insertion": {"clk_core": (300.0, 310.0), "clk_ring": (280.0, 292.0)},
    "outputs": {
        "sym_strobe_out": ("clk_core", [380, 386, 404, 470], [375, 380, 398, 460], [10, 16, 40, 130], [8, 14, 36, 120]),
        "ring_out_valid": ("clk_ring", [400, 409, 430, 500], [396, 402, 424, 490], [12, 18, 44, 140], [9, 13, 38, 126]),
    },
    "inputs": {
        "sym_strobe_in": ("clk_core", -250.0, -244.0),
        "ring_in_valid": ("clk_ring", [-240, -234, -210], [-236, -230, -206]),
    },
}
FAST = {
    "insertion": {"clk_core": (180.0, 190.0), "clk_ring": (170.0, 178.0)},
    "outputs": {
        "sym_strobe_out": ("clk_core", [216, 219, 228, 260], [214, 217, 226, 256], [6, 9, 22, 70], [5, 8, 20, 64]),
        "ring_out_valid": ("clk_ring", [230, 234, 244, 280], [228, 231, 241, 276], [7, 10, 24, 74], [6, 9, 21, 68]),
    },
    "inputs": {
        "sym_strobe_in": ("clk_core", 190.0, 186.0),
        "ring_in_valid": ("clk_ring", 200.0, 196.0),
    },
}

# each data bit a little different, so a bit timed against the wrong partner shows
for bit in BITS:
    SLOW["outputs"]["ring_out_data[%d]" % bit] = ("clk_ring", [410 + 2 * bit, 416 + 2 * bit, 440 + 2 * bit, 510 + 2 * bit],
                                                  [405 + bit, 411 + bit, 433 + bit, 500 + bit],
                                                  [12, 18, 44, 140], [9, 13, 38, 126])
    SLOW["inputs"]["ring_in_data[%d]" % bit] = ("clk_ring", -230.0 + 3 * bit, -226.0 + 3 * bit)
    FAST["outputs"]["ring_out_data[%d]" % bit] = ("clk_ring", [232 + bit, 236 + bit, 246 + bit, 282 + bit],
                                                  [229 + bit, 232 + bit, 242 + bit, 278 + bit],
                                                  [7, 10, 24, 74], [6, 9, 21, 68])
    FAST["inputs"]["ring_in_data[%d]" % bit] = ("clk_ring", 204.0 - bit, 200.0 - bit)


def between(axis, values, point):
    for low in range(len(axis) - 1):
        if axis[low] <= point <= axis[low + 1]:
            return values[low] + (values[low + 1] - values[low]) * (point - axis[low]) / (axis[low + 1] - axis[low])
    raise ValueError("point outside the table")


def number_list(values, scale):
    return ", ".join("%.6g" % (value / scale) for value in values)


def scalar(kind, value, scale):
    return ["%s(scalar) {" % kind, '  values("%.6g");' % (value / scale), "}"]


def pin_text(name, corner, check, scale):
    lines = ['pin("%s") {' % name]
    if name in corner["outputs"]:
        clock, rise, fall, rise_slew, fall_slew = corner["outputs"][name]
        lines += ["  direction : output;", "  capacitance : 0;", "  timing() {",
                  '    related_pin : "%s";' % clock, "    timing_type : rising_edge;"]
        for kind, values in (("cell_rise", rise), ("rise_transition", rise_slew),
                             ("cell_fall", fall), ("fall_transition", fall_slew)):
            lines += ["    %s(load_table) {" % kind, '      values("%s");' % number_list(values, scale), "    }"]
        lines += ["  }"]
    else:
        clock, rise, fall = corner["inputs"][name][0], corner["inputs"][name][1], corner["inputs"][name][2]
        lines += ["  direction : input;", "  capacitance : %g;" % PIN_LOAD, "  timing() {",
                  '    related_pin : "%s";' % clock, "    timing_type : %s_rising;" % check]
        for kind, value in (("rise_constraint", rise), ("fall_constraint", fall)):
            if isinstance(value, list):
                lines += ["    %s(slew_table) {" % kind, '      values("%s");' % number_list(value, scale), "    }"]
            else:
                lines += ["    " + line for line in scalar(kind, value, scale)]
        lines += ["  }"]
    return ["    " + line for line in lines + ["}"]]


def write_view(path, corner, check, unit, insertion=True):
    scale = 1000.0 if unit == "1ns" else 1.0
    lines = ["/* written by tests/cases/column/gen_views.py */",
             "library (cfr_test) {",
             '  time_unit : "%s";' % unit,
             "  capacitive_load_unit (1,ff);",
             "  lu_table_template(load_table) {",
             "    variable_1 : total_output_net_capacitance;",
             '    index_1("%s");' % number_list(LOADS, 1.0),
             "  }",
             "  lu_table_template(slew_table) {",
             "    variable_1 : constrained_pin_transition;",
             '    index_1("%s");' % number_list(SLEWS, scale),
             "  }",
             '  cell ("cfr") {',
             "    area : 1234.5",
             "    is_macro_cell : true;"]
    for clock, (early, late) in corner["insertion"].items():
        lines += ['    pin("%s") {' % clock, "      direction : input;", "      clock : true;", "      capacitance : 1.2;"]
        if insertion:
            for kind, value in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
                lines += ["      timing() {", "        timing_type : %s;" % kind]
                lines += ["        " + line for line in scalar("cell_rise", value, scale)]
                lines += ["        " + line for line in scalar("cell_fall", value + 4, scale)]
                lines += ["      }"]
        lines += ["    }"]
    for name in ("sym_strobe_in", "sym_strobe_out", "ring_in_valid", "ring_out_valid"):
        lines += pin_text(name, corner, check, scale)
    for bus, direction in (("ring_in_data", "input"), ("ring_out_data", "output")):
        lines += ['    bus("%s") {' % bus, "      direction : %s;" % direction]
        for bit in reversed(BITS):
            lines += ["  " + line for line in pin_text("%s[%d]" % (bus, bit), corner, check, scale)]
        lines += ["    }"]
    lines += ["  }", "}"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def expected_slacks():
    lines = []
    pairs = [("sym_strobe_out", "sym_strobe_in"), ("ring_out_valid", "ring_in_valid")]
    pairs += [("ring_out_data[%d]" % bit, "ring_in_data[%d]" % bit) for bit in BITS]
    for output, data_input in pairs:
        clock = SLOW["outputs"][output][0]
        setup = []
        variation = VARIATION * sum(SLOW["insertion"][clock])
        for edge in (0, 1):
            delay = between(LOADS, SLOW["outputs"][output][1 + edge], PIN_LOAD)
            slew = between(LOADS, SLOW["outputs"][output][3 + edge], PIN_LOAD)
            constraint = SLOW["inputs"][data_input][1 + edge]
            if isinstance(constraint, list):
                constraint = between(SLEWS, constraint, slew)
            setup.append(PERIODS[clock] - SETUP_UNCERTAINTY - variation - delay - constraint)
        hold = []
        variation = VARIATION * sum(FAST["insertion"][clock])
        for edge in (0, 1):
            delay = between(LOADS, FAST["outputs"][output][1 + edge], PIN_LOAD)
            hold.append(delay - FAST["inputs"][data_input][1 + edge] - HOLD_UNCERTAINTY - variation)
        lines.append("slack %s -> %s (%s): setup %.1f ps, hold %.1f ps" % (output, data_input, clock, min(setup), min(hold)))
    return lines


def main():
    write_view(os.path.join(FOLDER, "cfr_ss.lib"), SLOW, "setup", "1ps")
    write_view(os.path.join(FOLDER, "cfr_ff.lib"), FAST, "hold", "1ns")

    # the fast view without insertion, for the measured-insertion path
    write_view(os.path.join(FOLDER, "cfr_ff_bare.lib"), FAST, "hold", "1ns", insertion=False)

    # a strobe output 800 ps late, which must fail setup
    late = dict(SLOW, outputs=dict(SLOW["outputs"]))
    clock, rise, fall, rise_slew, fall_slew = SLOW["outputs"]["sym_strobe_out"]
    late["outputs"]["sym_strobe_out"] = (clock, [value + 800 for value in rise], [value + 800 for value in fall],
                                         rise_slew, fall_slew)
    write_view(os.path.join(FOLDER, "cfr_ss_late.lib"), late, "setup", "1ps")

    with open(os.path.join(FOLDER, "clocks.sdc"), "w") as out:
        out.write("# written by tests/cases/column/gen_views.py, times in ps\n")
        for clock, period in PERIODS.items():
            out.write("create_clock -name %s -period %g [get_ports %s]\n" % (clock, period, clock))
        out.write("set_clock_uncertainty -setup %g [all_clocks]\n" % SETUP_UNCERTAINTY)
        out.write("set_clock_uncertainty -hold %g [all_clocks]\n" % HOLD_UNCERTAINTY)
    with open(os.path.join(FOLDER, "expected.txt"), "w") as out:
        out.write("\n".join(expected_slacks()) + "\n")


if __name__ == "__main__":
    main()
