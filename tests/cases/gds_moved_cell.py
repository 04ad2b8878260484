#!/usr/bin/env python3
# GDS comparison self-test inputs

import argparse
import sys

import klayout.db as kdb

SITE = 0.48
SKIP = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")


def read(path, top_name):
    layout = kdb.Layout()
    layout.read(path)
    if not layout.has_cell(top_name):
        sys.exit(f"gds_moved_cell: {path} has no cell {top_name}")
    return layout, layout.cell(top_name)


def main():
    parser = argparse.ArgumentParser(description="Write a GDS with one cell moved and one with a Metal2 shape added")
    parser.add_argument("reference")
    parser.add_argument("moved")
    parser.add_argument("metal2")
    parser.add_argument("--top", default="fac_slice")
    args = parser.parse_args()

    # Move the logic cell whose instance name sorts first by one site
    layout, top = read(args.reference, args.top)
    chosen = None
    for inst in top.each_inst():
        name = inst.property(1)
        cell_name = inst.cell.name
        if name is None or not cell_name.startswith("sg13g2_") or cell_name.startswith(SKIP):
            continue
        if chosen is None or str(name) < chosen[0]:
            chosen = (str(name), inst)
    if chosen is None:
        sys.exit(f"gds_moved_cell: no standard cell instance in {args.top}")
    name, inst = chosen
    before = inst.dcplx_trans.disp
    inst.transform(kdb.Trans(round(SITE / layout.dbu), 0))
    after = inst.dcplx_trans.disp
    layout.write(args.moved)
    print(f"gds_moved_cell: moved {name} ({inst.cell.name}) from ({before.x:.3f}, {before.y:.3f}) "
          f"to ({after.x:.3f}, {after.y:.3f}), wrote {args.moved}", flush=True)

    # Add a Metal2 stub where the layer is empty, working out from the die centre
    layout, top = read(args.reference, args.top)
    metal2 = layout.layer(10, 0)
    centre = top.bbox().center()
    width = round(0.2 / layout.dbu)
    length = round(1.0 / layout.dbu)
    step = round(5.0 / layout.dbu)
    stub = None
    for offset in range(0, 200):
        corner = kdb.Point(centre.x + offset * step, centre.y)
        box = kdb.Box(corner.x, corner.y, corner.x + width, corner.y + length)
        if kdb.Region(top.begin_shapes_rec_touching(metal2, box)).is_empty():
            stub = box
            break
    if stub is None:
        sys.exit("gds_moved_cell: no free place for the Metal2 stub")
    top.shapes(metal2).insert(stub)
    layout.write(args.metal2)
    print(f"gds_moved_cell: added Metal2 10/0 box {stub.to_dtype(layout.dbu)}, wrote {args.metal2}", flush=True)


if __name__ == "__main__":
    main()
