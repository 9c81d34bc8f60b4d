#!/usr/bin/env python3
# ============================================================================
# fix_spares.py
# Spare choice and netlist patch of a metal-only fix
# ============================================================================
"""Picks the spare cells of a gate patch and applies it to a netlist.

  fix_spares.py choose GATES INVENTORY BASE.def BASE.v PATCH USED
      Takes each role of GATES (a hand-written list of gates by kind, with
      their pins' nets) in turn, and gives it the free spare of its kind in
      INVENTORY whose summed distance to the pins it serves is least: for a
      net of the base, the nearest cell on that net; for a new net, the spare
      or the moved load at its other end, where already known. A flop role
      may name the region and the clock gate leaf it must take. Writes PATCH,
      the connection list with the distances, and USED, the list of used
      spares that the spare check reads.
  fix_spares.py apply PATCH BASE.v OUT.v
      Writes the base netlist with the patch's connections.
  fix_spares.py same PATCHED.v LAYOUT.v
      Fails (exit 1) unless both netlists hold the same cells, each with the
      same master and the same net on every pin.

Distances are Manhattan distances in um between the cells' origins. Any
line that can't be read stops the script with exit status 2.
"""

import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def die(message):
    print(f"fix_spares: FAIL {message}")
    sys.exit(2)


def read_rows(path, header):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != header:
        die(f"{path}: header is not {' '.join(header)}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header) or "" in fields:
            die(f"{path}: cannot parse '{line}'")
        rows.append(dict(zip(header, fields)))
    return rows


def parse_pins(text):
    pins = {}
    for item in text.split("; "):
        match = re.fullmatch(r"([A-Za-z0-9]+)=(\S.*)", item)
        if not match or match.group(1) in pins:
            die(f"cannot parse pin '{item}' in '{text}'")
        pins[match.group(1)] = match.group(2)
    return pins


def read_def_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not places:
        die(f"{path}: no placed components")
    return places


INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) ?\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    nets = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(match.group(3)) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    if not cells:
        die(f"{path}: no cells read")
    return text, cells, nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def choose(gates_path, inventory_path, def_path, netlist_path, patch_path, used_path):
    gates = read_rows(gates_path, ["role", "kind", "where", "pins"])
    inventory = read_rows(inventory_path, ["instance", "cluster", "kind", "master", "x", "y",
                                           "orientation", "region", "dont_touch", "pins"])
    places = read_def_places(def_path)
    _, cells, nets = read_netlist(netlist_path)

    moves = [row for row in gates if row["role"] == "move"]
    roles = [row for row in gates if row["role"] != "move"]
    loads = {}
    for row in moves:
        match = re.fullmatch(r"(\S+)/(\w+)", row["kind"])
        change = re.fullmatch(r"(\S+)>(\S+)", row["pins"])
        if not match or not change:
            die(f"cannot parse move '{row['kind']} {row['pins']}'")
        inst, pin = match.groups()
        if cells.get(inst, (None, {}))[1].get(pin) != change.group(1):
            die(f"{inst}/{pin} is not on {change.group(1)} in the base netlist")
        loads.setdefault(change.group(2), []).append((inst, pin))
        row.update(inst=inst, pin=pin, old=change.group(1), new=change.group(2))

    free = {}
    for spare in inventory:
        free.setdefault(spare["kind"], []).append(spare)
    chosen = {}
    records = []

    def anchors(net, own):
        """Places a spare on NET must reach, or None for a net still open."""
        if net.startswith("$"):
            role = net[1:].split(".")[0]
            return [chosen[role]["place"]] if role in chosen else None
        if net in nets:
            return [places[inst] for inst, _ in nets[net] if inst in places]
        points = [places[inst] for inst, _ in loads.get(net, [])]
        for row in roles:
            if row["role"] != own and row["role"] in chosen and net in parse_pins(row["pins"]).values():
                points.append(chosen[row["role"]]["place"])
        return points or None

    for row in roles:
        pins = parse_pins(row["pins"])
        where = dict(item.split("=", 1) for item in row["where"].split()) if row["where"] != "-" else {}
        candidates = [spare for spare in free.get(row["kind"], []) if spare["instance"] not in
                      {c["spare"]["instance"] for c in chosen.values()}]
        if "region" in where:
            candidates = [s for s in candidates if s["region"] == where["region"]]
        if "leaf" in where:
            candidates = [s for s in candidates if f"CLK=leaf:{where['leaf']}" in s["pins"]]
        if not candidates:
            die(f"no free {row['kind']} spare for {row['role']}")
        # A flop is placed by the base nets of the gates it feeds and is fed
        # by, since those gates are chosen after it.
        served = {}
        for pin, net in pins.items():
            options = net.split("|")
            served[pin] = options
        if row["kind"] == "flop":
            for other in roles:
                if other is row:
                    continue
                other_pins = parse_pins(other["pins"])
                if any(net == f"${row['role']}.QN" or net in pins.values() for net in other_pins.values()):
                    for pin, net in other_pins.items():
                        if net in nets and not net.startswith("$"):
                            served[f"{other['role']}.{pin}"] = [net]
        scored = []
        for spare in candidates:
            place = (float(spare["x"]), float(spare["y"]))
            total = 0.0
            picks = {}
            parts = {}
            for pin, options in served.items():
                best = None
                for net in options:
                    points = anchors(net, row["role"])
                    if points is None:
                        continue
                    near = min(distance(place, point) for point in points)
                    if best is None or near < best[0]:
                        best = (near, net)
                if best is not None:
                    total += best[0]
                    picks[pin] = best[1]
                    parts[pin] = best[0]
            scored.append((total, spare["instance"], spare, picks, parts))
        scored.sort(key=lambda item: (item[0], item[1]))
        total, _, spare, picks, parts = scored[0]
        runner = scored[1] if len(scored) > 1 else None
        for pin, options in served.items():
            if len(options) > 1 and pin in pins:
                pins[pin] = picks[pin]
        chosen[row["role"]] = {"spare": spare, "place": (float(spare["x"]), float(spare["y"])),
                               "pins": pins, "total": total, "parts": parts,
                               "runner": runner}
        records.append(row["role"])

    # QN of the flop keeps its chain net; $role.QN resolves to it.
    def resolve(net):
        if net.startswith("$"):
            role, pin = net[1:].split(".")
            inst = chosen[role]["spare"]["instance"]
            return cells[inst][1][pin]
        return net

    with open(patch_path, "w") as out:
        out.write("# Generated by scripts/fix_spares.py choose from compact_eco/gates.tsv, compact/spares.tsv and\n")
        out.write("# release 1.3's final DEF and netlist. Each spare is the free one of its kind whose summed\n")
        out.write("# distance to the pins it serves (um, Manhattan, cell origins) is least; next_um is the next\n")
        out.write("# free one's. A move row takes a load of the base from one net to another.\n")
        out.write("role\tinstance\tkind\tregion\tpins\tdistance_um\tnext\tnext_um\n")
        for role in records:
            entry = chosen[role]
            spare = entry["spare"]
            pins = "; ".join(f"{pin}={resolve(net)}" for pin, net in entry["pins"].items())
            runner = entry["runner"]
            next_name, next_um = (runner[1], f"{runner[0]:.2f}") if runner else ("-", "-")
            out.write(f"{role}\t{spare['instance']}\t{spare['kind']}\t{spare['region']}\t{pins}\t"
                      f"{entry['total']:.2f}\t{next_name}\t{next_um}\n")
        for row in moves:
            out.write(f"move\t{row['inst']}\t{cells[row['inst']][0]}\t-\t{row['pin']}={row['old']}>{resolve(row['new'])}\t-\t-\t-\n")

    with open(used_path, "w") as out:
        out.write("# Spare cells that release 1.4 uses, with the net of every signal pin: generated by\n")
        out.write("# scripts/fix_spares.py choose (compact_eco/patch.tsv). Format: instance, kind, PIN=NET; ...\n")
        out.write("instance\tkind\tpins\n")
        for role in records:
            entry = chosen[role]
            inst = entry["spare"]["instance"]
            master, base_pins = cells[inst]
            pins = dict(base_pins)
            for pin, net in entry["pins"].items():
                pins[pin] = resolve(net)
            all_pins = sorted(set(pins) | set(parse_pins(entry["spare"]["pins"])))
            text = "; ".join(f"{pin}={pins.get(pin, '-')}" for pin in all_pins)
            out.write(f"{inst}\t{entry['spare']['kind']}\t{text}\n")
    for role in records:
        entry = chosen[role]
        print(f"fix_spares: {role:8s} {entry['spare']['instance']:22s} {entry['total']:7.2f} um")


def apply(patch_path, netlist_path, out_path):
    rows = read_rows(patch_path, ["role", "instance", "kind", "region", "pins", "distance_um", "next", "next_um"])
    text, cells, _ = read_netlist(netlist_path)
    changes = {}
    new_nets = set()
    for row in rows:
        inst = row["instance"]
        if inst not in cells:
            die(f"{inst} is not in {netlist_path}")
        if row["role"] == "move":
            match = re.fullmatch(r"(\w+)=(\S+)>(\S+)", row["pins"])
            if not match or cells[inst][1].get(match.group(1)) != match.group(2):
                die(f"move {inst} {row['pins']} does not fit the netlist")
            changes.setdefault(inst, {})[match.group(1)] = match.group(3)
            new_nets.add(match.group(3))
        else:
            for pin, net in parse_pins(row["pins"]).items():
                changes.setdefault(inst, {})[pin] = net
                new_nets.add(net)

    def rewrite(match):
        master, name, body = match.group(1), match.group(2), match.group(3)
        plain = name.strip().lstrip("\\")
        if plain not in changes:
            return match.group(0)
        pins = {pin: net for pin, net in PIN.findall(body)}
        order = list(pins)
        for pin, net in changes[plain].items():
            if pin not in pins:
                order.append(pin)
            pins[pin] = net
        del changes[plain]
        lines = ",\n    ".join(f".{pin}({pins[pin]})" for pin in order)
        return f" {master} {name}{'' if name.endswith(' ') else ' '}({lines});\n"

    text = INSTANCE.sub(rewrite, text)
    if changes:
        die(f"instances not rewritten: {' '.join(changes)}")
    declared = set(re.findall(r"^\s*wire\s+(\S+);", text, re.M))
    wires = "".join(f" wire {net};\n" for net in sorted(new_nets - declared) if net.startswith("fix_"))
    head = re.search(r"^\s*wire\s", text, re.M)
    if head is None:
        die(f"{netlist_path}: no wire declarations")
    text = text[:head.start()] + wires + text[head.start():]
    with open(out_path, "w") as out:
        out.write(text)
    print(f"fix_spares: {len(rows)} rows applied, {out_path}")


def same(first_path, second_path):
    _, first, _ = read_netlist(first_path)
    _, second, _ = read_netlist(second_path)
    def pins(cells):
        return {(name, master, pin, net) for name, (master, nets) in cells.items() for pin, net in nets.items()}
    a, b = pins(first), pins(second)
    if set(first) != set(second) or a != b:
        for item in sorted(a - b)[:10]:
            print(f"fix_spares: FAIL only in {first_path}: {' '.join(item)}")
        for item in sorted(b - a)[:10]:
            print(f"fix_spares: FAIL only in {second_path}: {' '.join(item)}")
        print(f"fix_spares: FAIL {len(a - b)} and {len(b - a)} pin connections differ, "
              f"{len(set(first) ^ set(second))} cells are in one netlist only")
        sys.exit(1)
    print(f"fix_spares: pass, {len(first)} cells and {len(a)} pin connections alike in both netlists")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "same":
        same(*sys.argv[2:])
    elif len(sys.argv) == 8 and sys.argv[1] == "choose":
        choose(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "apply":
        apply(*sys.argv[2:])
    else:
        print(__doc__)
        sys.exit(2)
