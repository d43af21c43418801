#!/usr/bin/env python3
# ============================================================================
# cell_list.py : yield-approved ASAP7 cell list and netlist check
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

SCRIPT = "scripts/cell_list.py"
CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>L|R|SL|SRAM)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# Rule basis: the requirements' cell list, after 'Impact of a SADP flow on the
# design and process for N10/N7 Metal layers' and 'Multipatterning at 7nm, an
# IEDM overview' (line ends at minimum tip-to-tip and in staircases).
RULE_TEXT = {
    "adder": "full-adder, half-adder or majority function",
    "aoi-group": "AO/AOI/OA/OAI gate with a three-input group or three or more groups",
    "weak-drive": "logic cell with drive below x1",
}


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.files = set()


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, "r", encoding="utf-8", errors="replace")


def group_name(line):
    match = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", line)
    return match.group(1).strip() if match else ""


def read_liberty(path, cells):
    depth = 0
    cell = None
    pin = None
    pin_depth = 0
    with open_text(path) as text:
        for line in text:
            stripped = line.strip()
            opens = stripped.count("{")
            closes = stripped.count("}")
            if depth == 1 and opens and stripped.startswith("cell"):
                name = group_name(stripped)
                cell = cells.setdefault(name, Cell(name))
                cell.files.add(path.name)
            elif cell is not None and depth == 2:
                if opens and stripped.startswith(("pin", "bus", "bundle")):
                    pin = {"name": group_name(stripped), "direction": None, "function": None}
                    pin_depth = depth + 1
                elif stripped.startswith(("ff", "latch", "statetable")) and opens:
                    cell.sequential = True
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                elif stripped.startswith("area"):
                    cell.area = float(stripped.split(":")[1].strip(" ;"))
            elif pin is not None and depth == pin_depth:
                if stripped.startswith("direction"):
                    pin["direction"] = stripped.split(":")[1].strip(" ;\"")
                elif stripped.startswith("function"):
                    pin["function"] = stripped.split(":", 1)[1].strip(" ;").strip("\"")
                elif stripped.startswith("state_function"):
                    cell.sequential = True
            depth += opens - closes
            if pin is not None and depth < pin_depth:
                if pin["direction"] == "input" and pin["name"] not in cell.inputs:
                    cell.inputs.append(pin["name"])
                elif pin["direction"] == "output":
                    cell.outputs.setdefault(pin["name"], pin["function"])
                pin = None
            if cell is not None and depth < 2:
                cell = None


def read_lef(path, macros):
    # {macro: (class, has a signal output)}
    macro = None
    kind = ""
    outputs = False
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, kind, outputs = words[1], "", False
            elif macro is None:
                continue
            elif words[0] == "CLASS" and not kind:
                kind = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "DIRECTION":
                outputs = outputs or words[1] == "OUTPUT"
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macros[macro] = (kind, outputs)
                macro = None


# ----------------------------------------------------------------------------
# Boolean functions as truth tables
# ----------------------------------------------------------------------------

def tokenize(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]", expression)


def truth_table(expression, inputs):
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    columns = {}
    for index, name in enumerate(inputs):
        mask = 0
        for row in range(rows):
            if row >> index & 1:
                mask |= 1 << row
        columns[name] = mask
    tokens = tokenize(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_and()
        while peek() in ("+", "|"):
            take()
            value |= parse_and()
        return value

    def parse_and():
        value = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= parse_xor()
        return value

    def parse_xor():
        value = parse_unary()
        while peek() == "^":
            take()
            value ^= parse_unary()
        return value

    def parse_unary():
        token = take()
        if token == "!":
            value = full & ~parse_unary()
        elif token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{expression}'")
        elif token == "0":
            value = 0
        elif token == "1":
            value = full
        elif token in columns:
            value = columns[token]
        else:
            raise ValueError(f"unknown name {token} in '{expression}'")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    value = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing text in '{expression}'")
    return value, full


def table_of(inputs, rule):
    value = 0
    for row in range(1 << len(inputs)):
        bits = {name: row >> index & 1 for index, name in enumerate(inputs)}
        if rule(bits):
            value |= 1 << row
    return value


def is_majority(table, full, inputs):
    if len(inputs) != 3:
        return False
    majority = table_of(inputs, lambda bits: sum(bits.values()) >= 2)
    return table in (majority, full & ~majority)


def is_parity(table, full, inputs):
    parity = table_of(inputs, lambda bits: sum(bits.values()) % 2 == 1)
    return table in (parity, full & ~parity)


def is_and_or(table, full, inputs):
    kinds = [
        table_of(inputs, lambda bits: all(bits.values())),
        table_of(inputs, lambda bits: any(bits.values())),
    ]
    return any(table in (kind, full & ~kind) for kind in kinds)


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def drive_of(base):
    # Drive is the text after the last lower-case x: x1, x1p5 (1.5), xp33 (0.33),
    # with a trailing variant letter or DC ignored (BUFx12f, ICGx4DC).
    at = base.rfind("x")
    if at < 0:
        return None
    match = re.match(r"^(\d*)(?:p(\d+))?[A-Za-z]*$", base[at + 1:])
    if not match or not (match.group(1) or match.group(2)):
        return None
    whole = match.group(1) or "0"
    fraction = match.group(2) or ""
    return float(f"{whole}.{fraction}" if fraction else whole)


def groups_of(inputs):
    sizes = {}
    for name in inputs:
        letter = re.match(r"[A-Za-z]+", name).group(0)
        sizes[letter] = sizes.get(letter, 0) + 1
    return [sizes[letter] for letter in sorted(sizes)]


def expected_gate(kind, inputs):
    letters = {}
    for name in inputs:
        letters.setdefault(re.match(r"[A-Za-z]+", name).group(0), []).append(name)
    groups = [letters[key] for key in sorted(letters)]
    if kind in ("AO", "AOI"):
        rule = lambda bits: any(all(bits[n] for n in group) for group in groups)
    else:
        rule = lambda bits: all(any(bits[n] for n in group) for group in groups)
    table = table_of(inputs, rule)
    return table if kind in ("AO", "OA") else ((1 << (1 << len(inputs))) - 1) & ~table


def expected_compound(base, inputs):
    # A2O1A1I: ((A1 & A2) | B) & C, inverted; each letter joins the next pin group
    steps = re.findall(r"([AO])(\d)", base)
    letters = {}
    for name in inputs:
        letters.setdefault(re.match(r"[A-Za-z]+", name).group(0), []).append(name)
    groups = [letters[key] for key in sorted(letters)]

    def rule(bits):
        value = all(bits[n] for n in groups[0]) if steps[0][0] == "A" else any(bits[n] for n in groups[0])
        for (operator, _), group in zip(steps[1:], groups[1:]):
            term = bits[group[0]] if len(group) == 1 else all(bits[n] for n in group)
            value = (value and term) if operator == "A" else (value or term)
        return value

    table = table_of(inputs, rule)
    return ((1 << (1 << len(inputs))) - 1) & ~table if base.rstrip("xp0123456789").endswith("I") else table


def classify(cell, lef):
    match = CELL_NAME.match(cell.name)
    entry = {"cell": cell.name, "flavour": "-", "kind": "macro", "drive": "-",
             "groups": "-", "rules": [], "area": cell.area}
    if not match:
        return entry
    base = match.group("base")
    entry["flavour"] = FLAVOURS[match.group("flavour")]
    physical, lef_outputs = lef.get(cell.name, ("", False))
    outputs = dict(cell.outputs)
    if not cell.files and lef_outputs:
        # A LEF-only cell has no function to judge, so its name alone decides
        outputs = {"?": None}

    if not outputs:
        if "WELLTAP" in physical or base.startswith("TAPCELL"):
            entry["kind"] = "tap"
        elif base.startswith("DECAP"):
            entry["kind"] = "decap"
        else:
            entry["kind"] = "fill"
        return entry
    if all(func in ("0", "1") for func in outputs.values()):
        entry["kind"] = "tie"
        return entry

    entry["kind"] = "sequential" if cell.sequential else "logic"
    if not cell.files:
        entry["kind"] = "lef-only"
    drive = drive_of(base)
    if drive is None:
        raise SystemExit(f"cell_list: no drive strength in the name of {cell.name}")
    entry["drive"] = f"{drive:g}"
    if drive < 1.0:
        entry["rules"].append("weak-drive")

    if not cell.files:
        if re.match(r"^(FA|HA|MAJ)", base):
            entry["rules"].append("adder")
        gate = re.match(r"^(AOI|OAI|AO|OA)(\d+)x", base)
        if gate and (max(gate.group(2)) >= "3" or len(gate.group(2)) >= 3):
            entry["rules"].append("aoi-group")
    elif not cell.sequential:
        tables = {}
        for name, func in outputs.items():
            if func is None:
                raise SystemExit(f"cell_list: output {name} of {cell.name} has no function")
            tables[name] = truth_table(func, cell.inputs)
        majority = any(is_majority(t, full, cell.inputs) for t, full in tables.values())
        two_outputs = len(tables) >= 2 and len(cell.inputs) in (2, 3)
        parity = [is_parity(t, full, cell.inputs) for t, full in tables.values()]
        carry = [is_and_or(t, full, cell.inputs) or is_majority(t, full, cell.inputs)
                 for t, full in tables.values()]
        half_or_full = two_outputs and any(parity) and any(carry)
        named = re.match(r"^(FA|HA|MAJ)", base) is not None
        if majority or half_or_full or named:
            if named != (majority or half_or_full):
                raise SystemExit(f"cell_list: name and function of {cell.name} disagree on the adder rule")
            entry["rules"].append("adder")

        gate = re.match(r"^(AOI|OAI|AO|OA)(\d+)x", base)
        compound = re.match(r"^([AO]\d)+I?x", base) and not gate
        if gate or compound:
            groups = groups_of(cell.inputs)
            entry["groups"] = "-".join(str(size) for size in groups)
            table, full = tables[next(iter(tables))]
            if gate:
                digits = [int(d) for d in gate.group(2)]
                if sorted(digits) != sorted(groups):
                    raise SystemExit(f"cell_list: pins of {cell.name} do not match its name")
                expected = expected_gate(gate.group(1), cell.inputs)
            else:
                expected = expected_compound(base, cell.inputs)
            if table != expected:
                raise SystemExit(f"cell_list: function of {cell.name} is not the gate its name gives")
            if max(groups) >= 3 or len(groups) >= 3:
                entry["rules"].append("aoi-group")
    return entry


# ----------------------------------------------------------------------------
# List build
# ----------------------------------------------------------------------------

def header(kind):
    return [f"# {kind}, generated by {SCRIPT}; do not edit"]


def build(args):
    lib_dir = Path(args.lib_dir)
    lef_dir = Path(args.lef_dir)
    libraries = sorted(p for p in lib_dir.iterdir() if p.name.endswith((".lib", ".lib.gz")))
    lefs = sorted(p for p in lef_dir.iterdir() if p.name.endswith((".lef", ".lef.gz")))
    if not libraries or not lefs:
        raise SystemExit(f"cell_list: no Liberty in {lib_dir} or no LEF in {lef_dir}")

    cells = {}
    for path in libraries:
        read_liberty(path, cells)
    lef = {}
    for path in lefs:
        read_lef(path, lef)
    for name in lef:
        if name not in cells and CELL_NAME.match(name):
            cells[name] = Cell(name)

    entries = [classify(cells[name], lef) for name in sorted(cells)]
    excluded = [e for e in entries if e["rules"]]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Dont-use list
    lines = header("Excluded ASAP7 cells, one a line") + [e["cell"] for e in excluded]
    (out / "dont_use.txt").write_text("\n".join(lines) + "\n")
    tcl = header("Excluded ASAP7 cells as a Tcl list") + ["set dont_use_cells {"]
    tcl += [f"  {e['cell']}" for e in excluded] + ["}"]
    (out / "dont_use.tcl").write_text("\n".join(tcl) + "\n")

    # Cell table
    table = header("Every ASAP7 cell with its class and verdict")
    table.append("cell\tflavour\tkind\tdrive\tgroups\tverdict\trules")
    for e in entries:
        verdict = "excluded" if e["rules"] else "kept"
        table.append("\t".join([e["cell"], e["flavour"], e["kind"], e["drive"], e["groups"],
                                verdict, ",".join(e["rules"]) or "-"]))
    (out / "cells.tsv").write_text("\n".join(table) + "\n")

    # Report
    report = header("Cell list report")
    report.append(f"# Liberty: {lib_dir} ({len(libraries)} files)")
    report.append(f"# LEF:     {lef_dir} ({len(lefs)} files)")
    report.append("")
    report.append("A logic cell has an output that its inputs or its state drive: a gate, flop, latch or")
    report.append("clock gate. Its drive is the number after the last lower-case x of its name (x1p5 is")
    report.append("1.5, xp33 is 0.33; a trailing f or DC names a variant). Tie cells, whose outputs are")
    report.append("constant, and tap, fill and decap cells, which have no output, drive no logic and stay.")
    report.append("Adder cells are found by their functions (a majority output, or parity beside a carry),")
    report.append("and AO/OA groups by the pins of each letter, checked against the function.")
    report.append("")
    flavours = ["LVT", "RVT", "SLVT", "SRAM", "-"]
    report.append(f"{'flavour':<8} {'cells':>6} {'logic':>6} {'other':>6} {'kept':>6} {'excluded':>9}"
                  f" {'adder':>6} {'aoi-group':>10} {'weak-drive':>11}")
    for flavour in flavours:
        rows = [e for e in entries if e["flavour"] == flavour]
        if not rows:
            continue
        logic = [e for e in rows if e["kind"] in ("logic", "sequential", "lef-only")]
        gone = [e for e in rows if e["rules"]]
        per_rule = [sum(rule in e["rules"] for e in rows) for rule in RULE_TEXT]
        label = "macro" if flavour == "-" else flavour
        report.append(f"{label:<8} {len(rows):>6} {len(logic):>6} {len(rows) - len(logic):>6}"
                      f" {len(rows) - len(gone):>6} {len(gone):>9}"
                      f" {per_rule[0]:>6} {per_rule[1]:>10} {per_rule[2]:>11}")
    report.append(f"{'all':<8} {len(entries):>6} {'':>6} {'':>6} {len(entries) - len(excluded):>6}"
                  f" {len(excluded):>9}")
    report.append("")
    report.append("Kinds of the cells that no rule judges (kept):")
    for kind in ("tie", "tap", "fill", "decap", "macro"):
        names = sorted({CELL_NAME.sub(r"\g<base>", e["cell"]) for e in entries if e["kind"] == kind})
        report.append(f"  {kind:<6} {len(names):>3}  {' '.join(names)}")
    lef_only = sorted({CELL_NAME.sub(r"\g<base>", e["cell"]) for e in entries if e["kind"] == "lef-only"})
    report.append(f"  LEF without Liberty, judged by name alone: {' '.join(lef_only) or 'none'}")
    report.append("")
    report.append("Excluded cells by rule (every flavour of each name):")
    for rule, text in RULE_TEXT.items():
        names = sorted({CELL_NAME.sub(r"\g<base>", e["cell"]) for e in excluded if rule in e["rules"]})
        report.append(f"  {rule} ({text}): {len(names)} names")
        for start in range(0, len(names), 8):
            report.append("    " + " ".join(names[start:start + 8]))
    report.append("")
    report.append("Kept logic cells (every flavour of each name):")
    kept = sorted({CELL_NAME.sub(r"\g<base>", e["cell"]) for e in entries
                   if e["kind"] in ("logic", "sequential") and not e["rules"]})
    for start in range(0, len(kept), 8):
        report.append("    " + " ".join(kept[start:start + 8]))
    (out / "report.txt").write_text("\n".join(report) + "\n")

    print(f"cell_list: {len(entries)} cells, {len(entries) - len(excluded)} kept, "
          f"{len(excluded)} excluded; list in {out / 'dont_use.txt'}")
    return 0


# ----------------------------------------------------------------------------
# Netlist check
# ----------------------------------------------------------------------------

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam",
    "specify", "endspecify", "initial", "always", "genvar", "generate", "endgenerate",
    "integer", "real", "time", "function", "endfunction", "task", "endtask", "primitive",
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(tokens):
    current = []
    depth = 0
    for token in tokens:
        if token == "endmodule" and depth == 0:
            if current:
                yield current
            yield [token]
            current = []
            continue
        current.append(token)
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == ";" and depth == 0:
            yield current
            current = []
    if current:
        yield current


def instances(text):
    # (module, cell, instance) for every instance statement
    tokens = TOKEN.findall(strip_comments(text))
    module = None
    found = []
    for words in statements(tokens):
        first = words[0]
        if first == "module":
            module = words[1].lstrip("\\")
            continue
        if first == "endmodule":
            module = None
            continue
        if module is None or len(words) < 3 or first in KEYWORDS:
            continue
        if not (first[0].isalpha() or first[0] in "_\\"):
            continue
        step = 1
        if words[step] == "#":
            depth = 0
            for step in range(step + 1, len(words)):
                depth += {"(": 1, ")": -1}.get(words[step], 0)
                if depth == 0:
                    break
            step += 1
        while step + 1 < len(words) and words[step + 1] in ("(", "["):
            found.append((module, first.lstrip("\\"), words[step].lstrip("\\")))
            depth = 0
            for step in range(step + 1, len(words)):
                depth += {"(": 1, ")": -1}.get(words[step], 0)
                if depth == 0 and words[step] == ")":
                    break
            step += 1
            if step < len(words) and words[step] == ",":
                step += 1
            else:
                break
    return found


def load_table(path):
    verdicts = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or line.startswith("cell\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 7:
                verdicts[fields[0]] = fields[6] if fields[5] == "excluded" else ""
    return verdicts


def scan(netlist, verdicts):
    # Instances, kit instances, excluded instances, other masters, unknown kit names
    opener = gzip.open if netlist.suffix == ".gz" else open
    with opener(netlist, "rt", encoding="utf-8", errors="replace") as text:
        found = instances(text.read())
    modules = {module for module, _, _ in found}
    kit = [f for f in found if f[1] in verdicts]
    unknown = sorted({cell for _, cell, _ in found if cell not in verdicts and "_ASAP7_" in cell})
    others = sorted({cell for _, cell, _ in found
                     if cell not in verdicts and cell not in modules and cell not in unknown})
    bad = [(module, cell, name, verdicts[cell]) for module, cell, name in kit if verdicts[cell]]
    return found, kit, bad, others, unknown


def check(args):
    table = Path(args.cells)
    if not table.is_file():
        print(f"cell_list: no cell table at {table}; run '{SCRIPT} build' first", file=sys.stderr)
        return 2
    netlist = Path(args.netlist)
    if not netlist.is_file():
        print(f"cell_list: no netlist at {netlist}", file=sys.stderr)
        return 2
    found, kit, bad, others, unknown = scan(netlist, load_table(table))
    if not found:
        print(f"cell_list: no instances found in {netlist}", file=sys.stderr)
        return 2
    if unknown:
        print(f"cell_list: FAIL cells of no installed library in {netlist}: {' '.join(unknown)}", file=sys.stderr)
        return 1

    lines = header(f"Excluded instances in {netlist}")
    lines.append(f"# instances {len(found)}, kit cells {len(kit)}, excluded {len(bad)}")
    if others:
        lines.append(f"# not kit cells (macros, black boxes): {' '.join(others)}")
    lines.append("module\tinstance\tcell\trule")
    for module, cell, name, rules in bad:
        lines.append(f"{module}\t{name}\t{cell}\t{rules}")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    else:
        sys.stdout.write(text)

    if bad:
        print(f"cell_list: FAIL {len(bad)} excluded instances in {netlist}", file=sys.stderr)
        return 1
    print(f"cell_list: PASS no excluded instance among {len(kit)} kit cells in {netlist}")
    return 0


# ----------------------------------------------------------------------------
# Hand-off report
# ----------------------------------------------------------------------------

def excluded_by_rule(path):
    # {rule: {base name: [flavours]}} and the number of cells in the table
    by_rule = {rule: {} for rule in RULE_TEXT}
    total = 0
    with open(path) as text:
        for line in text:
            if line.startswith("#") or line.startswith("cell\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                continue
            total += 1
            if fields[5] != "excluded":
                continue
            base = CELL_NAME.sub(r"\g<base>", fields[0])
            for rule in fields[6].split(","):
                by_rule.setdefault(rule, {}).setdefault(base, []).append(fields[1])
    return by_rule, total


def table_lines(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    return ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in rows]


def report(args):
    table = Path(args.cells)
    if not table.is_file():
        print(f"cell_list: no cell table at {table}; run '{SCRIPT} build' first", file=sys.stderr)
        return 2
    verdicts = load_table(table)
    failures = []
    counts = [("netlist", "status", "instances", "kit cells", "excluded", "file")]
    excluded = [("netlist", "module", "instance", "cell", "rule")]
    notes = []

    # Netlists
    for label, netlist in args.netlist:
        if not netlist.is_file():
            counts.append((label, "MISSING", "-", "-", "-", netlist))
            failures.append(f"{label} netlist {netlist} does not exist")
            continue
        found, kit, bad, others, unknown = scan(netlist, verdicts)
        if not found:
            counts.append((label, "EMPTY", 0, "-", "-", netlist))
            failures.append(f"{label} netlist {netlist} has no instances")
            continue
        status = "FAIL" if bad or unknown else "pass"
        counts.append((label, status, len(found), len(kit), len(bad), netlist))
        excluded += [(label, module, name, cell, rules) for module, cell, name, rules in bad]
        if bad:
            failures.append(f"{label} netlist {netlist} has {len(bad)} excluded instances")
        if unknown:
            failures.append(f"{label} netlist {netlist} has cells of no installed library: {' '.join(unknown)}")
        if others:
            notes.append(f"  {label}: {' '.join(others)}")

    lines = header(f"Cell-list report of {args.block}")
    lines.append(f"# cell table: {table}")
    lines.append("")
    lines.append("Instances of each netlist handed off. Kit cells are judged against the list, and the")
    lines.append("masters outside the kit (partitions, black boxes) are named below the table.")
    lines.append("")
    lines += table_lines(counts)
    if notes:
        lines.append("")
        lines.append("Masters outside the kit:")
        lines += notes
    lines.append("")
    lines.append(f"Excluded instances: {len(excluded) - 1}")
    if len(excluded) > 1:
        lines += table_lines(excluded)

    # The list itself
    by_rule, total = excluded_by_rule(table)
    removed = sum(1 for rules in verdicts.values() if rules)
    lines.append("")
    lines.append(f"Cell list: {total} cells of the installed kit, {total - removed} kept, {removed} removed.")
    lines.append("A cell that two rules remove is counted under each.")
    lines.append("")
    summary = [("rule", "cells", "names", "removes")]
    for rule, names in by_rule.items():
        text = RULE_TEXT.get(rule, rule)
        summary.append((rule, sum(len(flavours) for flavours in names.values()), len(names), text))
    lines += table_lines(summary)
    for rule, names in by_rule.items():
        flavour_sets = {tuple(sorted(flavours)) for flavours in names.values()}
        lines.append("")
        if len(flavour_sets) == 1:
            lines.append(f"{rule}, each name in {' '.join(next(iter(flavour_sets)))}:")
            entries = sorted(names)
        else:
            lines.append(f"{rule}, with the flavours of each name:")
            entries = [f"{name}({','.join(sorted(names[name]))})" for name in sorted(names)]
        for start in range(0, len(entries), 8):
            lines.append("    " + " ".join(entries[start:start + 8]))

    lines.append("")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict}: {len(args.netlist)} netlists of {args.block}, "
                 f"excluded instances {len(excluded) - 1}, faults {len(failures)}")
    lines += [f"  {failure}" for failure in failures]
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"cell_list: FAIL {failure}", file=sys.stderr)
    print(f"cell_list: {verdict} {args.block}, report in {out}")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def labelled_netlist(text):
    label, _, path = text.partition("=")
    if not label or not path:
        raise argparse.ArgumentTypeError(f"not LABEL=PATH: {text}")
    return label, Path(path)


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(prog=SCRIPT)
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("build", help="write the dont-use list, cell table and report")
    make.add_argument("--lib-dir", default=str(platform / "lib" / "NLDM"))
    make.add_argument("--lef-dir", default=str(platform / "lef"))
    make.add_argument("--out", default="build/cell_list")

    judge = commands.add_parser("check", help="report excluded instances of a Verilog netlist")
    judge.add_argument("netlist")
    judge.add_argument("--cells", default="build/cell_list/cells.tsv")
    judge.add_argument("--report")

    handoff = commands.add_parser("report", help="hand-off report over the netlists of one level")
    handoff.add_argument("--block", required=True)
    handoff.add_argument("--netlist", required=True, action="append", type=labelled_netlist,
                         help="LABEL=PATH, once for each netlist; a missing one fails")
    handoff.add_argument("--cells", default="build/cell_list/cells.tsv")
    handoff.add_argument("--out", required=True)

    args = parser.parse_args()
    return {"build": build, "check": check, "report": report}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
