#!/usr/bin/env python3
"""Base layers of a metal-only ECO's GDS against those of its base, shape for shape."""
import argparse
import sys
from collections import Counter

import klayout.db as db

# ASAP7's routing layers in the kit's layer map (KLayout/asap7.lyp and the
# LEF/DEF map of asap7.lyt): M1 to M9 and the vias V1 to V9 between them.
# Every other layer is base: well, fin, gate, dummy and gate cut, active,
# the implants, the local interconnect (LIG, LISD), the contact V0, SDT, the
# threshold layers, the boundary and the die area. M1 is not base, because
# every pin of an ASAP7 cell is an M1 shape and each via to M2 that lands on
# one brings an M1 pad into the routing, so a rewired spare changes M1 at the
# level of the routing. The router draws no other M1, so M1 that a block
# draws itself (the rails) is held with the base layers, and a library
# cell is held on every layer, its own M1 included.
ROUTING_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
M1 = 19


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout


def base_layers(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)] if info.layer not in ROUTING_LAYERS}


def own_shapes(layout, cell, layers):
    shapes = {}
    for key, index in layers.items():
        texts = sorted(shape.to_s() for shape in cell.shapes(index).each())
        if texts:
            shapes[key] = texts
    return shapes


def carries_base(layout, layers):
    """Cell indexes whose hierarchy holds a shape on a base layer."""
    carrying = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in layers.values()):
            carrying.add(index)
            continue
        if any(child in carrying for child in cell.each_child_cell()):
            carrying.add(index)
    return carrying


def placements(layout, cell, carrying):
    """Instances of base-carrying cells, each as its cell name and transformation."""
    found = Counter()
    for instance in cell.each_inst():
        if instance.cell_index not in carrying:
            continue
        array = ""
        if instance.is_regular_array():
            array = f" {instance.a} {instance.b} {instance.na} {instance.nb}"
        found[f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}{array}"] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the signed-off base")
    parser.add_argument("eco", help="GDS of the ECO")
    parser.add_argument("--show", type=int, default=10, help="differences printed")
    arguments = parser.parse_args()

    try:
        base = read(arguments.base)
        eco = read(arguments.eco)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"GDS compare: {error}")
        return 1

    faults = []
    if base.top_cell().name != eco.top_cell().name:
        faults.append(f"top cell {base.top_cell().name} became {eco.top_cell().name}")
    if base.dbu != eco.dbu:
        faults.append(f"database unit {base.dbu} became {eco.dbu}")
    base_keys = base_layers(base)
    eco_keys = base_layers(eco)
    for key in sorted(set(base_keys) ^ set(eco_keys)):
        faults.append(f"base layer {key[0]}/{key[1]} only in the {'base' if key in base_keys else 'ECO'}")
    keys = sorted(set(base_keys) & set(eco_keys))
    base_layer_index = {key: base_keys[key] for key in keys}
    eco_layer_index = {key: eco_keys[key] for key in keys}
    if not keys:
        faults.append("no base layer in the GDS")

    base_carrying = carries_base(base, base_layer_index)
    eco_carrying = carries_base(eco, eco_layer_index)
    shapes_compared = Counter()
    placements_compared = 0
    cells_compared = 0
    for index in sorted(base_carrying):
        cell = base.cell(index)
        other = eco.cell(cell.name)
        if other is None or other.cell_index() not in eco_carrying:
            faults.append(f"cell {cell.name} has no base shapes in the ECO")
            continue
        cells_compared += 1

        # A leaf cell of the library is compared on every layer, M1 included.
        if cell.child_cells() == 0:
            layers = {(info.layer, info.datatype): index for index in base.layer_indexes()
                      for info in [base.get_info(index)]}
            other_layers = {(info.layer, info.datatype): index for index in eco.layer_indexes()
                            for info in [eco.get_info(index)]}
            mine = own_shapes(base, cell, layers)
            theirs = own_shapes(eco, other, other_layers)
        else:
            held = dict(base_layer_index)
            other_held = dict(eco_layer_index)
            for index in base.layer_indexes():
                info = base.get_info(index)
                if info.layer == M1:
                    held[(info.layer, info.datatype)] = index
            for index in eco.layer_indexes():
                info = eco.get_info(index)
                if info.layer == M1:
                    other_held[(info.layer, info.datatype)] = index
            mine = own_shapes(base, cell, held)
            theirs = own_shapes(eco, other, other_held)
        for key in sorted(set(mine) | set(theirs)):
            left = Counter(mine.get(key, []))
            right = Counter(theirs.get(key, []))
            shapes_compared[key] += sum(left.values())
            for text, count in (left - right).items():
                faults.append(f"{cell.name} {key[0]}/{key[1]}: {count} x {text} missing in the ECO")
            for text, count in (right - left).items():
                faults.append(f"{cell.name} {key[0]}/{key[1]}: {count} x {text} added in the ECO")

        mine = placements(base, cell, base_carrying)
        theirs = placements(eco, other, eco_carrying)
        placements_compared += sum(mine.values())
        for text, count in (mine - theirs).items():
            faults.append(f"{cell.name}: instance {text} missing in the ECO" + (f" ({count} times)" if count > 1 else ""))
        for text, count in (theirs - mine).items():
            faults.append(f"{cell.name}: instance {text} added in the ECO" + (f" ({count} times)" if count > 1 else ""))
    for index in sorted(eco_carrying):
        name = eco.cell(index).name
        match = base.cell(name)
        if match is None or match.cell_index() not in base_carrying:
            faults.append(f"cell {name} has base shapes only in the ECO")

    print(f"GDS compare: {len(keys)} base layers, {cells_compared} cells, {placements_compared} placements, "
          f"{sum(shapes_compared.values())} shapes compared")
    print("  base layers: " + " ".join(f"{key[0]}/{key[1]}" for key in keys))
    print("  held as well: M1 that a block draws itself, and every layer of a library cell")
    print(f"  differences: {len(faults)}")
    for fault in faults[:arguments.show]:
        print(f"    {fault}")
    if cells_compared == 0 or placements_compared == 0:
        faults.append("nothing compared")
        print("    nothing compared")
    print("GDS compare " + ("FAILED" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
