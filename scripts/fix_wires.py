#!/usr/bin/env python3
# ============================================================================
# fix_wires.py
# Changed nets of a metal-only fix and their wires, base against fix
# ============================================================================
"""Lists the nets a gate patch changes and compares their wires.

  fix_wires.py layers BASE.def PATCH.tsv
      Prints every net the patch changes, with its pins and the layers that
      the base DEF routes it on.
  fix_wires.py compare BASE.def FIX.def PATCH.tsv REPORT.tsv
      Compares the routing of every net in the two DEFs and fails (exit 1)
      unless:
      - every net that the patch does not change has the same wires, vias
        and patches as in the base;
      - every shape of a changed net that the base has and the fix lacks,
        and every shape the fix adds, lies on M1 to M4 or is a via V1 to V3;
      - every removed piece lies within CUT_UM (3 um) of a pin that the
        patch took off that net.
      REPORT.tsv lists each changed net with its layers before and after
      and the wire removed and added per layer.

Wire lengths are along the centre lines, in um. Any routing statement that
can't be read stops the script with exit status 2.
"""

import re
import sys
from collections import defaultdict

LOWER = {"M1", "M2", "M3", "M4"}
LOWER_VIAS = {"V1", "V2", "V3"}
CUT_UM = 3.0


def die(message):
    print(f"fix_wires: FAIL {message}")
    sys.exit(2)


def via_layer(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return f"V{match.group(1)}"
    return None


def read_nets(path):
    """Net name -> (pins, shapes): pins a set of (inst, pin); shapes a set of
    ('seg', layer, x1, y1, x2, y2), ('rect', layer, ...), ('via', name, x, y)."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        die(f"{path}: no NETS section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    dbu = int(units.group(1)) if units else die(f"{path}: no units")
    for entry in text[start:end].split(";")[1:]:
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        head = re.match(r"-\s+(\S+)", entry)
        name = head.group(1).replace("\\", "")
        pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]))
        pins = {(inst.replace("\\", ""), pin) for inst, pin in pins}
        shapes = set()
        for routed in re.finditer(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*?)(?=\+\s+[A-Z]|\Z)", entry, re.S):
            for element in re.split(r"\bNEW\b", routed.group(1)):
                tokens = element.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                i = 1
                if i < len(tokens) and tokens[i] == "TAPER":
                    i += 1
                if i + 1 < len(tokens) and tokens[i] == "STYLE":
                    i += 2
                points = []
                while i < len(tokens):
                    if tokens[i] == "(":
                        if i + 3 >= len(tokens) or tokens[i + 3] != ")":
                            die(f"{path}: net {name}: cannot read '{element.strip()}'")
                        x, y = tokens[i + 1], tokens[i + 2]
                        last = points[-1] if points else None
                        x = int(x) if x != "*" else last[0]
                        y = int(y) if y != "*" else last[1]
                        points.append((x, y))
                        i += 4
                    elif tokens[i] == "RECT":
                        if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                            die(f"{path}: net {name}: cannot read RECT in '{element.strip()}'")
                        dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
                        x, y = points[-1]
                        shapes.add(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
                        i += 7
                    elif tokens[i] == "MASK":
                        i += 2
                    elif re.match(r"^[A-Za-z]\w*$", tokens[i]):
                        x, y = points[-1]
                        shapes.add(("via", tokens[i], x, y))
                        i += 1
                    else:
                        die(f"{path}: net {name}: cannot read '{tokens[i]}' in '{element.strip()}'")
                for a, b in zip(points, points[1:]):
                    (x1, y1), (x2, y2) = sorted([a, b])
                    shapes.add(("seg", layer, x1, y1, x2, y2))
        nets[name] = (pins, shapes)
    return nets, dbu


def coverage(shapes):
    """Segments as unions of intervals per (layer, direction, fixed coordinate)."""
    lines = defaultdict(list)
    rest = set()
    for shape in shapes:
        if shape[0] == "seg":
            _, layer, x1, y1, x2, y2 = shape
            if y1 == y2 and x1 != x2:
                lines[(layer, "h", y1)].append((x1, x2))
            elif x1 == x2 and y1 != y2:
                lines[(layer, "v", x1)].append((y1, y2))
            else:
                rest.add(shape)
        else:
            rest.add(shape)
    merged = {}
    for key, spans in lines.items():
        spans.sort()
        out = []
        for a, b in spans:
            if out and a <= out[-1][1]:
                out[-1][1] = max(out[-1][1], b)
            else:
                out.append([a, b])
        merged[key] = out
    return merged, rest


def subtract(a, b):
    """Pieces of the intervals a not covered by the intervals b."""
    out = []
    for lo, hi in a:
        pieces = [[lo, hi]]
        for blo, bhi in b:
            next_pieces = []
            for plo, phi in pieces:
                if bhi <= plo or blo >= phi:
                    next_pieces.append([plo, phi])
                    continue
                if blo > plo:
                    next_pieces.append([plo, blo])
                if bhi < phi:
                    next_pieces.append([bhi, phi])
            pieces = next_pieces
        out.extend(pieces)
    return [piece for piece in out if piece[1] > piece[0]]


def difference(before, after):
    """Pieces present before and not after: (layer, length, points) per piece."""
    lines_b, rest_b = coverage(before)
    lines_a, rest_a = coverage(after)
    pieces = []
    for key, spans in lines_b.items():
        layer, direction, fixed = key
        for lo, hi in subtract(spans, lines_a.get(key, [])):
            if direction == "h":
                pieces.append((layer, hi - lo, ((lo, fixed), (hi, fixed))))
            else:
                pieces.append((layer, hi - lo, ((fixed, lo), (fixed, hi))))
    for shape in rest_b - rest_a:
        if shape[0] == "via":
            pieces.append((via_layer(shape[1]) or shape[1], 0, ((shape[2], shape[3]),)))
        elif shape[0] == "rect":
            pieces.append((shape[1], 0, ((shape[2], shape[3]), (shape[4], shape[5]))))
        else:
            pieces.append((shape[1], 0, ((shape[2], shape[3]),)))
    return pieces


def layers_of(shapes):
    names = set()
    for shape in shapes:
        if shape[0] == "via":
            names.add(via_layer(shape[1]) or shape[1])
        else:
            names.add(shape[1])
    order = [f"M{i}" for i in range(1, 10)] + [f"V{i}" for i in range(0, 10)]
    return sorted(names, key=lambda n: order.index(n) if n in order else 99)


def read_patch(path):
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        rows.append(dict(zip(header, line.split("\t"))))
    return rows


def changed_nets(rows, base):
    """Net -> list of (inst, pin, 'off' or 'on') that the patch changes."""
    changes = defaultdict(list)
    pin_net = {}
    for name, (pins, _) in base.items():
        for pin in pins:
            pin_net[pin] = name
    for row in rows:
        inst = row["instance"]
        if row["role"] == "move":
            pin, change = row["pins"].split("=", 1)
            old, new = change.split(">")
            changes[old].append((inst, pin, "off"))
            changes[new].append((inst, pin, "on"))
            continue
        for item in row["pins"].split("; "):
            pin, net = item.split("=", 1)
            old = pin_net.get((inst, pin))
            if old == net:
                continue
            if old is not None:
                changes[old].append((inst, pin, "off"))
            changes[net].append((inst, pin, "on"))
    return changes


def um(value, dbu):
    return value / dbu


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "layers":
        base, dbu = read_nets(sys.argv[2])
        changes = changed_nets(read_patch(sys.argv[3]), base)
        print("net\tpins_before\tlayers_before\tpatch")
        for net in sorted(changes):
            pins, shapes = base.get(net, (set(), set()))
            patch = ", ".join(f"{inst}/{pin} {way}" for inst, pin, way in changes[net])
            print(f"{net}\t{len(pins)}\t{' '.join(layers_of(shapes)) or 'new'}\t{patch}")
        return 0
    if len(sys.argv) != 6 or sys.argv[1] != "compare":
        print(__doc__)
        return 2
    base, dbu = read_nets(sys.argv[2])
    fix, fix_dbu = read_nets(sys.argv[3])
    if dbu != fix_dbu:
        die("the two DEFs have other units")
    changes = changed_nets(read_patch(sys.argv[4]), base)
    failures = 0
    for net in sorted(set(base) | set(fix)):
        if net in changes:
            continue
        if net not in base or net not in fix:
            print(f"fix_wires: FAIL net {net} is only in the {'fix' if net in fix else 'base'}")
            failures += 1
        elif base[net] != fix[net]:
            gone = difference(base[net][1], fix[net][1])
            new = difference(fix[net][1], base[net][1])
            if base[net][0] != fix[net][0]:
                print(f"fix_wires: FAIL net {net} has other pins, though the patch does not change it")
                failures += 1
            elif gone or new:
                print(f"fix_wires: FAIL net {net} is routed otherwise, though the patch does not change it "
                      f"({len(gone)} pieces removed, {len(new)} added)")
                failures += 1
    places = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(\S+)\s+\S+\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("END COMPONENTS"):
                break
    with open(sys.argv[5], "w") as out:
        out.write("# Generated by scripts/fix_wires.py compare: nets that the patch changes, release 1.3 against the fix\n")
        out.write("net\tpatch\tlayers_before\tlayers_after\tremoved_um\tadded_um\tvias_removed\tvias_added\tcut_from_pin_um\n")
        for net in sorted(changes):
            before = base.get(net, (set(), set()))[1]
            after = fix.get(net, (set(), set()))[1]
            if net not in fix:
                print(f"fix_wires: FAIL net {net} is missing from the fix")
                failures += 1
            gone = difference(before, after)
            new = difference(after, before)
            for way, pieces in (("removed", gone), ("added", new)):
                for layer, _, points in pieces:
                    if layer not in LOWER | LOWER_VIAS:
                        print(f"fix_wires: FAIL net {net}: {way} a piece on {layer} at "
                              f"{um(points[0][0], dbu):.3f} {um(points[0][1], dbu):.3f}")
                        failures += 1
            # Each removed piece must lie near a pin that left the net.
            off = [places[inst] for inst, pin, way in changes[net] if way == "off" and inst in places]
            far = 0.0
            for layer, _, points in gone:
                near = min((min(abs(px - ox) + abs(py - oy) for px, py in points) for ox, oy in off), default=None)
                if near is None:
                    print(f"fix_wires: FAIL net {net}: wire removed on {layer}, but no pin left the net")
                    failures += 1
                    continue
                far = max(far, um(near, dbu))
            if far > CUT_UM:
                print(f"fix_wires: FAIL net {net}: wire removed {far:.2f} um from the pin that left it")
                failures += 1

            def per_layer(pieces):
                totals = defaultdict(float)
                vias = defaultdict(int)
                for layer, length, _ in pieces:
                    if layer.startswith("V"):
                        vias[layer] += 1
                    else:
                        totals[layer] += um(length, dbu)
                wire = " ".join(f"{layer}:{value:.3f}" for layer, value in sorted(totals.items())) or "-"
                via = " ".join(f"{layer}:{count}" for layer, count in sorted(vias.items())) or "-"
                return wire, via

            removed, vias_removed = per_layer(gone)
            added, vias_added = per_layer(new)
            patch = ", ".join(f"{inst}/{pin} {way}" for inst, pin, way in changes[net])
            out.write(f"{net}\t{patch}\t{' '.join(layers_of(before)) or 'new'}\t{' '.join(layers_of(after)) or '-'}\t"
                      f"{removed}\t{added}\t{vias_removed}\t{vias_added}\t{far:.2f}\n")
    kept = len(set(base) - set(changes))
    if failures:
        print(f"fix_wires: {failures} failures")
        return 1
    print(f"fix_wires: pass, {kept} nets unchanged, {len(changes)} changed nets with new pieces on M1 to M4 alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
