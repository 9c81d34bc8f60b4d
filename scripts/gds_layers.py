#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# Per-layer comparison of two GDS files, for the mask list of a fix
# ============================================================================
"""Compares two streams of the same die layer by layer.

  gds_layers.py BASE.gds FIX.gds LAYERMAP.lyp|- OUT.tsv [ALLOWED]

Every cell of either file is compared by name: its shapes on each layer
(as polygons and texts) and its instances (cell, transformation, array).
An instance of one of the router's via cells (VIA_*) counts as a shape on
each layer that the via draws. OUT.tsv lists each GDS layer and datatype with the number of shapes
in the base and the fix, the shapes only the base has and only the fix
has, and whether the layer changed. A cell that only one file holds, or an
instance that differs, is a failure (exit 1), since a metal-only fix keeps
every cell. The layer names come from the kit's layer map when one is given.
With ALLOWED, a comma-separated list of layer names (M1,V1,...), a change on
any other layer is a failure too.
Needs the klayout Python module.
"""

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def layer_names(path):
    names = {}
    if path == "-":
        return names
    for props in ElementTree.parse(path).getroot().iter("properties"):
        name = props.findtext("name") or ""
        source = props.findtext("source") or ""
        spec = source.split("@")[0].strip()
        if "/" in spec:
            layer, datatype = spec.split("/")[:2]
            if layer.isdigit() and datatype.isdigit():
                words = name.replace("/", " ").split()[2:]
                names[(int(layer), int(datatype))] = " ".join(words) if words else spec
    return names


def via_layers(layout, cell):
    return [(layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]


def cell_content(layout, cell, vias):
    """Shapes by layer, and instances; an instance of a via cell counts as a
    shape on each layer that the via draws."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        polygons = Counter()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                polygons[("text", shape.text_string, str(shape.text_trans))] += 1
            elif shape.is_path() or shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
                polygons[("polygon", str(shape.polygon))] += 1
        if polygons:
            shapes[(info.layer, info.datatype)] = polygons
    instances = Counter()
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        key = (name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        if name in vias:
            for layer in vias[name]:
                shapes.setdefault(layer, Counter())[("via",) + key] += 1
        else:
            instances[key] += 1
    return shapes, instances


def main():
    if len(sys.argv) not in (5, 6):
        print(__doc__)
        return 2
    base_path, fix_path, map_path, out_path = sys.argv[1:5]
    allowed = set(sys.argv[5].split(",")) if len(sys.argv) == 6 else None
    layouts = []
    for path in (base_path, fix_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, fix = layouts
    if base.dbu != fix.dbu:
        print("gds_layers: FAIL the two files have other database units")
        return 1
    names = layer_names(map_path)
    failures = 0
    per_layer = {}
    base_cells = {cell.name: cell for cell in base.each_cell()}
    fix_cells = {cell.name: cell for cell in fix.each_cell()}
    # Via cells are the router's: their instances are wires, not cells.
    vias = {}
    for layout, cells in ((base, base_cells), (fix, fix_cells)):
        for name, cell in cells.items():
            if name.startswith("VIA_"):
                vias[name] = via_layers(layout, cell)
    for name in sorted(set(base_cells) | set(fix_cells)):
        if name not in base_cells or name not in fix_cells:
            if name in vias:
                continue
            print(f"gds_layers: FAIL cell {name} is only in the {'fix' if name in fix_cells else 'base'}")
            failures += 1
            continue
        base_shapes, base_instances = cell_content(base, base_cells[name], vias)
        fix_shapes, fix_instances = cell_content(fix, fix_cells[name], vias)
        if base_instances != fix_instances:
            gone = sum((base_instances - fix_instances).values())
            new = sum((fix_instances - base_instances).values())
            print(f"gds_layers: FAIL cell {name}: {gone} instances only in the base, {new} only in the fix")
            failures += 1
        for key in set(base_shapes) | set(fix_shapes):
            before = base_shapes.get(key, Counter())
            after = fix_shapes.get(key, Counter())
            entry = per_layer.setdefault(key, [0, 0, 0, 0, set()])
            entry[0] += sum(before.values())
            entry[1] += sum(after.values())
            only_base = sum((before - after).values())
            only_fix = sum((after - before).values())
            entry[2] += only_base
            entry[3] += only_fix
            if only_base or only_fix:
                entry[4].add(name)
    changed = []
    with open(out_path, "w") as out:
        out.write(f"# Generated by scripts/gds_layers.py: {base_path} against {fix_path}\n")
        out.write("layer\tname\tshapes_base\tshapes_fix\tonly_base\tonly_fix\tchanged\tcells\n")
        for key in sorted(per_layer):
            total_base, total_fix, only_base, only_fix, cells = per_layer[key]
            name = names.get(key, "-")
            moved = "yes" if only_base or only_fix else "no"
            if moved == "yes":
                changed.append(f"{name}({key[0]}/{key[1]})")
                if allowed is not None and name.split()[0] not in allowed:
                    print(f"gds_layers: FAIL layer {name} ({key[0]}/{key[1]}) changed: "
                          f"{only_base} shapes only in the base, {only_fix} only in the fix")
                    failures += 1
            out.write(f"{key[0]}/{key[1]}\t{name}\t{total_base}\t{total_fix}\t{only_base}\t{only_fix}\t{moved}\t"
                      f"{','.join(sorted(cells)) or '-'}\n")
    if failures:
        print(f"gds_layers: {failures} failures")
        return 1
    print(f"gds_layers: {len(changed)} of {len(per_layer)} layers changed: {' '.join(changed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
