#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power tables of a sign-off run by group, unit and clock gate
# ============================================================================
"""usage: power_breakdown.py [--macro-mw MW] SIGNOFF_OUT NETLIST.v TABLES_DIR

Reads SIGNOFF_OUT/power/instances.tsv, SIGNOFF_OUT/activity/activity.tcl,
SIGNOFF_OUT/power/clocks.log and SIGNOFF_OUT/report.json of a finished
sign-off run and the final netlist of its layout. Writes breakdown.rst and
one TSV per table into TABLES_DIR and prints a summary.

Groups follow the timer's report_power, as sign-off forms them:

  clock          every cell whose output carries a clock, that is the
                 buffers and clock gates reached from a clock port through
                 combinational cells and gate CLK to GCLK arcs
  sequential     flops and latches that are not in the clock group
  macro          the SRAMs, each with MW added (power.macro_mw in the
                 sign-off limits, 1.5 mW for fakeram_256x64)
  combinational  everything else (fillers and taps count zero)

The group sums must match report.json within 0.5%, or the script fails.

Units are register name prefixes (u_col_eng, u_col_eng.u_kgen, ...). A
combinational cell takes the unit of the registers, SRAMs or clock gate
enables that its output reaches in the fewest cells (majority on a tie),
else the unit of the registers or SRAMs nearest behind its inputs, else
"top". A clock cell's power is split over the units of all the sinks
below it, in proportion to their count.
"""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
NUMBER = re.compile(r"^[-+]?[\d.]+(-[\d.]+)?$")
TOLERANCE = 0.005
ALWAYS_ON = 0.95
GROUPS = ("clock", "sequential", "combinational", "macro")
GROUP_TITLES = {"clock": "clock network", "sequential": "registers", "combinational": "combinational", "macro": "SRAM"}


def fail(message):
    sys.exit(f"power_breakdown: FAIL {message}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"netlist: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, flags=re.S)
        if not module:
            fail(f"{path} holds no module")
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        statement_shape = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", flags=re.S)
        pin_shape = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", flags=re.S)
        for statement in module.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self._ports(head, statement)
                continue
            if head == "wire":
                continue
            if head == "assign":
                fail(f"{path} has assign statements, which this reader does not follow")
            match = statement_shape.match(statement)
            if not match:
                fail(f"unparsed netlist statement: {statement[:120]}")
            master, name = match.group(1), self._name(match.group(2))
            pins = {}
            for pin, value in pin_shape.findall(match.group(3)):
                if value.startswith("{"):
                    nets = [self._name(net) for net in value[1:-1].split(",")]
                else:
                    nets = [self._name(value)] if value.strip() else []
                pins[pin] = nets
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
            self.cells[name] = (master, pins)

    @staticmethod
    def _name(token):
        token = token.strip()
        return token[1:] if token.startswith("\\") else token

    def _ports(self, kind, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
        for name in match.group(5).split(","):
            name = self._name(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def outputs_of(self, name):
        return [net for pin, nets in self.cells[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def inputs_of(self, name):
        return [(pin, net) for pin, nets in self.cells[name][1].items() if pin not in OUTPUT_PINS for net in nets]


def kind_of(master):
    if not STANDARD_CELL.search(master):
        return "macro"
    if REGISTER.match(master):
        return "register"
    if CLOCK_GATE.match(master):
        return "gate"
    return "logic"


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def short_cell(master):
    return STANDARD_CELL.sub("", master) + ("_SL" if master.endswith("_SL") else "")


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
def read_power(path, netlist):
    watts = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"power table: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} lacks its header")
    parts = collections.Counter()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4 or not all(math.isfinite(value) for value in values):
            fail(f"{path} line {number} is not an instance row: {line[:100]}")
        watts[fields[0]] = values[3]
        for part, value in zip(("internal", "switching", "leakage"), values):
            parts[part] += value

    # A run still in progress leaves a partial table, which this comparison catches.
    missing = netlist.cells.keys() - watts.keys()
    extra = watts.keys() - netlist.cells.keys()
    if missing or extra:
        example = sorted(missing or extra)[0]
        fail(f"{path} and the netlist differ: {len(missing)} instances missing from the table, "
             f"{len(extra)} not in the netlist (e.g. {example})")
    return watts, parts


def read_activity(path):
    rates = {}
    shape = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        with open(path) as handle:
            for line in handle:
                match = shape.match(line)
                if match:
                    rates[match.group(1).replace("\\", "")] = float(match.group(2))
    except OSError as error:
        fail(f"activity: {error}")
    if not rates:
        fail(f"{path} holds no activity")
    return rates


def read_clocks(path):
    try:
        log = Path(path).read_text()
    except OSError as error:
        fail(f"clock log: {error}")
    clocks = {source: float(period) * 1e9 for source, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", log, re.M)}
    if not clocks or "SCRIPT FINISHED" not in log:
        fail(f"{path} names no clock or did not finish")
    groups = collections.defaultdict(set)
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M):
        groups[group].add(name)
    return clocks, groups


def read_report(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"report: {path}: {error}")
    needed = [f"{group}_power_mw" for group in GROUPS] + ["power_mw", "workload_ns"]
    if lost := [key for key in needed if key not in figures]:
        fail(f"{path} has no {', '.join(lost)}")
    return figures


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
class ClockTree:
    """Cells and sinks below each clock port, with level, parent cell and nearest gate."""

    def __init__(self, netlist, roots):
        self.level = {}
        self.root = {}
        self.parent = {}
        self.gate = {}
        self.sinks = {}
        for port in roots:
            if port not in netlist.inputs:
                fail(f"clock {port} is not an input port of the netlist")
            self.level[port], self.root[port], self.gate[port] = 0, port, port
            queue = collections.deque([port])
            while queue:
                above = queue.popleft()
                nets = [above] if above == port else netlist.outputs_of(above)
                for net in nets:
                    for cell, pin in netlist.loads.get(net, []):
                        kind = kind_of(netlist.cells[cell][0])
                        if kind in ("register", "macro"):
                            if pin in ("CLK", "clk"):
                                self.sinks[cell] = above
                            continue
                        if kind == "gate" and pin != "CLK":
                            continue
                        if cell in self.level:
                            fail(f"{cell} is reached twice in the clock network")
                        self.level[cell] = self.level[above] + 1
                        self.root[cell] = port
                        self.parent[cell] = above
                        self.gate[cell] = cell if kind == "gate" else self.gate[above]
                        queue.append(cell)
        self.cells = [cell for cell in self.level if cell not in roots]
        self.below = collections.defaultdict(list)
        for sink, above in self.sinks.items():
            while True:
                self.below[above].append(sink)
                if above in roots:
                    break
                above = self.parent[above]

    def gate_above(self, cell):
        """The nearest clock gate or port above a sink or clock cell."""
        above = self.sinks.get(cell) or self.parent[cell]
        return self.gate[above]


# ----------------------------------------------------------------------------
# Units of combinational cells
# ----------------------------------------------------------------------------
def spread_units(netlist, seeds, candidates, forward):
    """Labels candidate cells level by level from the seeds, by majority of the labelled neighbours one step closer."""
    units = {}
    frontier = list(seeds)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell, unit, pins in frontier:
            if forward:
                nets = netlist.outputs_of(cell)
                neighbours = [load for net in nets for load, _ in netlist.loads.get(net, [])]
            else:
                nets = [net for pin, net in netlist.inputs_of(cell) if pins is None or pin in pins]
                neighbours = [netlist.driver[net][0] for net in nets if net in netlist.driver]
            for neighbour in neighbours:
                if neighbour in candidates and neighbour not in units:
                    votes[neighbour][unit] += 1
        frontier = []
        for cell in sorted(votes):
            unit = sorted(votes[cell].items(), key=lambda item: (-item[1], item[0]))[0][0]
            units[cell] = unit
            frontier.append((cell, unit, None))
    return units


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(value):
    return f"{value:.3f}"


class Table:
    def __init__(self, name, title, intro, columns, rows, note=""):
        self.name, self.title, self.intro, self.columns, self.rows, self.note = name, title, intro, columns, rows, note

    def rst(self):
        cells = [[str(value) for value in row] for row in [self.columns] + self.rows]
        widths = [max(len(row[index]) for row in cells) for index in range(len(self.columns))]
        rule = "  ".join("=" * width for width in widths)
        text = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
        for row in cells[1:]:
            row = [value or ("-" if index == 0 else "") for index, value in enumerate(row)]
            text.append("  ".join(value.rjust(width) if NUMBER.match(value) else value.ljust(width)
                                  for value, width in zip(row, widths)).rstrip())
        text.append(rule)
        return "\n".join(text)

    def tsv(self, folder):
        with open(folder / f"{self.name}.tsv", "w") as handle:
            for row in [self.columns] + self.rows:
                handle.write("\t".join(str(value) for value in row) + "\n")


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[0][7:])
    parser.add_argument("out")
    parser.add_argument("netlist")
    parser.add_argument("tables")
    parser.add_argument("--macro-mw", type=float, default=1.5)
    args = parser.parse_args()
    out = Path(args.out)

    # Inputs
    figures = read_report(out / "report.json")
    netlist = Netlist(args.netlist)
    watts, parts = read_power(out / "power" / "instances.tsv", netlist)
    rates = read_activity(out / "activity" / "activity.tcl")
    clocks, signoff_groups = read_clocks(out / "power" / "clocks.log")
    roots = sorted(clocks, key=lambda port: clocks[port])
    for port in roots:
        if not rates.get(port):
            fail(f"the activity has no toggles on the clock port {port}")
    kinds = {name: kind_of(master) for name, (master, _) in netlist.cells.items()}
    for name, kind in kinds.items():
        if kind == "macro":
            watts[name] += args.macro_mw / 1e3

    # Groups
    tree = ClockTree(netlist, roots)
    group_of = {}
    for name, kind in kinds.items():
        if name in tree.level:
            group_of[name] = "clock"
        elif kind == "macro":
            group_of[name] = "macro"
        elif kind == "register":
            group_of[name] = "sequential"
        else:
            group_of[name] = "combinational"
    totals = collections.Counter()
    counts = collections.Counter()
    for name, group in group_of.items():
        totals[group] += watts[name]
        counts[group] += 0 if PHYSICAL.match(netlist.cells[name][0]) else 1

    # The timer lists the SRAMs as registers too, and sign-off moves them to the macro group afterwards.
    mine = {group: {name for name, own in group_of.items() if own == group} for group in ("clock", "sequential")}
    theirs = {"clock": signoff_groups["clock"],
              "sequential": {name for name in signoff_groups["sequential"] - signoff_groups["clock"] if kinds.get(name) != "macro"}}
    membership = {group: (len(mine[group] - theirs[group]), len(theirs[group] - mine[group])) for group in mine}

    checks = []
    for group in GROUPS:
        reported = figures[f"{group}_power_mw"]
        ours = totals[group] * 1e3
        error = abs(ours - reported) / reported if reported else abs(ours)
        checks.append((group, ours, reported, error))
    total_mw = sum(totals.values()) * 1e3
    checks.append(("total", total_mw, figures["power_mw"], abs(total_mw - figures["power_mw"]) / figures["power_mw"]))

    group_rows = [[GROUP_TITLES[group], counts[group], f"{ours:.3f}", f"{reported:.3f}", f"{100 * (ours - reported) / reported:+.3f}"]
                  for group, ours, reported, _ in checks[:-1]]
    group_rows.append(["total", sum(counts.values()), f"{total_mw:.3f}", f"{figures['power_mw']:.3f}",
                       f"{100 * (total_mw - figures['power_mw']) / figures['power_mw']:+.3f}"])

    # Tables are written only once the groups agree with sign-off, to avoid leaving a set that looks good.
    bad = [(group, ours, reported) for group, ours, reported, error in checks if error > TOLERANCE]
    if bad:
        fail("; ".join(f"{group} {ours:.3f} mW against sign-off's {reported:.3f} mW" for group, ours, reported in bad))

    # Units
    register_unit = {name: unit_of(name) for name, kind in kinds.items() if kind in ("register", "macro")}
    clock_units = {}
    for cell in tree.cells:
        below = collections.Counter(register_unit[sink] for sink in tree.below[cell])
        clock_units[cell] = below or collections.Counter({"top": 1})
    gate_unit = {cell: sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0]
                 for cell, units in clock_units.items() if kinds[cell] == "gate"}
    logic = {name for name, group in group_of.items()
             if group == "combinational" and kinds[name] == "logic" and not PHYSICAL.match(netlist.cells[name][0])}
    seeds = [(name, unit, None) for name, unit in register_unit.items()]
    seeds += [(name, unit, {"ENA", "SE"}) for name, unit in gate_unit.items()]
    unit_of_logic = spread_units(netlist, seeds, logic, forward=False)
    rest = logic - unit_of_logic.keys()
    behind = spread_units(netlist, [(name, unit, None) for name, unit in register_unit.items()], rest, forward=True)
    unit_of_logic |= behind
    unassigned = logic - unit_of_logic.keys()
    counted_logic = collections.Counter()
    counted_logic["by output cone"] = len(logic) - len(rest)
    counted_logic["by input cone"] = len(behind)
    counted_logic["top"] = len(unassigned)

    by_unit = collections.defaultdict(collections.Counter)
    for name, group in group_of.items():
        if group == "clock":
            units = clock_units[name]
            count = sum(units.values())
            for unit, number in units.items():
                by_unit[unit]["clock"] += watts[name] * number / count
        elif group in ("sequential", "macro"):
            by_unit[register_unit[name]][group] += watts[name]
            by_unit[register_unit[name]]["flops" if group == "sequential" else "srams"] += 1
        else:
            by_unit[unit_of_logic.get(name, "top")]["combinational"] += watts[name]
    unit_rows = []
    grand = sum(totals.values())
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit][group] for group in GROUPS)):
        values = by_unit[unit]
        total = sum(values[group] for group in GROUPS)
        unit_rows.append([unit, int(values["flops"]), mw(values["sequential"]), mw(values["clock"]), mw(values["combinational"]),
                          mw(values["macro"]), mw(total), f"{100 * total / grand:.1f}"])
    unit_check = sum(sum(values[group] for group in GROUPS) for values in by_unit.values())
    if abs(unit_check - grand) > 1e-9 * grand + 1e-12:
        fail(f"the units sum to {unit_check * 1e3:.4f} mW, not the design's {grand * 1e3:.4f} mW")

    # Groups per clock gate
    cycles = {port: rates[port] / 2 for port in roots}
    members = collections.defaultdict(list)
    buffers = collections.defaultdict(list)
    for sink in tree.sinks:
        if kinds[sink] == "register":
            members[tree.gate_above(sink)].append(sink)
    for cell in tree.cells:
        if kinds[cell] == "gate":
            buffers[cell].append(cell)
        else:
            buffers[tree.gate[cell]].append(cell)
    changes = {}
    for name in register_unit:
        if kinds[name] != "register":
            continue
        pins = netlist.cells[name][1]
        output = "Q" if "Q" in pins and pins["Q"] else "QN"
        changes[name] = rates.get(f"{name}.{output}")
    if lost := [name for name, value in changes.items() if value is None]:
        fail(f"the activity has no output toggles for {len(lost)} registers (e.g. {lost[0]})")
    gate_rows = []
    gate_records = []
    for gate in roots + [cell for cell in tree.cells if kinds[cell] == "gate"]:
        root = tree.root[gate]
        flops = members.get(gate, [])
        if gate in roots:
            parent, clock_share = "", 1.0
        else:
            parent = tree.gate_above(gate)
            clock_share = rates.get(f"{gate}.GCLK", 0.0) / rates[root]
        per_flop = [changes[flop] / cycles[root] for flop in flops]
        mean_change = sum(per_flop) / len(per_flop) if per_flop else 0.0
        some_low = max(per_flop, default=0.0)
        some_high = min(clock_share, sum(per_flop))
        flop_watts = sum(watts[flop] for flop in flops)
        clock_watts = sum(watts[cell] for cell in buffers.get(gate, []))
        units = collections.Counter(register_unit[flop] for flop in flops)
        unit = sorted(units.items(), key=lambda item: (-item[1], item[0]))[0][0] if units else gate_unit.get(gate, "")
        gate_records.append({"gate": gate, "root": root, "share": clock_share, "flops": flops, "units": units})
        gate_rows.append([gate, parent, unit, len(flops), share(clock_share), share(mean_change),
                          share(mean_change / clock_share) if clock_share else "",
                          f"{some_low:.3f}-{some_high:.3f}", mw(flop_watts), mw(clock_watts),
                          flop_watts, root])
    gate_rows.sort(key=lambda row: (-row[10], row[0]))
    gate_rows = [row[:10] for row in gate_rows]

    # Always clocked flops
    on_units = collections.defaultdict(collections.Counter)
    for record in gate_records:
        on = record["share"] > ALWAYS_ON
        for flop in record["flops"]:
            unit = register_unit[flop]
            on_units[unit]["flops"] += 1
            if on:
                on_units[unit]["on"] += 1
                on_units[unit]["on_watts"] += watts[flop]
            on_units[unit]["watts"] += watts[flop]
    on_rows = []
    for unit in sorted(on_units, key=lambda unit: (-on_units[unit]["on_watts"], unit)):
        values = on_units[unit]
        on_rows.append([unit, int(values["flops"]), int(values["on"]), f"{100 * values['on'] / values['flops']:.1f}",
                        mw(values["on_watts"]), mw(values["watts"])])
    on_total = [sum(on_units[unit][key] for unit in on_units) for key in ("flops", "on", "on_watts", "watts")]
    on_rows.append(["all", int(on_total[0]), int(on_total[1]), f"{100 * on_total[1] / on_total[0]:.1f}",
                    mw(on_total[2]), mw(on_total[3])])
    bins = [(0.95, 1.01, "above 0.95"), (0.5, 0.95, "0.50 to 0.95"), (0.05, 0.5, "0.05 to 0.50"), (-1, 0.05, "below 0.05")]
    bin_rows = []
    for low, high, label in bins:
        chosen = [record for record in gate_records if low < record["share"] <= high and record["flops"]]
        flops = [flop for record in chosen for flop in record["flops"]]
        bin_rows.append([label, len(chosen), len(flops), mw(sum(watts[flop] for flop in flops))])

    # Clock tree by level
    level_rows = []
    for port in roots:
        by_level = collections.defaultdict(lambda: {"buffers": collections.Counter(), "gates": 0, "buffer_watts": 0.0,
                                                    "gate_watts": 0.0, "sinks": 0, "srams": 0})
        for cell in tree.cells:
            if tree.root[cell] != port:
                continue
            entry = by_level[tree.level[cell]]
            if kinds[cell] == "gate":
                entry["gates"] += 1
                entry["gate_watts"] += watts[cell]
            else:
                entry["buffers"][short_cell(netlist.cells[cell][0])] += 1
                entry["buffer_watts"] += watts[cell]
        for sink, above in tree.sinks.items():
            if tree.root[above] == port:
                by_level[tree.level[above]]["srams" if kinds[sink] == "macro" else "sinks"] += 1
        for level in sorted(by_level):
            entry = by_level[level]
            types = " ".join(f"{cell}:{number}" for cell, number in sorted(entry["buffers"].items(), key=lambda item: (-item[1], item[0])))
            level_rows.append([port, level, sum(entry["buffers"].values()), types, mw(entry["buffer_watts"]), entry["gates"],
                               mw(entry["gate_watts"]), entry["sinks"], entry["srams"]])

    # Documents
    tables_dir = Path(args.tables)
    tables_dir.mkdir(parents=True, exist_ok=True)
    window = f"{figures['workload_ns']:.0f} ns"
    tables = [
        Table("groups", "Power by group",
              "The groups are those of the timer's power report. Clock network holds the clock buffers and clock gates, "
              f"and SRAM includes the {args.macro_mw:g} mW that sign-off adds to each macro. The count of combinational "
              "cells leaves out the fillers and taps.",
              ["group", "cells", "mW", "sign-off mW", "difference %"], group_rows),
        Table("units", "Power by unit",
              "Units are the register name prefixes. A combinational cell is counted in the unit of the registers, SRAMs "
              "or clock gate enables that its output reaches through the fewest cells, or failing that in the unit of the "
              "nearest registers behind its inputs. A clock cell is split over the units of the sinks below it.",
              ["unit", "flops", "registers mW", "clock mW", "combinational mW", "SRAM mW", "total mW", "share %"], unit_rows),
        Table("gates", "Register groups by clock gate",
              "A group holds the flops whose clock pin is reached from the gate output through clock buffers only. Clock "
              "share is the ratio of gate output toggles to clock port toggles, and changes per cycle is the mean of the "
              "flop output toggles over the cycles of its clock port in the window. The range for some flop changing is bounded below "
              "by the busiest flop and above by the clock share and by the sum over the flops. Clock mW holds the gate "
              "and the buffers below it down to the next gate.",
              ["gate", "parent", "unit", "flops", "clock share", "changes/cycle", "changes/clocked cycle",
               "some flop changes", "flops mW", "clock mW"], gate_rows),
        Table("always_on", "Flops clocked in every unstalled cycle",
              f"A flop counts as always clocked when its group has a clock share above {ALWAYS_ON}.",
              ["unit", "flops", "always clocked", "share %", "always clocked mW", "all flops mW"], on_rows),
        Table("share_bins", "Flops by clock share",
              "The groups with flops are binned by their clock share.",
              ["clock share", "groups", "flops", "flops mW"], bin_rows),
        Table("tree", "Clock tree by level",
              "The level of a cell is its number of buffers and gates from the clock port, counting itself. Sinks are "
              "the flop clock pins driven from the level, and SRAM clock pins are counted apart.",
              ["clock", "level", "buffers", "buffer cells", "buffers mW", "gates", "gates mW", "flop sinks", "SRAM sinks"],
              level_rows),
    ]
    title = f"Power breakdown of {figures.get('top', 'avs3_itx')}"
    document = [heading(title, "=")]
    document.append(f"The figures are taken from the sign-off run in {out.name} at the typical corner, over a workload "
                    f"of {window}. The core clock runs at {clocks[roots[0]]:.3f} ns. The design holds "
                    f"{counts['sequential']} registers, {len([c for c in tree.cells if kinds[c] == 'gate'])} clock gates "
                    f"and {counts['macro']} SRAMs.\n")
    for number, table in enumerate(tables, 1):
        document.append(heading(f"{number}. {table.title}", "-"))
        document.append(table.intro + "\n")
        document.append(table.rst() + "\n")
        table.tsv(tables_dir)
    document.append(heading(f"{len(tables) + 1}. Checks", "-"))
    document.append("The group sums are held to the sign-off report within "
                    f"{100 * TOLERANCE:.1f}%. Of the combinational cells, {counted_logic['by output cone']} were attributed "
                    f"by their output cone, {counted_logic['by input cone']} by their input cone and "
                    f"{counted_logic['top']} in top.\n")
    (tables_dir / "breakdown.rst").write_text("\n".join(document))
    with open(tables_dir / "checks.json", "w") as handle:
        json.dump({"figures": {f"{group}_mw": ours for group, ours, _, _ in checks},
                   "membership": membership, "logic_units": counted_logic}, handle, indent=1)

    # Summary
    print(f"power breakdown of {out} ({window}, {len(netlist.cells)} instances)")
    print(f"  {'group':16s}{'cells':>7s}{'mW':>9s}{'sign-off':>10s}{'diff %':>8s}")
    for row in group_rows:
        print(f"  {row[0]:16s}{row[1]:>7}{row[2]:>9s}{row[3]:>10s}{row[4]:>8s}")
    for group, (only_mine, only_theirs) in membership.items():
        print(f"  {group} cells against sign-off's list: {only_mine} only here, {only_theirs} only there")
    print(f"  {'unit':20s}{'flops':>6s}{'reg':>8s}{'clock':>8s}{'comb':>8s}{'SRAM':>8s}{'total':>8s}")
    for row in unit_rows:
        print(f"  {row[0]:20s}{row[1]:>6}{row[2]:>8s}{row[3]:>8s}{row[4]:>8s}{row[5]:>8s}{row[6]:>8s}")
    print(f"  logic attributed by output cone {counted_logic['by output cone']}, by input cone "
          f"{counted_logic['by input cone']}, top {counted_logic['top']}")
    print("  clock share   groups  flops  flops mW")
    for row in bin_rows:
        print(f"  {row[0]:13s}{row[1]:>7}{row[2]:>7}{row[3]:>10s}")
    print("  top gate groups by flop power:")
    for row in gate_rows[:5]:
        print(f"    {row[0]:40s} {row[3]:>5} flops  share {row[4]}  changes {row[5]}  {row[8]} mW")
    print("  clock tree: clock level buffers gates sinks mW")
    for row in level_rows:
        print(f"    {row[0]:9s}{row[1]:>3}{row[2]:>6}{row[5]:>5}{row[7] + row[8]:>7}{float(row[4]) + float(row[6]):>8.3f}")
    print(f"  tables in {tables_dir}")



if __name__ == "__main__":
    main()
