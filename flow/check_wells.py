#!/usr/bin/env python3
"""Every n-well of a GDS, hardened blocks' included, reaches a tap cell's n-well.

Stands in for the sign-off command's wells item at the top, which counts the n-wells inside the
hardened slice but not the slice's tap cells (runs/top_route.rst). The n-well layer (1/0 in the
ASAP7 layer map) is merged over the whole hierarchy, and each merged well must touch the n-well
of at least one instance of a tap cell (a cell whose name starts with TAPCELL) at any depth.

    check_wells.py GDS [--max-list N] [--drop-taps-under CELL --write BAD.gds]

--drop-taps-under writes a copy with the tap instances in the west half of CELL removed, as a bad
input that the check must fail on.
"""
import argparse
import sys

import klayout.db as db

NWELL = (1, 0)


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL wells: {path} has {len(tops)} top cells, expected 1")
    return layout, tops[0]


def tap_cells(layout):
    return [cell.cell_index() for cell in layout.each_cell() if cell.name.upper().startswith("TAPCELL")]


def check(layout, top, max_list):
    layer = layout.find_layer(*NWELL)
    if layer is None:
        print(f"FAIL wells: no n-well layer {NWELL[0]}/{NWELL[1]} in the layout")
        return False
    wells = db.Region(top.begin_shapes_rec(layer)).merged()
    taps = tap_cells(layout)
    if not taps:
        print(f"FAIL wells: no tap cell in the layout, {wells.count()} n-wells")
        return False
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_all_cells()
    shapes.select_cells(taps)
    tapped = db.Region(shapes)
    untapped = wells.not_interacting(tapped)
    instances = top.begin_instances_rec()
    instances.targets = taps
    count = 0
    while not instances.at_end():
        count += 1
        instances.next()
    print(f"wells: {wells.count()} n-wells, {count} tap instances, {untapped.count()} n-wells reach no tap")
    for index, polygon in enumerate(untapped.each()):
        if index >= max_list:
            break
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"  untapped n-well {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")
    if untapped.count():
        print(f"FAIL wells: {untapped.count()} of {wells.count()} n-wells reach no tap")
        return False
    print(f"PASS wells: all {wells.count()} n-wells reach a tap")
    return True


def drop_taps(layout, cell_name, out):
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"FAIL wells: no cell {cell_name}")
    taps = set(tap_cells(layout))
    middle = cell.bbox().center().x
    doomed = [inst for inst in cell.each_inst() if inst.cell_index in taps and inst.bbox().center().x < middle]
    for inst in doomed:
        inst.delete()
    for index in taps:
        if layout.cell(index).is_top():
            layout.delete_cell(index)
    layout.write(out)
    print(f"wrote {out} with the {len(doomed)} tap instances in the west half of {cell_name} removed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--max-list", type=int, default=10)
    parser.add_argument("--drop-taps-under")
    parser.add_argument("--write")
    args = parser.parse_args()
    layout, top = load(args.gds)
    if args.drop_taps_under:
        if not args.write:
            sys.exit("FAIL wells: --drop-taps-under needs --write")
        drop_taps(layout, args.drop_taps_under, args.write)
        return 0
    return 0 if check(layout, top, args.max_list) else 1


if __name__ == "__main__":
    sys.exit(main())
