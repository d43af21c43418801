#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py : which windows of the die the DRC runs of a level checked
# ============================================================================
# A sampled DRC run writes one GDS a window (drc/windowN.gds). The window's
# shapes are clipped to its square plus a small margin, while the die's
# boundary and some long wires reach beyond it. Each layer's bounding box
# that lies within a grid square widened by a margin gives that square, as
# votes, the part of its area inside the square itself; the square with the
# most is the window. A window whose runner-up has over half the winner's
# votes, or whose layers all reach beyond one square, stops the script, and
# so do a run without window files and a count that differs from the run's
# report.
#
# The output lists, for each run and for all runs together, the windows
# checked, those that no run checked, and for each hardened block placed in
# the level how many of the windows that touch it were checked. With
# --focus, it also names the windows that hold a listed cell or the routed
# wiring of a listed net, and which of them no run checked.
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_markers import (ReadError, placed_box, read_def, read_lef, read_report,  # noqa: E402
                         window_box, window_grid)

# A window's clipped shapes reach this part of its width beyond its square,
# since cells that cross its edge come whole
MARGIN = 0.25
# The runner-up must have under this part of the window's votes
CLEAR = 0.5


def overlaps(a, b):
    """Boxes that share area, not only an edge."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0.0 and height > 0.0 else 0.0


def window_cell(path, die, grid):
    try:
        import klayout.db as db
    except ImportError as error:
        raise ReadError(f"the klayout module is needed to read {path}: {error}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ReadError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    columns, rows = grid
    votes = collections.Counter()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        box = (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
        for column in range(columns):
            for row in range(rows):
                square = window_box((column, row), die, grid)
                margin = MARGIN * (square[2] - square[0])
                if (box[0] >= square[0] - margin and box[1] >= square[1] - margin
                        and box[2] <= square[2] + margin and box[3] <= square[3] + margin):
                    votes[(column, row)] += overlap_area(box, square)
    if not votes:
        raise ReadError(f"{path}: no layer's shapes lie within one window")
    ranked = votes.most_common(2)
    if len(ranked) == 2 and ranked[1][1] > CLEAR * ranked[0][1]:
        raise ReadError(f"{path}: windows {ranked[0][0]} and {ranked[1][0]} are not told apart "
                        f"({ranked[0][1]:.1f} and {ranked[1][1]:.1f} um2)")
    return ranked[0][0]


def run_windows(run, die):
    report = read_report(run)
    if report["windows"] is None:
        raise ReadError(f"{run}: the drc check ran on the whole die, not on windows")
    ran, count = report["windows"]
    grid = window_grid(die, count)
    files = sorted((run / "drc").glob("window*.gds"), key=lambda p: int(p.stem[len("window"):]))
    if len(files) != ran:
        raise ReadError(f"{run}: the report ran {ran} windows, {len(files)} window files found")
    cells = [window_cell(path, die, grid) for path in files]
    if len(set(cells)) != len(cells):
        twice = [cell for cell, seen in collections.Counter(cells).items() if seen > 1]
        raise ReadError(f"{run}: window {twice[0]} found twice")
    return count, grid, set(cells)


def read_focus(path):
    """Lines 'cell NAME' and 'net NAME'."""
    cells, nets = [], []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or words[0] not in ("cell", "net"):
            raise ReadError(f"{path}:{number}: not a focus line: {line}")
        (cells if words[0] == "cell" else nets).append(words[1])
    if not cells and not nets:
        raise ReadError(f"{path}: no cell or net listed")
    return cells, nets


def net_boxes(path, names):
    """Boxes of the routed segments, vias and patches of each named net."""
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if section is None:
        raise ReadError(f"{path}: no NETS section")
    statements = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            statements[match.group(1).replace("\\", "")] = statement
    boxes = {}
    for name in names:
        if name not in statements:
            raise ReadError(f"{path}: no net {name}")
        found = []
        for path_text in re.split(r"\+\s*ROUTED|\bNEW\b", statements[name])[1:]:
            previous = None
            for match in re.finditer(r"RECT\s*\(([^)]*)\)|\(([^)]*)\)", path_text):
                if match.group(1) is not None:
                    offsets = [float(value) for value in match.group(1).split()]
                    if previous is None or len(offsets) != 4:
                        raise ReadError(f"{path}: net {name}: a patch not understood: {match.group(0)}")
                    found.append(((previous[0] + offsets[0]) / units, (previous[1] + offsets[1]) / units,
                                  (previous[0] + offsets[2]) / units, (previous[1] + offsets[3]) / units))
                    continue
                words = match.group(2).split()
                if len(words) < 2 or (previous is None and "*" in words[:2]):
                    raise ReadError(f"{path}: net {name}: a point not understood: {match.group(0)}")
                x = previous[0] if words[0] == "*" else float(words[0])
                y = previous[1] if words[1] == "*" else float(words[1])
                start = previous or (x, y)
                found.append((min(start[0], x) / units, min(start[1], y) / units,
                              max(start[0], x) / units, max(start[1], y) / units))
                previous = (x, y)
        if not found:
            raise ReadError(f"{path}: net {name} has no routed wiring")
        boxes[name] = found
    return boxes


def touched_windows(box, die, grid):
    return {(c, r) for c in range(grid[0]) for r in range(grid[1])
            if touches_box(window_box((c, r), die, grid), box)}


def touches_box(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that sampled DRC runs checked.")
    parser.add_argument("runs", type=Path, nargs="+", help="folders of sign-off runs (their --out) that ran drc")
    parser.add_argument("--def", dest="definition", type=Path, required=True, help="DEF of the checked level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks to count windows over")
    parser.add_argument("--focus", type=Path, help="cells and nets whose windows must be named ('cell NAME', 'net NAME')")
    parser.add_argument("--out", type=Path, help="file for the list (default: standard output)")
    arguments = parser.parse_args()

    try:
        level = read_def(arguments.definition)
        die = level["die"]
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        blocks = [(component, placed_box(component, masters[component["master"]]["size"]))
                  for component in level["components"]
                  if component["master"] in masters and masters[component["master"]]["class"] == "BLOCK"]

        lines = [f"# Generated by scripts/drc_coverage.py from {len(arguments.runs)} DRC runs of {level['design']}",
                 f"{'run':<40} {'windows':>8}  {'new':>4}"]
        union, grid, count = set(), None, None
        for run in arguments.runs:
            run_count, run_grid, cells = run_windows(run, die)
            if grid is not None and (run_count, run_grid) != (count, grid):
                raise ReadError(f"{run}: {run_count} windows, not {count} as in the other runs")
            count, grid = run_count, run_grid
            lines.append(f"{run.name:<40} {len(cells):>8}  {len(cells - union):>4}")
            union |= cells
        lines.append(f"{'together':<40} {len(union):>8}  of {count} ({grid[0]} columns, {grid[1]} rows)")
        lines.append("")
        lines.append("Windows not checked, by column (rows counted from the bottom)")
        for column in range(grid[0]):
            missing = [row for row in range(grid[1]) if (column, row) not in union]
            lines.append(f"column {column:<3} {len(missing):>3}  {' '.join(str(row) for row in missing) or '-'}")

        if blocks:
            lines.append("")
            lines.append(f"{'block':<24} {'touching':>8} {'checked':>8}")
            every = set()
            for component, box in sorted(blocks, key=lambda item: item[0]["name"]):
                near = {(c, r) for c in range(grid[0]) for r in range(grid[1])
                        if overlaps(window_box((c, r), die, grid), box)}
                every |= near
                lines.append(f"{component['name']:<24} {len(near):>8} {len(near & union):>8}")
            lines.append(f"{'any block':<24} {len(every):>8} {len(every & union):>8}")

        if arguments.focus:
            cells, nets = read_focus(arguments.focus)
            by_window = collections.defaultdict(list)
            placed = {component["name"]: component for component in level["components"]}
            for name in cells:
                if name not in placed:
                    raise ReadError(f"{arguments.definition}: no cell {name}")
                master = placed[name]["master"]
                if master not in masters:
                    raise ReadError(f"no LEF gives the size of {master} ({name})")
                for cell in touched_windows(placed_box(placed[name], masters[master]["size"]), die, grid):
                    by_window[cell].append(name)
            for name, boxes in net_boxes(arguments.definition, nets).items():
                for cell in set().union(*(touched_windows(box, die, grid) for box in boxes)):
                    by_window[cell].append(name)
            focus = set(by_window)
            lines.append("")
            lines.append(f"Windows of the {len(cells)} focus cells and {len(nets)} focus nets: {len(focus)}, "
                         f"checked {len(focus & union)}")
            for cell in sorted(focus, key=lambda c: (c[0], c[1])):
                state = "checked" if cell in union else "NOT checked"
                names = sorted(set(by_window[cell]))
                shown = " ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
                lines.append(f"  column {cell[0]:<3} row {cell[1]:<3} {state:<12} {shown}")
        text = "\n".join(lines) + "\n"
    except ReadError as error:
        print(f"drc_coverage: {error}", file=sys.stderr)
        return 1
    if arguments.out:
        arguments.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
