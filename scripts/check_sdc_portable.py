#!/usr/bin/env python3
# ============================================================================
# check_sdc_portable.py
# Hand-off constraints hold plain SDC and literal values
# ============================================================================

import re
import sys

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock",
    "create_generated_clock", "current_design", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_mode", "set_wire_load_model",
}

# Tcl that an SDC may hold around object queries
SDC_TCL = {"list"}

# A path of this machine: a slash that opens a word, or a home folder.
MACHINE_PATH = re.compile(r"(?:^|[\s\"'{\[(=])(?:/[A-Za-z0-9_.+-]+){2,}|~/")


def statements(lines):
    text, first = "", None
    for number, line in enumerate(lines, 1):
        if first is None:
            first = number
        if line.rstrip("\n").endswith("\\"):
            text += line.rstrip("\n")[:-1] + " "
            continue
        yield first, text + line.rstrip("\n")
        text, first = "", None
    if first is not None:
        yield first, text


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_sdc_portable.py FILE.sdc")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"sdc_portable: FAIL {error}")
        return 1

    misses = []
    clocks = 0
    for number, statement in statements(lines):
        if MACHINE_PATH.search(statement):
            misses.append((number, "names a path of this machine"))
        body = statement.strip()
        if not body or body.startswith("#"):
            continue
        # Object names in braces may hold brackets and dollar signs.
        bare = body
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "NAME", bare)
        word = bare.split()[0]
        if word == "create_clock":
            clocks += 1
        if word in ("source", "read_sdc", "include"):
            misses.append((number, f"reads another file ({word})"))
        elif word not in SDC_COMMANDS:
            misses.append((number, f"runs {word}, which is no SDC command"))
        for inner in re.findall(r"\[\s*([^\s\]]+)", bare):
            if inner not in SDC_COMMANDS | SDC_TCL:
                misses.append((number, f"calls {inner}, which is no SDC command"))
        if "$" in bare:
            misses.append((number, "substitutes a variable"))

    for number, reason in misses:
        print(f"sdc_portable: {path}:{number}: {reason}")
    if clocks == 0:
        print(f"sdc_portable: FAIL {path} creates no clock")
        return 1
    if misses:
        print(f"sdc_portable: FAIL {path}, {len(misses)} lines")
        return 1
    print(f"sdc_portable: {path} pass, {len(lines)} lines, {clocks} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
