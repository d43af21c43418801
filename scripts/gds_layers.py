#!/usr/bin/env python3
# ============================================================================
# gds_layers.py : changed and unchanged layers of two GDS files
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

METAL = re.compile(r"^M\d+\b")
VIA = re.compile(r"^V[1-9]\d*\b")


class CompareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
# The technology's layer properties name each layer and datatype. Layers that
# only its LEF/DEF reader map names (the die area) are named from that map.

def read_technology(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"technology {path} cannot be read ({error})")
    title = (root.findtext("description") or root.findtext("name") or "").strip()
    properties = (root.findtext("layer-properties_file") or "").strip()
    if not title or not properties:
        raise CompareError(f"technology {path} has no description or layer properties file")

    names = {}
    for mapping in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    properties_path = Path(path).parent / properties
    try:
        layers = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer properties {properties_path} cannot be read ({error})")
    for entry in layers.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", (entry.findtext("source") or "").strip())
        if not source:
            continue
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        if label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    if not names:
        raise CompareError(f"layer properties {properties_path} name no layer")
    return title, names


def layer_kind(name):
    if METAL.match(name):
        return "metal"
    if VIA.match(name):
        return "via"
    return "base"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not Path(path).is_file():
        raise CompareError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path} cannot be read ({error})")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name is None and len(tops) == 1:
        top_name = tops[0]
    if top_name is None or not layout.has_cell(top_name):
        raise CompareError(f"{path} has top cells {' '.join(tops) or 'none'}, not {top_name or 'one alone'}")
    return layout, layout.cell(top_name)


def placements(layout, top):
    """Times that each cell is placed in the flattened top."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = count.get(index, 0)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + times * instance.size()
    return count


def children_of(layout, cell):
    """Digest of the placements of each child cell, by child name."""
    placed = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        placed.setdefault(layout.cell(instance.cell_index).name, []).append(
            f"{array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}")
    return {name: hash(tuple(sorted(keys))) for name, keys in placed.items()}


class Side:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.count = placements(layout, top)
        self.reached = {layout.cell(index).name for index in top.called_cells()} | {top.name}
        self.children = {name: children_of(layout, layout.cell(name)) for name in self.reached}

    def flat_shapes(self, layer):
        if layer is None:
            return 0
        return sum(times * self.layout.cell(index).shapes(layer).size() for index, times in self.count.items())

    def placed_on(self, name, layer):
        """Child placements of a cell, for the children that draw on the layer."""
        if layer is None:
            return {}
        return {child: digest for child, digest in self.children[name].items()
                if not self.layout.cell(child).bbox(layer).empty()}


def local_shapes_equal(cell_a, layer_a, cell_b, layer_b):
    shapes_a = cell_a.shapes(layer_a) if layer_a is not None else None
    shapes_b = cell_b.shapes(layer_b) if layer_b is not None else None
    size_a = shapes_a.size() if shapes_a is not None else 0
    size_b = shapes_b.size() if shapes_b is not None else 0
    if size_a == 0 or size_b == 0:
        return size_a == size_b
    if not (db.Region(shapes_a) ^ db.Region(shapes_b)).is_empty():
        return False
    texts_a = sorted(str(text) for text in db.Texts(shapes_a).each())
    texts_b = sorted(str(text) for text in db.Texts(shapes_b).each())
    return texts_a == texts_b


def differing_cells(side_a, side_b, layer_a, layer_b):
    """Cells placed in both tops whose own shapes, or whose placements of
    children that draw on the layer, differ. A cell placed in one top alone
    shows as a differing placement in a cell above it."""
    differing = []
    for name in sorted(side_a.reached & side_b.reached):
        cell_a = side_a.layout.cell(name)
        cell_b = side_b.layout.cell(name)
        if side_a.placed_on(name, layer_a) != side_b.placed_on(name, layer_b) or \
                not local_shapes_equal(cell_a, layer_a, cell_b, layer_b):
            differing.append(name)
    return differing


def xor_area(side_a, side_b, layer_a, layer_b, store):
    def region(side, layer):
        return db.Region(side.top.begin_shapes_rec(layer), store) if layer is not None else db.Region()
    difference = region(side_a, layer_a) ^ region(side_b, layer_b)
    return difference.is_empty(), difference.area() * side_a.layout.dbu * side_a.layout.dbu


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    return ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description="Changed and unchanged layers of two GDS files.")
    parser.add_argument("before", type=Path, help="GDS before the change")
    parser.add_argument("after", type=Path, help="GDS after the change")
    parser.add_argument("--tech", required=True, type=Path, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--top", help="top cell, if a file has several")
    parser.add_argument("--xor-area", action="store_true", help="add the XOR area of each changed layer")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail when a layer other than a metal or via layer changed")
    parser.add_argument("--out", type=Path, help="table file (default: standard output)")
    arguments = parser.parse_args()

    try:
        title, names = read_technology(arguments.tech)
        layout_a, top_a = read_layout(arguments.before, arguments.top)
        layout_b, top_b = read_layout(arguments.after, arguments.top or top_a.name)
        if top_a.name != top_b.name:
            raise CompareError(f"top cells differ: {top_a.name} against {top_b.name}")
        if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
            raise CompareError(f"database units differ: {layout_a.dbu} against {layout_b.dbu} um")
    except CompareError as error:
        if arguments.out and arguments.out.exists():
            arguments.out.unlink()
        print(f"gds layers: {error}", file=sys.stderr)
        return 1

    side_a = Side(layout_a, top_a)
    side_b = Side(layout_b, top_b)
    store = db.DeepShapeStore()
    store.threads = arguments.threads

    numbers = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b)
                      for info in layout.layer_infos()})
    rows = []
    changed = []
    for number in numbers:
        layer_a = layout_a.find_layer(*number)
        layer_b = layout_b.find_layer(*number)
        name = names.get(number, "-")
        shapes_a = side_a.flat_shapes(layer_a)
        shapes_b = side_b.flat_shapes(layer_b)
        differing = differing_cells(side_a, side_b, layer_a, layer_b)
        differs = bool(differing)
        area = "-"
        if differing and arguments.xor_area:
            empty, value = xor_area(side_a, side_b, layer_a, layer_b, store)
            differs = not empty
            area = f"{value:.4f}"
        elif arguments.xor_area:
            area = "0"
        status = "changed" if differs else "unchanged"
        if differs:
            changed.append((number, name))
        cells = " ".join(differing[:3]) + (f" and {len(differing) - 3} more" if len(differing) > 3 else "")
        rows.append((f"{number[0]}/{number[1]}", name, layer_kind(name), shapes_a, shapes_b,
                     area, status, cells or "-"))

    base_changed = [f"{layer}/{datatype} {name}" for (layer, datatype), name in changed
                    if layer_kind(name) == "base"]
    lines = [f"# GDS layer comparison of {top_a.name}, generated by scripts/gds_layers.py; do not edit",
             f"# before: {arguments.before}",
             f"# after:  {arguments.after}",
             f"# layer names: layer properties of the KLayout technology '{title}'",
             "",
             "Shapes count every placement in the flattened top cell. The last column names the",
             "cells placed in both tops that draw other shapes on a layer, or place the children",
             "that draw on it elsewhere. Such a layer is changed, unless the XOR of the flattened",
             "layers is computed and empty, since its mask is then the same.",
             ""]
    header = ("layer", "name", "kind", "shapes before", "shapes after", "xor um2", "status", "differing cells")
    lines += table(header, rows)
    lines += ["", f"Changed layers: {', '.join(f'{a}/{b} {name}' for (a, b), name in changed) or 'none'}"]
    if arguments.metal_only:
        if base_changed:
            lines.append(f"FAIL: layers other than metal and via changed: {', '.join(base_changed)}")
        else:
            lines.append(f"PASS: {len(changed)} of {len(rows)} layers changed, each a metal or via layer")
    text = "\n".join(lines) + "\n"

    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
        print(f"gds layers: {len(changed)} of {len(rows)} layers changed, table in {arguments.out}")
    else:
        sys.stdout.write(text)
    if arguments.metal_only and base_changed:
        print(f"gds layers: layers other than metal and via changed: {', '.join(base_changed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
