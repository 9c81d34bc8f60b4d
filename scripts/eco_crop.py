#!/usr/bin/env python3
# ============================================================================
# eco_crop.py
# SVG crop of a DEF with the ECO's cells marked
# ============================================================================
"""usage: eco_crop.py DEF CELLS.tsv X0 Y0 X1 Y1 OUT.svg

Draws the standard cells of the window (um) as outlines, fillers and taps
left out, and fills the cells that CELLS.tsv lists as added."""

import os
import re
import sys
from pathlib import Path


def lef_sizes():
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    sizes = {}
    for path in lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"):
        macro = None
        for line in path.read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    if len(sys.argv) != 8:
        raise SystemExit(__doc__)
    def_path, cells_path = sys.argv[1], sys.argv[2]
    x0, y0, x1, y1 = (float(v) for v in sys.argv[3:7])
    added = {line.split("\t")[1] for line in Path(cells_path).read_text().splitlines()
             if line.startswith("added\t")}
    sizes = lef_sizes()
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    scale = 40
    width, height = (x1 - x0) * scale, (y1 - y0) * scale
    shapes = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", components):
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        cx, cy = int(x) / units, int(y) / units
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if cx + w < x0 or cx > x1 or cy + h < y0 or cy > y1:
            continue
        plain = name.replace("\\", "")
        new = plain in added
        shapes.append((new, f'<rect x="{(cx - x0) * scale:.1f}" y="{(y1 - cy - h) * scale:.1f}" '
                            f'width="{w * scale:.1f}" height="{h * scale:.1f}" '
                            + ('fill="#d62728" stroke="#7f0000"' if new else 'fill="#dddddd" stroke="#888888"')
                            + ' stroke-width="1"/>'))
    shapes.sort()
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
             f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>']
    lines += [shape for _, shape in shapes]
    lines.append("</svg>")
    Path(sys.argv[7]).write_text("\n".join(lines) + "\n")
    print(f"eco_crop: {sum(1 for n, _ in shapes if n)} added cells of {len(shapes)} in the window")


if __name__ == "__main__":
    main()
