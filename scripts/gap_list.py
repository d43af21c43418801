#!/usr/bin/env python3
# ============================================================================
# gap_list.py : gap list of a speed grade, grouped by cause
# ============================================================================
"""Group the setup endpoints that flow/flat/gap_list.tcl wrote by cause.

Each --level gives one level's list at the released periods, and each --grade
the same level timed at the grade's periods. A list that cannot be read, has
no path, or lacks a section fails the run.
"""

import argparse
import re
import sys

SECTIONS = ["clk_clk", "clk_axi", "axi_clk", "axi_axi", "axi_in", "axi_out", "reset",
            "worst_clk", "worst_axi", "worst_axi_axi", "worst_axi_in", "worst_axi_out"]

# Gap sections and what each loses at the grade, in ps
CLOCK_LOSS = 70.4
AXI_LOSS = 140.8
GAP_SECTIONS = {"clk_clk": CLOCK_LOSS, "clk_axi": CLOCK_LOSS, "axi_clk": CLOCK_LOSS,
                "axi_axi": AXI_LOSS, "axi_in": AXI_LOSS, "axi_out": AXI_LOSS}

RESET_PORTS = {"rst_n", "axi_rst_n"}

# Causes by endpoint register, first match wins
CAUSES = [
    (r"u_tap_slice\.tap_updated", "tap slice update, error-to-tap loop"),
    (r"u_tap_slice\.u_filter_multiplier\.product", "tap slice filter product, final add"),
    (r"u_tap_slice\.u_update_multiplier\.product", "tap slice update product, final add"),
    (r"u_error_unit\.u_step_multiplier\.", "error unit step multiplier"),
    (r"u_error_unit\.error\[", "error from the row sum"),
    (r"u_row_sum\.", "row_sum accumulator"),
    (r"u_normalizer\.total_q", "u_normalizer total sum"),
    (r"u_normalizer\.", "u_normalizer"),
    (r"u_stream", "stream fan-out"),
    (r"u_axi_slave\.", "AXI slave"),
    (r"u_reg_file\.", "register file"),
]


class ListError(Exception):
    pass


def cause_of(start, end):
    if start in RESET_PORTS:
        return "reset ports' bound"
    for pattern, name in CAUSES:
        if re.search(pattern, end):
            return name
    # Unit and register of the endpoint, indices dropped
    register = re.sub(r"\[\d+\]", "", end.split("/")[0])
    register = re.sub(r"\$.*$", "", register)
    return register


def read_list(path, level):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ListError(f"{path}: {error.strerror}")

    header = None
    sections = {}
    counts = {}
    current = None
    end_count = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        kind = fields[0]
        where = f"{path}:{number}"
        if end_count is not None:
            raise ListError(f"{where}: text after the end line")
        if kind == "level":
            if len(fields) % 2:
                raise ListError(f"{where}: level line without pairs")
            header = dict(zip(fields[::2], fields[1::2]))
            if header["level"] != level:
                raise ListError(f"{where}: list of level {header['level']}, expected {level}")
            try:
                header["clk_period"] = float(header["clk_period"])
            except (KeyError, ValueError):
                raise ListError(f"{where}: no clock period")
        elif kind == "section":
            if header is None or len(fields) != 4:
                raise ListError(f"{where}: section line unreadable")
            current = fields[1]
            if current not in SECTIONS or current in sections:
                raise ListError(f"{where}: unknown or repeated section {current}")
            sections[current] = []
            counts[current] = None if fields[3] == "skipped" else int(fields[3])
        elif kind == "path":
            if current is None or len(fields) != 9 or fields[1] != current:
                raise ListError(f"{where}: path line outside its section")
            try:
                slack, depth, delay = float(fields[2]), int(fields[5]), float(fields[6])
            except ValueError:
                raise ListError(f"{where}: path line with a figure that is not a number")
            sections[current].append({
                "section": current, "slack": slack, "launch": fields[3], "capture": fields[4],
                "depth": depth, "delay": delay, "start": fields[7], "end": fields[8]})
        elif kind == "end":
            if len(fields) != 2 or not fields[1].isdigit():
                raise ListError(f"{where}: end line unreadable")
            end_count = int(fields[1])
        else:
            raise ListError(f"{where}: unknown line '{line[:40]}'")

    if header is None:
        raise ListError(f"{path}: no level line")
    if end_count is None:
        raise ListError(f"{path}: no end line, so the list is cut short")
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise ListError(f"{path}: sections missing: {', '.join(missing)}")
    for name, paths in sections.items():
        if counts[name] is not None and counts[name] != len(paths):
            raise ListError(f"{path}: section {name} holds {len(paths)} paths, its line says {counts[name]}")
    total = sum(len(paths) for paths in sections.values())
    if total != end_count:
        raise ListError(f"{path}: {total} paths, the end line says {end_count}")
    if not sections["worst_clk"]:
        raise ListError(f"{path}: level {level} has no path at all")
    return header, sections


def gap_endpoints(sections, limits):
    """Worst record of each endpoint of the gap sections under its limit"""
    found = {}
    for name, loss in GAP_SECTIONS.items():
        for record in sections[name]:
            if record["start"] in RESET_PORTS or record["slack"] >= limits[name]:
                continue
            record = dict(record, loss=loss, cause=cause_of(record["start"], record["end"]))
            known = found.get(record["end"])
            if known is None or record["slack"] < known["slack"]:
                found[record["end"]] = record
    return found


def worst(records):
    return min(records, key=lambda record: record["slack"]) if records else None


def figure(value):
    return "-" if value is None else f"{value:+.1f}"


def clocks(record):
    return f"{record['launch']}>{record['capture']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, metavar="NAME=RAW")
    parser.add_argument("--grade", action="append", default=[], metavar="NAME=RAW")
    parser.add_argument("--sources")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def pairs(items):
        result = {}
        for item in items:
            name, _, path = item.partition("=")
            if not name or not path:
                raise ListError(f"'{item}' is not NAME=RAW")
            result[name] = path
        return result

    try:
        levels = pairs(args.level)
        grades = pairs(args.grade)
        unknown = set(grades) - set(levels)
        if unknown:
            raise ListError(f"grade lists of unknown levels: {', '.join(sorted(unknown))}")
        released = {name: read_list(path, name) for name, path in levels.items()}
        graded = {name: read_list(path, name) for name, path in grades.items()}
    except ListError as error:
        print(f"gap list: {error}", file=sys.stderr)
        return 1

    lines = ["# Generated by scripts/gap_list.py from the lists of flow/flat/gap_list.tcl"]
    if args.sources:
        with open(args.sources) as handle:
            lines += ["# " + line for line in handle.read().splitlines() if not line.startswith("#")]
    lines.append("")
    row = "{:<10} {:<38} {:<16} {:>5} {:>6} {:>9} {:>9} {:>9} {:>7}"
    lines.append(row.format("level", "cause", "clocks", "ends", "depth",
                            "released", "expected", "timed", "failing"))

    for name, (header, sections) in released.items():
        gap = gap_endpoints(sections, GAP_SECTIONS)
        grade = graded.get(name)
        grade_gap = {}
        if grade:
            grade_gap = gap_endpoints(grade[1], {section: 0.0 for section in GAP_SECTIONS})
        causes = {}
        for record in gap.values():
            causes.setdefault(record["cause"], []).append(record)
        for record in grade_gap.values():
            causes.setdefault(record["cause"], [])
        for cause, records in sorted(causes.items(),
                                     key=lambda item: worst(item[1])["slack"] if item[1] else 1e9):
            first = worst(records)
            timed = [record for record in grade_gap.values() if record["cause"] == cause]
            timed_worst = worst(timed)
            lines.append(row.format(
                name, cause, clocks(first or timed_worst), len(records),
                (first or timed_worst)["depth"],
                figure(first["slack"]) if first else "-",
                figure(first["slack"] - first["loss"]) if first else "-",
                figure(timed_worst["slack"]) if timed_worst else ("none" if grade else "-"),
                len(timed) if grade else "-"))
            shown = first or timed_worst
            lines.append(f"{'':<11}{shown['start']} -> {shown['end']}")
        if not causes:
            lines.append(row.format(name, "no endpoint in the gap", "-", 0, "-", "-", "-", "-", "-"))

    lines.append("")
    lines.append("Figures beside the gap, the worst path of each")
    lines.append(row.format("level", "figure", "clocks", "", "depth", "released", "expected", "timed", ""))
    extras = [
        ("reset", "reset ports' bound", CLOCK_LOSS, True),
        ("worst_axi", "captured on axi_clk", None, False),
        ("worst_axi_axi", "axi_clk to axi_clk", AXI_LOSS, False),
        ("worst_axi_in", "AXI4-Lite input ports", AXI_LOSS, False),
        ("worst_axi_out", "AXI4-Lite output ports", AXI_LOSS, False),
    ]
    for name, (header, sections) in released.items():
        for section, label, loss, resets in extras:
            records = [record for record in sections[section] if (record["start"] in RESET_PORTS) == resets]
            first = worst(records)
            if first is None:
                continue
            if loss is None:
                loss = AXI_LOSS if first["launch"] == "axi_clk" else CLOCK_LOSS
            timed = None
            if name in graded:
                timed = worst([record for record in graded[name][1][section]
                               if (record["start"] in RESET_PORTS) == resets])
            lines.append(row.format(name, label, clocks(first), "", first["depth"], figure(first["slack"]),
                                    figure(first["slack"] - loss),
                                    figure(timed["slack"]) if timed else "-", ""))
            lines.append(f"{'':<11}{first['start']} -> {first['end']}")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
