#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Cone patch of a resynthesized netlist against the released one
# ============================================================================
"""Compares a resynthesized netlist of avs3_itx with the released layout's
netlist and writes the cells that carry the changed cones.

Every net is simulated on the same random patterns in both netlists, with
registers, ports and macro outputs as free inputs, so its value is a
signature of its function. Endpoints (register D and clock pins, macro
inputs, output ports) whose signature differs, and new registers, are
patched: the new netlist's cone is copied cell by cell until it reaches a
net whose function the layout already has. Signatures that are nearly
constant on the patterns are never joined, since they could hide a rare
difference. Sign-off's equivalence check proves the result.

usage: eco_cones.py NEW.v LAYOUT.v OUT_DIR
"""

import gzip
import hashlib
import os
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
TIE_VALUES = {("TIEHIx1_ASAP7_75t_L", "H"): "1", ("TIELOx1_ASAP7_75t_L", "L"): "0"}


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs, self.outputs = {}, {}
        self.cells = {}          # name -> (master, {pin: [nets]})
        self.driver = {}         # net -> (cell, pin) or ("<port>", name)
        self.loads = {}          # net -> [(cell, pin)]
        self.assigns = {}        # net -> net
        module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, flags=re.S).group(1)
        for statement in module.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self._ports(head, statement)
            elif head in ("wire",):
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns[self._name(left)] = self._name(right)
            else:
                self._cell(statement)
        for name, width in self.inputs.items():
            for net in self._bits(name, width):
                self.driver[net] = ("<port>", net)

    @staticmethod
    def _name(token):
        token = token.strip()
        if token.startswith("\\"):
            token = token[1:]
        return token.replace(" ", "")

    @staticmethod
    def _bits(name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def _ports(self, kind, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
        width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
        for name in match.group(5).split(","):
            (self.inputs if kind == "input" else self.outputs)[self._name(name)] = width

    def _cell(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco_cones: unparsed statement: {statement[:120]}")
        master, name, body = match.group(1), self._name(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", body, flags=re.S):
            if value.startswith("{"):
                nets = [self._name(v) for v in value[1:-1].split(",")]
            else:
                nets = [self._name(value)] if value.strip() else []
            pins[pin] = nets
        self.cells[name] = (master, pins)
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, key)
                else:
                    self.loads.setdefault(net, []).append((name, key))

    def resolve(self, net):
        seen = 0
        while net in self.assigns and seen < 64:
            net, seen = self.assigns[net], seen + 1
        return net


def register_name(cell):
    return cell.split("$", 1)[0]


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return master.startswith("fakeram")


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
PATTERNS = 16384
BLOCK = 1024
MASK = (1 << PATTERNS) - 1
RARE = 24


def liberty_functions():
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    functions = {}
    for path in sorted(lib_dir.glob("asap7sc7p5t_*_SS_*")):
        if not re.search(r"_(AO|OA|INVBUF|SIMPLE)_(LVT|SLVT)_SS", path.name):
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(expression, f"{cell}.{pin}", "eval")
    return functions


def leaf_value(name):
    """Random pattern of a free input. The first two blocks draw each bit at
    p = 1/2; every other block gives each input its own bias, from 1/32 to
    31/32, so that wide conjunctions and rare decodes are reached."""
    if name == "in:scan_en":
        return 0
    value = 0
    for block in range(PATTERNS // BLOCK):
        bias = 2 if block < 2 else hashlib.sha256(f"{name}/bias/{block}".encode()).digest()[0] % 5
        terms = (5, 3, 1, 3, 5)[bias]
        draws = []
        for k in range(terms):
            seed = f"{name}/{block}/{k}".encode()
            draws.append(int.from_bytes(hashlib.shake_256(seed).digest(BLOCK // 8), "little"))
        word = draws[0]
        for draw in draws[1:]:
            word = word & draw if bias < 2 else word | draw
        value |= word << (block * BLOCK)
    return value


class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.leaves = {}

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = leaf_value(name)
        return self.leaves[name]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            cell, pin = driver
            if cell == "<port>":
                self.values[current] = self.leaf("in:" + pin)
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            if (master, pin) in TIE_VALUES:
                self.values[current] = MASK if TIE_VALUES[(master, pin)] == "1" else 0
                stack.pop()
                continue
            if is_register(master):
                self.values[current] = self.leaf(f"reg:{register_name(cell)}")
                stack.pop()
                continue
            if is_macro(master):
                self.values[current] = self.leaf(f"macro:{cell}:{pin}")
                stack.pop()
                continue
            inputs, pending = {}, []
            for input_pin, nets in pins.items():
                if input_pin in OUTPUT_PINS or not nets:
                    continue
                source = self.netlist.resolve(nets[0])
                if source in ("1'b0", "1'b1"):
                    inputs[input_pin] = MASK if source == "1'b1" else 0
                elif source in self.values:
                    inputs[input_pin] = self.values[source]
                else:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            if master.startswith("ICG"):
                result = inputs["CLK"] & (inputs["ENA"] | inputs["SE"])
            elif (master, pin) in self.functions:
                result = eval(self.functions[(master, pin)], {}, inputs) & MASK
            else:
                raise SystemExit(f"eco_cones: no function for {master} pin {pin}")
            self.values[current] = result
            stack.pop()
        return self.values[net]


def endpoints(netlist, simulator):
    points = {}
    for cell, (master, pins) in netlist.cells.items():
        if is_register(master):
            for pin in ("D", "CLK"):
                if pin in pins and pins[pin]:
                    points[f"reg:{register_name(cell)}:{pin}"] = simulator.value(pins[pin][0])
        elif is_macro(master):
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                for index, net in enumerate(nets):
                    points[f"macro:{cell}:{pin}[{len(nets) - 1 - index}]"] = simulator.value(net)
    for name, width in netlist.outputs.items():
        for net in Netlist._bits(name, width):
            if net in netlist.driver or net in netlist.assigns:
                points[f"out:{net}"] = simulator.value(net)
    return points


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > PATTERNS - RARE


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def write_tcl(plan, path):
    """The plan as Tcl lists for the layout step, with the copied cells
    renamed eco_cell_N in the order of the new netlist's names."""
    lines = ["# Generated by scripts/eco_cones.py; do not edit.", ""]
    nets = set()
    lines.append("set eco_cells {")
    for index, cell in enumerate(plan["cells"], 1):
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["pins"].items()) if net)
        nets.update(net for net in cell["pins"].values() if net and net.startswith("eco_net_"))
        lines.append(f"  {{eco_cell_{index} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in plan["registers_added"]:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(register["pins"].items()))
        nets.update(net for net in register["pins"].values() if net.startswith("eco_net_"))
        peers = " ".join(tcl_word(peer) for peer in register["clock_peers"])
        lines.append(f"  {{{tcl_word(register['cell'])} {register['master']} {register['clock']} {{{pins}}} {{{peers}}}}}")
    lines.append("}")
    lines.append("set eco_reconnects {")
    for reconnect in plan["reconnects"]:
        lines.append(f"  {{{tcl_word(reconnect['register'])} {reconnect['pin']} {tcl_word(reconnect['net'])}}}")
    lines.append("}")
    lines.append("set eco_nets {" + " ".join(sorted(nets, key=lambda n: int(n.rsplit("_", 1)[1]))) + "}")
    path.write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    new, layout = Netlist(sys.argv[1]), Netlist(sys.argv[2])
    out_dir = Path(sys.argv[3])
    out_dir.mkdir(parents=True, exist_ok=True)
    functions = liberty_functions()
    new_sim, layout_sim = Simulator(new, functions), Simulator(layout, functions)
    new_points, layout_points = endpoints(new, new_sim), endpoints(layout, layout_sim)

    # Scan outputs are tied low in the RTL and driven by the chains after
    # stitching, so they are no endpoints of the patch, and scan_en is held
    # at 0 as in functional mode.
    # Nets that a new register reaches differ from every net of the layout,
    # even where the patterns miss the difference, so they are never joined.
    layout_registers = {register_name(c) for c, (m, _) in layout.cells.items() if is_register(m)}
    tainted = set()
    front = [new.resolve(nets[0]) for c, (m, pins) in new.cells.items()
             if is_register(m) and register_name(c) not in layout_registers
             for pin, nets in pins.items() if pin in OUTPUT_PINS and nets]
    while front:
        net = front.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell, pin in new.loads.get(net, []):
            master, pins = new.cells[cell]
            if is_register(master) or is_macro(master):
                continue
            for out_pin, nets in pins.items():
                if out_pin in OUTPUT_PINS and nets:
                    front.append(new.resolve(nets[0]))
    for net, target in list(new.assigns.items()):
        if new.resolve(target) in tainted:
            tainted.add(net)

    def reads_new(key):
        kind, _, rest = key.partition(":")
        if kind != "reg":
            return False
        name, pin = rest.rsplit(":", 1)
        cell = next(c for c, (m, _) in new.cells.items() if register_name(c) == name and is_register(m))
        return new.resolve(new.cells[cell][1][pin][0]) in tainted

    changed = sorted(k for k, v in new_points.items()
                     if (layout_points.get(k) != v or reads_new(k)) and not k.startswith("out:scan_out"))
    removed = sorted(k for k in layout_points if k not in new_points)
    for key in changed:
        print(f"eco_cones: {'new' if key not in layout_points else 'changed'} {key}")
    for key in removed:
        print(f"eco_cones: removed {key}")
    if removed:
        raise SystemExit("eco_cones: an endpoint of the released layout is gone")

    # Functions that the layout already has, by the first net that carries each
    known = {}
    for net in sorted(layout.driver):
        value = layout_sim.value(net)
        if not rare(value):
            known.setdefault(value, net)

    new_cells, new_nets, joins = {}, {}, {}
    registers_added = {}

    def need(net):
        net = new.resolve(net)
        if net in ("1'b0", "1'b1"):
            return net
        if net in new_nets:
            return new_nets[net]
        value = new_sim.value(net)
        if value in known and net not in tainted:
            joins[net] = known[value]
            return known[value]
        cell, pin = new.driver[net]
        if cell == "<port>":
            raise SystemExit(f"eco_cones: port {pin} has no net in the layout")
        master, pins = new.cells[cell]
        if is_macro(master):
            raise SystemExit(f"eco_cones: macro output {cell}/{pin} has no net in the layout")
        new_nets[net] = f"eco_net_{len(new_nets) + 1}"
        if is_register(master):
            registers_added[cell] = None
            return new_nets[net]
        connections = {}
        for cell_pin, nets in pins.items():
            if cell_pin in OUTPUT_PINS:
                driven = new.resolve(nets[0]) if nets else None
                connections[cell_pin] = new_nets.get(driven) if driven == net else None
            elif nets:
                connections[cell_pin] = need(nets[0])
        new_cells[cell] = {"cell": cell, "master": master, "pins": connections}
        return new_nets[net]

    reconnects = []
    for key in changed:
        kind, name, pin = key.split(":")
        if kind != "reg":
            raise SystemExit(f"eco_cones: only register endpoints are patched, not {key}")
        cell = next(c for c, (m, _) in new.cells.items() if register_name(c) == name and is_register(m))
        if key in layout_points:
            reconnects.append({"register": name, "pin": pin, "net": need(new.cells[cell][1][pin][0])})
        else:
            registers_added.setdefault(cell, None)

    # New registers: clock pins go to a leaf of their clock, which the layout
    # step picks by place, and the other inputs join the patch.
    added = []
    done = set()
    while len(done) < len(registers_added):
        for cell in sorted(registers_added):
            if cell in done:
                continue
            done.add(cell)
            master, pins = new.cells[cell]
            entry = {"cell": cell, "register": register_name(cell), "master": master, "pins": {}}
            for pin, nets in pins.items():
                if pin == "CLK":
                    entry["clock"] = new.resolve(nets[0])
                    if new.driver.get(entry["clock"], ("",))[0] != "<port>":
                        raise SystemExit(f"eco_cones: {cell} is clocked by a gate, not a port")
                    entry["clock_peers"] = sorted(
                        c for c, (m, p) in layout.cells.items()
                        if is_register(m) and "CLK" in p and layout_sim.value(p["CLK"][0]) == new_sim.value(nets[0]))
                elif pin == "QN":
                    entry["pins"][pin] = new_nets.setdefault(new.resolve(nets[0]), f"eco_net_{len(new_nets) + 1}")
                else:
                    entry["pins"][pin] = need(nets[0])
            added.append(entry)

    # Output pins of copied cells whose net was named after the cell
    for cell, entry in new_cells.items():
        _, pins = new.cells[cell]
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS and nets:
                entry["pins"][pin] = new_nets.get(new.resolve(nets[0]))

    plan = {
        "changed": changed,
        "registers_added": added,
        "reconnects": reconnects,
        "cells": [new_cells[c] for c in sorted(new_cells)],
        "joins": dict(sorted(joins.items())),
    }
    (out_dir / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(plan, out_dir / "plan.tcl")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(added)} registers added, "
          f"{len(new_cells)} cells copied, {len(set(joins.values()))} layout nets joined")


if __name__ == "__main__":
    main()
