#!/usr/bin/env python3
# ============================================================================
# gds_window.py : shapes of a GDS inside a box, by layer
# ============================================================================

import argparse
import sys

import klayout.db as db


def parse_box(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4:
        raise argparse.ArgumentTypeError("a box is x1,y1,x2,y2 in um")
    return db.DBox(*values)


def cell_path(layout, top, iterator):
    names = [layout.cell(element.inst().cell_index).name for element in iterator.path()]
    return "/".join([top.name] + names)


def main():
    parser = argparse.ArgumentParser(description="Count or list the shapes of a GDS inside a box.")
    parser.add_argument("gds")
    parser.add_argument("box", type=parse_box, help="x1,y1,x2,y2 in um")
    parser.add_argument("--top", help="top cell (default: the only one)")
    parser.add_argument("--list", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="list each shape of this layer")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if arguments.top:
        top = layout.cell(arguments.top)
    elif len(tops) == 1:
        top = tops[0]
    else:
        print(f"gds_window: {arguments.gds} has {len(tops)} top cells, name one", file=sys.stderr)
        return 1
    if top is None:
        print(f"gds_window: no cell {arguments.top}", file=sys.stderr)
        return 1
    box = arguments.box.to_itype(layout.dbu)

    print(f"{arguments.gds}: {top.name}, box {arguments.box} um")
    listed = set(arguments.list)
    indexes = sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype))
    for index in indexes:
        info = layout.get_info(index)
        name = f"{info.layer}/{info.datatype}"
        shapes = []
        iterator = top.begin_shapes_rec_touching(index, box)
        while not iterator.at_end():
            shape = iterator.shape().bbox().transformed(iterator.trans()).to_dtype(layout.dbu)
            shapes.append((shape, cell_path(layout, top, iterator)))
            iterator.next()
        if not shapes:
            continue
        print(f"{name:>8} {len(shapes):7d}")
        if name in listed:
            for shape, path in sorted(shapes, key=lambda s: (s[0].bottom, s[0].left)):
                print(f"         {shape.left:9.3f} {shape.bottom:9.3f} {shape.right:9.3f} {shape.top:9.3f}"
                      f"  {shape.width() * 1000:6.0f} x {shape.height() * 1000:6.0f} nm  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
