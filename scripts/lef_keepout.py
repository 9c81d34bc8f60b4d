#!/usr/bin/env python3
# ============================================================================
# lef_keepout.py
# Opens the keep-out in a block abstract's obstructions
# ============================================================================

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^(\s*)LAYER\s+(\S+)(.*);\s*$")


def fail(message):
    sys.exit(f"lef_keepout: {message}")


def to_dbu(text, units):
    return round(float(text) * units)


def to_um(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


# Parts of a rectangle outside the keep-out: below, above, left and right of it.
def subtract(rect, box):
    x1, y1, x2, y2 = rect
    kx1, ky1, kx2, ky2 = box
    if x2 <= kx1 or x1 >= kx2 or y2 <= ky1 or y1 >= ky2:
        return [rect]
    parts = []
    if y1 < ky1:
        parts.append((x1, y1, x2, ky1))
    if y2 > ky2:
        parts.append((x1, ky2, x2, y2))
    low, high = max(y1, ky1), min(y2, ky2)
    if x1 < kx1:
        parts.append((x1, low, kx1, high))
    if x2 > kx2:
        parts.append((kx2, low, x2, high))
    return parts


def rect_line(indent, rect, units):
    return f"{indent}RECT  {' '.join(to_um(value, units) for value in rect)} ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--keepout", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="lower left corner of the keep-out in um; it reaches the die's upper right corner")
    parser.add_argument("--open", action="append", default=[], metavar="LAYER",
                        help="layer left free of obstructions over the whole block")
    parser.add_argument("lef")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.readlines()

    # The writer's own header goes; the make rule writes the project's.
    while lines and lines[0].lstrip().startswith("#"):
        lines.pop(0)

    units = None
    size = None
    for line in lines:
        match = re.match(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match and units:
            size = (to_dbu(match.group(1), units), to_dbu(match.group(2), units))
        if re.match(r"^\s*ORIGIN\s", line) and not re.match(r"^\s*ORIGIN\s+0\s+0\s*;", line):
            fail("a macro origin other than 0 0 is not handled")
    if units is None or size is None:
        fail(f"{args.lef} has no DATABASE MICRONS or no SIZE")

    keepout = (to_dbu(args.keepout[0], units), to_dbu(args.keepout[1], units), size[0], size[1])
    if not (0 < keepout[0] < size[0] and 0 < keepout[1] < size[1]):
        fail(f"keep-out corner {args.keepout} lies outside the outline")

    output = []
    in_obs = False
    indent = "     "
    layer = None
    for line in lines:
        stripped = line.strip()
        if not in_obs:
            output.append(line)
            if stripped == "OBS":
                in_obs = True
            continue

        if stripped == "END":
            outline = subtract((0, 0, size[0], size[1]), keepout)
            output.append("    LAYER OVERLAP ;\n")
            output.extend(rect_line(indent, rect, units) for rect in outline)
            output.append(line)
            in_obs = False
            continue

        rect = RECT.match(line)
        if rect and layer in args.open:
            continue
        if rect:
            indent = rect.group(1)
            box = tuple(to_dbu(rect.group(number), units) for number in range(2, 6))
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            output.extend(rect_line(indent, part, units) for part in subtract(box, keepout))
        elif LAYER.match(line):
            layer = LAYER.match(line).group(2)
            if layer == "OVERLAP":
                fail("the abstract already has an OVERLAP obstruction")
            if layer not in args.open:
                output.append(line)
        else:
            fail(f"obstruction statement not handled: {stripped}")

    if in_obs:
        fail("OBS without END")

    sys.stdout.writelines(output)


if __name__ == "__main__":
    main()
