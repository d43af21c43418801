#!/usr/bin/env python3
# ============================================================================
# grade_design.py : design description of a level at a speed grade
# ============================================================================
"""Writes a copy of a design description with the clock periods of a speed
grade from constraints/grades.tcl, and +period_ns on every bench run."""

import argparse
import json
import re
import sys
from pathlib import Path


def read_grades(path):
    grades = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if re.match(r"^\s*set\s+grade_table\s+\{\s*$", line):
            inside = True
            continue
        if inside and line.strip() == "}":
            break
        if inside:
            match = re.match(r"^\s*(\w+)\s+\{([^}]*)\}\s*$", line)
            if not match:
                raise SystemExit(f"grade_design: {path}: not a grade line: {line}")
            words = match.group(2).split()
            if len(words) != 4:
                raise SystemExit(f"grade_design: {path}: grade {match.group(1)} has {len(words)} numbers, not 4")
            grades[match.group(1)] = {"clk": float(words[0]), "axi_clk": float(words[1])}
    if not grades:
        raise SystemExit(f"grade_design: {path} holds no grade table")
    return grades


def main():
    parser = argparse.ArgumentParser(prog="scripts/grade_design.py")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--grades", default="constraints/grades.tcl")
    parser.add_argument("--design", required=True, help="design description of the released grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    grades = read_grades(args.grades)
    if args.grade not in grades:
        raise SystemExit(f"grade_design: no grade {args.grade} in {args.grades}")
    periods = grades[args.grade]
    design = json.loads(Path(args.design).read_text())

    # Clock periods in ns, from the grade's periods in ps
    for clock in design.get("clocks", []):
        if clock["port"] not in periods:
            raise SystemExit(f"grade_design: {args.design}: clock {clock['port']} has no period in the grade")
        period_ns = round(periods[clock["port"]] / 1000.0, 6)
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns

    # Every bench run at the grade's core clock, which sets the workload's
    # activity for power
    bench = design.get("bench", {})
    plus = f"+period_ns={round(periods['clk'] / 1000.0, 6):g}"
    runs = bench.get("plusargs", [])
    if not runs:
        raise SystemExit(f"grade_design: {args.design} has no bench runs")
    bench["plusargs"] = [f"{run} {plus}" for run in runs]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {args.out}, {args.grade}: "
          + ", ".join(f"{c['port']} {c['period_ns']} ns" for c in design.get("clocks", []))
          + f", {len(runs)} bench runs with {plus}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
