#!/usr/bin/env python3
# ============================================================================
# drc_markers.py : place each DRC marker of a run on the layout
# ============================================================================

import argparse
import collections
import json
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
MARKER_LINE = re.compile(rf"^(\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
RULE_COUNT = re.compile(r"^(\d+) of '")
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"^window(\d+)\.lyrdb$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

# Coordinates are compared in nm, which the deck's markers are drawn on
GRID_NM = 1.0


class ReadError(Exception):
    pass


def nm(value):
    return int(round(float(value) * 1000.0 / GRID_NM))


# ----------------------------------------------------------------------------
# Sign-off report and marker list
# ----------------------------------------------------------------------------
def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"{path}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "drc" not in checks:
        raise ReadError(f"{path}: no drc check")
    drc = checks["drc"]
    status = drc.get("status")
    if status not in ("pass", "fail"):
        raise ReadError(f"{path}: the drc check ended as '{status}', so its markers are not complete")

    judged = {}
    for item in drc.get("items", []):
        name = item.get("name", "")
        if not name.startswith("rule/"):
            continue
        count = RULE_COUNT.match(item.get("text", ""))
        if count is None:
            raise ReadError(f"{path}: no marker count in item {name}: {item.get('text', '')}")
        judged[name[len("rule/"):]] = int(count.group(1))

    figures = drc.get("figures", {})
    try:
        stock = int(figures["drc_stock_markers"]["value"])
        violations = int(figures["drc_violations"]["value"])
    except (KeyError, TypeError, ValueError):
        raise ReadError(f"{path}: drc figures drc_violations and drc_stock_markers missing")
    if violations != sum(judged.values()):
        raise ReadError(f"{path}: drc_violations is {violations}, its rule items add up to {sum(judged.values())}")

    windows = None
    for note in drc.get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            windows = (int(match.group(1)), int(match.group(2)))
    return {"design": report.get("name", "?"), "status": status, "judged": judged, "stock": stock,
            "windows": windows}


def read_markers(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    markers = []
    for number, line in enumerate(lines, 1):
        match = MARKER_LINE.match(line.strip())
        if match is None:
            raise ReadError(f"{path}:{number}: not a marker line: {line.strip()[:80]}")
        rule = match.group(1)
        x1, y1, x2, y2 = (float(match.group(i)) for i in range(2, 6))
        markers.append({"rule": rule, "box": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))})
    return markers


def box_key(rule, box):
    return (rule, *(nm(value) for value in box))


def read_window(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReadError(f"{path}: {error}")
    items = root.find("items")
    if items is None:
        raise ReadError(f"{path}: no items")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        value = item.find("values/value")
        if not category or value is None or ":" not in (value.text or ""):
            raise ReadError(f"{path}: an item without a category or a shape")
        numbers = [float(text) for text in re.findall(NUMBER, value.text.split(":", 1)[1])]
        if len(numbers) < 4 or len(numbers) % 2:
            raise ReadError(f"{path}: shape not understood: {value.text[:80]}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((category, (min(xs), min(ys), max(xs), max(ys))))
    return markers


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
def window_grid(die, count):
    """Columns and rows of near-square windows that split the die into count."""
    width, height = die[2] - die[0], die[3] - die[1]
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        skew = abs(math.log((width / columns) / (height / rows)))
        if best is None or skew < best[0]:
            best = (skew, columns, rows)
    return best[1], best[2]


def grid_cell(point, die, grid):
    columns, rows = grid
    width, height = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    column = min(columns - 1, max(0, int((point[0] - die[0]) // width)))
    row = min(rows - 1, max(0, int((point[1] - die[1]) // height)))
    return column, row


def window_box(cell, die, grid):
    columns, rows = grid
    width, height = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    return (die[0] + cell[0] * width, die[1] + cell[1] * height,
            die[0] + (cell[0] + 1) * width, die[1] + (cell[1] + 1) * height)


def centre(box):
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lef(path, masters):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        size = re.search(rf"^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([A-Z]+)", body, re.M)
        if size is None or kind is None:
            raise ReadError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
        masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                   "class": kind.group(1), "lef": str(path)}


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not (units and design and die and section):
        raise ReadError(f"{path}: no DESIGN, UNITS, rectangular DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    components = []
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        if not statement.startswith("-"):
            raise ReadError(f"{path}: component not understood: {statement[:80]}")
        match = COMPONENT.match(statement)
        if match is None:
            continue
        components.append({"name": match.group(1).replace("\\", ""), "master": match.group(2),
                           "origin": (int(match.group(4)) / scale, int(match.group(5)) / scale),
                           "orient": match.group(6)})
    if len(statements) != int(section.group(1)):
        raise ReadError(f"{path}: COMPONENTS says {section.group(1)}, {len(statements)} found")
    return {"design": design.group(1), "die": tuple(int(die.group(i)) / scale for i in range(1, 5)),
            "components": components, "path": str(path)}


def placed_box(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def to_local(point, component, size):
    """A point of the parent in the component's own coordinates."""
    width, height = size
    u, v = point[0] - component["origin"][0], point[1] - component["origin"][1]
    orient = component["orient"]
    local = {"N": (u, v), "S": (width - u, height - v), "FN": (width - u, v), "FS": (u, height - v),
             "W": (v, height - u), "E": (width - v, u), "FW": (v, u), "FE": (width - v, height - u)}
    if orient not in local:
        raise ReadError(f"orientation {orient} of {component['name']} not understood")
    return local[orient]


def local_box(box, component, size):
    corners = [to_local((box[i], box[j]), component, size) for i in (0, 2) for j in (1, 3)]
    xs, ys = [c[0] for c in corners], [c[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


class Level:
    """A placed level: its macros, blocks and a bucket index of its cells."""

    BUCKET = 5.0

    def __init__(self, definition, masters, blocks):
        self.name = definition["design"]
        self.die = definition["die"]
        self.macros = []
        self.blocks = []
        self.buckets = collections.defaultdict(list)
        unknown = set()
        for component in definition["components"]:
            master = component["master"]
            if master in blocks:
                size = blocks[master].size
                self.blocks.append((component, placed_box(component, size), blocks[master]))
                continue
            if master not in masters:
                unknown.add(master)
                continue
            box = placed_box(component, masters[master]["size"])
            if masters[master]["class"] == "BLOCK":
                self.macros.append((component, box))
            else:
                for bx in range(int(box[0] // self.BUCKET), int(box[2] // self.BUCKET) + 1):
                    for by in range(int(box[1] // self.BUCKET), int(box[3] // self.BUCKET) + 1):
                        self.buckets[(bx, by)].append((component, box))
        if unknown:
            raise ReadError(f"{definition['path']}: no LEF for {' '.join(sorted(unknown)[:10])}")
        self.size = (self.die[2] - self.die[0], self.die[3] - self.die[1])

    def cell_at(self, point):
        key = (int(point[0] // self.BUCKET), int(point[1] // self.BUCKET))
        for component, box in self.buckets.get(key, []):
            if inside(point, box):
                return component
        return None

    def place(self, box):
        """Where a marker box lies: the path of blocks, and the macro or cell under it."""
        for component, placed, block in self.blocks:
            if inside(centre(box), placed):
                path, over = block.place(local_box(box, component, block.size))
                return [component["name"]] + path, over
        for component, placed in self.macros:
            if inside(centre(box), placed):
                return [], ("memory", component)
        for component, placed in self.macros:
            if touches(box, placed):
                return [], ("memory edge", component)
        cell = self.cell_at(centre(box))
        if cell is not None:
            return [], ("cell", cell)
        return [], ("none", None)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def describe(path, over, empty):
    """Level, the object under the marker, and its class for the summary."""
    level = "/".join(path) if path else "top"
    where = "partition" if path else "top"
    kind, component = over
    if kind == "memory":
        what = f"{component['name']} ({component['master']})"
        if path and component["master"] in empty:
            return level, what, f"empty memory in a partition, {component['name']}"
        return level, what, f"{where} memory, {component['name']}"
    if kind == "memory edge":
        return level, f"edge of {component['name']} ({component['master']})", f"{where} memory edge, {component['name']}"
    if kind == "cell":
        return level, f"{component['name']} ({component['master']})", f"{where} cell"
    return level, "no cell", f"{where}, no cell"


def main():
    parser = argparse.ArgumentParser(description="Place the DRC markers of a sign-off run on the layout.")
    parser.add_argument("run", type=Path, help="folder of a sign-off run (its --out) that ran drc")
    parser.add_argument("--def", dest="definition", type=Path,
                        help="routed DEF of the checked level (default: the one the run wrote)")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="routed DEF of a hardened block placed in the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of cells, memories and blocks")
    parser.add_argument("--empty", action="append", default=[], metavar="MASTER",
                        help="memory that the GDS holds as an empty cell")
    parser.add_argument("--title", default=None, help="name of the run in the output")
    parser.add_argument("--out", type=Path, help="file for the list (default: standard output)")
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.run)
        markers = read_markers(arguments.run / "drc" / "violations.txt")

        # The marker list must hold exactly the counts that the report judged
        by_rule = collections.Counter(marker["rule"] for marker in markers)
        for rule, count in report["judged"].items():
            if by_rule[rule] != count:
                raise ReadError(f"rule {rule}: the report judges {count} markers, the list holds {by_rule[rule]}")
        stock = sum(count for rule, count in by_rule.items() if rule not in report["judged"])
        if stock != report["stock"]:
            raise ReadError(f"the report counts {report['stock']} stock markers, the list holds {stock}")

        masters = {}
        for lef in arguments.lef:
            read_lef(lef, masters)
        blocks = {}
        for entry in arguments.block:
            master, _, path = entry.partition("=")
            if not path:
                raise ReadError(f"--block {entry}: expected MASTER=DEF")
            level = Level(read_def(path), masters, {})
            if level.name != master:
                raise ReadError(f"{path} holds {level.name}, not {master}")
            if master in masters and any(abs(a - b) > 1e-6 for a, b in zip(masters[master]["size"], level.size)):
                raise ReadError(f"{master}: LEF size {masters[master]['size']} differs from its DEF's {level.size}")
            blocks[master] = level
        definition = arguments.definition or arguments.run / "layout" / "final.def"
        top = Level(read_def(definition), masters, blocks)

        # Windows: each judged marker is found in the report of the window that drew it
        grid = None
        if report["windows"] is not None:
            grid = window_grid(top.die, report["windows"][1])
        judged_keys = {box_key(m["rule"], m["box"]) for m in markers if m["rule"] in report["judged"]}
        found = collections.defaultdict(list)
        files = sorted((arguments.run / "drc").glob("window*.lyrdb"))
        if judged_keys and not files:
            raise ReadError(f"{arguments.run / 'drc'}: no window reports")
        window_cells = {}
        for path in files:
            match = WINDOW_FILE.match(path.name)
            if match is None:
                continue
            draw = int(match.group(1))
            items = read_window(path)
            if grid is not None and items:
                votes = collections.Counter(grid_cell(centre(box), top.die, grid) for _, box in items)
                window_cells[draw] = votes.most_common(1)[0][0]
            for category, box in items:
                rule = category.split()[0] if category.split() else category
                for judged in report["judged"]:
                    if rule.startswith(judged) and box_key(judged, box) in judged_keys:
                        found[box_key(judged, box)].append(draw)
        if report["windows"] is not None and len(files) != report["windows"][0]:
            raise ReadError(f"the report ran {report['windows'][0]} windows, {len(files)} window reports found")
        lost = judged_keys - set(found)
        if lost:
            raise ReadError(f"{len(lost)} judged markers are in no window report, such as {sorted(lost)[0]}")
    except ReadError as error:
        print(f"drc_markers: {error}", file=sys.stderr)
        return 1

    # Place each judged marker
    rows = []
    summary = collections.Counter()
    for marker in markers:
        if marker["rule"] not in report["judged"]:
            continue
        path, over = top.place(marker["box"])
        level, what, kind = describe(path, over, set(arguments.empty))
        draws = sorted(set(found[box_key(marker["rule"], marker["box"])]))
        if grid is not None:
            window = " ".join(f"{draw}@{window_cells[draw][0]},{window_cells[draw][1]}" for draw in draws)
        else:
            window = " ".join(str(draw) for draw in draws)
        rows.append((marker["rule"], marker["box"], window, level, what, kind))
        summary[(marker["rule"], level, kind)] += 1

    title = arguments.title or str(arguments.run)
    lines = [f"# DRC markers of {title}, placed on {definition}",
             "# generated by scripts/drc_markers.py", ""]
    if report["windows"] is not None:
        columns, rows_of_grid = grid
        width = (top.die[2] - top.die[0]) / columns
        height = (top.die[3] - top.die[1]) / rows_of_grid
        lines.append(f"windows       {report['windows'][0]} of {report['windows'][1]} "
                     f"({columns} x {rows_of_grid}, {width:.4f} x {height:.4f} um)")
    else:
        lines.append("windows       whole die")
    known = sum(1 for row in rows if row[5].startswith("empty memory in a partition"))
    lines += [f"drc           {report['status']}",
              f"judged        {len(rows)} markers, rules {' '.join(sorted(report['judged'])) or 'none'}",
              f"known         {known} over an empty memory in a partition",
              f"other         {len(rows) - known} elsewhere",
              f"stock         {report['stock']} markers, not judged",
              ""]

    lines.append("Judged markers by rule and place")
    lines.append(f"{'rule':<14} {'level':<14} {'over':<48} {'markers':>7}")
    for (rule, level, place), count in sorted(summary.items()):
        lines.append(f"{rule:<14} {level:<14} {place:<48} {count:>7}")
    if not summary:
        lines.append("none")
    lines.append("")

    if grid is not None:
        lines.append("Windows with judged markers")
        lines.append(f"{'draw':>4} {'column':>6} {'row':>4} {'x1':>9} {'y1':>9} {'x2':>9} {'y2':>9} {'markers':>7}")
        per_draw = collections.Counter(draw for key in judged_keys for draw in set(found[key]))
        for draw, count in sorted(per_draw.items()):
            cell = window_cells[draw]
            box = window_box(cell, top.die, grid)
            lines.append(f"{draw:>4} {cell[0]:>6} {cell[1]:>4} {box[0]:9.3f} {box[1]:9.3f} {box[2]:9.3f} {box[3]:9.3f} "
                         f"{count:>7}")
        if not per_draw:
            lines.append("none")
        lines.append("")

    lines.append("Judged markers (window: draw@column,row)")
    lines.append(f"{'rule':<14} {'x1':>9} {'y1':>9} {'x2':>9} {'y2':>9}  {'window':<10} {'level':<14} {'over'}")
    for rule, box, window, level, what, kind in sorted(rows, key=lambda r: (r[0], r[3], r[1][1], r[1][0])):
        lines.append(f"{rule:<14} {box[0]:9.3f} {box[1]:9.3f} {box[2]:9.3f} {box[3]:9.3f}  {window:<10} {level:<14} {what}")
    if not rows:
        lines.append("none")
    lines.append("")

    lines.append("Stock markers by rule, not judged")
    for rule, count in sorted(by_rule.items()):
        if rule not in report["judged"]:
            lines.append(f"{rule:<14} {count:>7}")

    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
