#!/usr/bin/env python3
# ============================================================================
# fix_crop.py
# SVG crop of a fix's layout at a patch point
# ============================================================================
"""usage: fix_crop.py BASE.def FIX.def PATCH.tsv X0 Y0 X1 Y1 OUT.svg

Draws the window (um) of the fix's layout: standard cells as grey outlines
(fillers and taps left out), the spares that PATCH.tsv uses filled orange,
the cells whose pins it moves outlined blue, and the wires of the nets it
changes: the pieces that the base had thin and pale, the new pieces thick,
coloured by layer (M1 grey, M2 blue, M3 green, M4 red, M5 and up purple).
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import fix_wires  # noqa: E402
from eco_crop import lef_sizes  # noqa: E402

COLOURS = {"M1": "#888888", "M2": "#1f5fd6", "M3": "#1a9641", "M4": "#d7191c"}


def main():
    if len(sys.argv) != 9:
        raise SystemExit(__doc__)
    base_path, fix_path, patch_path = sys.argv[1:4]
    x0, y0, x1, y1 = (float(v) for v in sys.argv[4:8])
    out_path = sys.argv[8]
    base, dbu = fix_wires.read_nets(base_path)
    fix, _ = fix_wires.read_nets(fix_path)
    rows = fix_wires.read_patch(patch_path)
    changes = fix_wires.changed_nets(rows, base)
    spares = {row["instance"] for row in rows if row["role"] != "move"}
    moved = {row["instance"] for row in rows if row["role"] == "move"}
    sizes = lef_sizes()
    scale = 640.0 / (x1 - x0)
    height = (y1 - y0) * scale

    def sx(x):
        return (x - x0) * scale

    def sy(y):
        return height - (y - y0) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="640" height="{height:.0f}" '
           f'viewBox="0 0 640 {height:.1f}">', '<rect width="100%" height="100%" fill="white"/>']
    text = Path(fix_path).read_text()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        w, h = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        if name in spares:
            style = 'fill="#fdae61" stroke="#a6611a" stroke-width="1.5"'
        elif name in moved:
            style = 'fill="#abd9e9" stroke="#2b83ba" stroke-width="1.5"'
        else:
            style = 'fill="#eeeeee" stroke="#999999" stroke-width="0.4"'
        out.append(f'<rect x="{sx(x):.1f}" y="{sy(y + h):.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" {style}/>')
    for net in sorted(changes):
        before = base.get(net, (set(), set()))[1]
        for shape in fix.get(net, (set(), set()))[1]:
            if shape[0] != "seg":
                continue
            _, layer, ax, ay, bx, by = shape
            new = shape not in before
            colour = COLOURS.get(layer, "#7b3294")
            width = 2.4 if new else 1.0
            opacity = 1.0 if new else 0.35
            out.append(f'<line x1="{sx(ax / dbu):.1f}" y1="{sy(ay / dbu):.1f}" x2="{sx(bx / dbu):.1f}" '
                       f'y2="{sy(by / dbu):.1f}" stroke="{colour}" stroke-width="{width}" '
                       f'stroke-opacity="{opacity}" stroke-linecap="square"/>')
    out.append("</svg>")
    Path(out_path).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
