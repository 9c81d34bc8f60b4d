#!/usr/bin/env python3
# ============================================================================
# drc_windows.py
# Windows of the die that a sign-off DRC draw checked
# ============================================================================
"""Names the windows of a sign-off DRC folder by column and row.

  drc_windows.py DIE_X_UM DIE_Y_UM COLUMNS ROWS DRC_FOLDER

Sign-off's DRC cuts the die into COLUMNS x ROWS equal windows and runs its
deck on a draw of them, one GDS file a window (windowN.gds, with a margin
around the window). Each file's window is the one that holds the centre of
its drawn vias V1 and V2. Prints one line 'col,row'
a window, sorted. Needs the klayout Python module.
"""

import glob
import re
import sys

import klayout.db as db

# GDS layers of the vias V1 and V2 in the kit's layer map: small shapes, clipped
# to the window, where wires and rails run on past it
ROUTING = [(21, 0), (25, 0)]


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        return 2
    die_x, die_y = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    files = sorted(glob.glob(f"{sys.argv[5]}/window*.gds"), key=lambda p: int(re.search(r"window(\d+)", p).group(1)))
    if not files:
        print(f"drc_windows: FAIL no window files in {sys.argv[5]}")
        return 1
    width, height = die_x / columns, die_y / rows
    windows = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for layer, datatype in ROUTING:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                box += top.dbbox_per_layer(index)
        if box.empty():
            print(f"drc_windows: FAIL {path} draws no via V1 or V2")
            return 1
        centre = box.center()
        windows.add((int(centre.x // width), int(centre.y // height)))
    for column, row in sorted(windows):
        print(f"{column},{row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
