#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power by group, before and after
# ============================================================================

import argparse
import csv
import json
import sys
from pathlib import Path

MEMORIES = ("fakeram_256x64", "fakeregfile_32x46")
PARTITION = "dpd_lane"
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "pad_power_mw", "ir_drop_pct", "workload_ns")

# The sign-off figures are rounded nowhere, so the groups must add up to the
# total within float noise
SUM_TOLERANCE_MW = 0.01


class Refused(Exception):
    pass


def read_run(folder, fixed, partition_power):
    report_path = folder / "report.json"
    instances_path = folder / "power" / "instances.tsv"
    for path in (report_path, instances_path):
        if not path.is_file() or path.stat().st_size == 0:
            raise Refused(f"{path}: missing or empty")
    figures = json.loads(report_path.read_text()).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise Refused(f"{report_path}: no figure {', '.join(missing)}")

    memory_mw = 0.0
    counts = {}
    with instances_path.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            raise Refused(f"{instances_path}: no instance, cell and total_w columns")
        for line, row in enumerate(rows, start=2):
            try:
                total_mw = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                raise Refused(f"{instances_path}:{line}: not a power value: {row['total_w']}")
            cell = row["cell"]
            if cell in MEMORIES or cell == PARTITION:
                counts[cell] = counts.get(cell, 0) + 1
            if cell in MEMORIES:
                memory_mw += total_mw

    fixed_mw = sum(counts.get(name, 0) * value for name, value in fixed.items())
    partitions = counts.get(PARTITION, 0)
    if partitions and partition_power is None:
        raise Refused(f"{folder}: {partitions} partitions and no partition run given")
    partition_mw = partitions * (partition_power or 0.0)
    groups = {
        "partitions at their own runs' power": partition_mw,
        "memories, Liberty": memory_mw,
        "memories, fixed figures of the limits": fixed_mw,
        "clock tree with its gates": figures["clock_power_mw"],
        "registers": figures["sequential_power_mw"],
        "logic": figures["combinational_power_mw"],
    }
    macro_sum = partition_mw + memory_mw + fixed_mw
    if abs(macro_sum - figures["macro_power_mw"]) > SUM_TOLERANCE_MW:
        raise Refused(f"{report_path}: partitions and memories add to {macro_sum:.3f} mW, "
                      f"macro_power_mw is {figures['macro_power_mw']:.3f}")
    total = sum(groups.values()) + figures["pad_power_mw"]
    if abs(total - figures["power_mw"]) > SUM_TOLERANCE_MW:
        raise Refused(f"{report_path}: groups add to {total:.3f} mW, power_mw is {figures['power_mw']:.3f}")
    return {"groups": groups, "figures": figures, "counts": counts}


def fixed_figures(pairs):
    fixed = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        if name not in MEMORIES or not value:
            raise Refused(f"--fixed {pair}: expected MEMORY=mW with MEMORY one of {', '.join(MEMORIES)}")
        fixed[name] = float(value)
    return fixed


def partition_figure(folder):
    if folder is None:
        return None
    path = folder / "report.json"
    if not path.is_file():
        raise Refused(f"{path}: missing")
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise Refused(f"{path}: no figure power_mw")
    return figures["power_mw"]


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, before and after")
    parser.add_argument("--before", type=Path, required=True, help="sign-off folder of the earlier release")
    parser.add_argument("--after", type=Path, required=True, help="sign-off folder of the new release")
    parser.add_argument("--before-partition", type=Path, help="sign-off folder of the earlier partition")
    parser.add_argument("--after-partition", type=Path, help="sign-off folder of the new partition")
    parser.add_argument("--fixed", action="append", default=[], help="MEMORY=mW added to each instance")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    try:
        fixed = fixed_figures(args.fixed)
        before = read_run(args.before, fixed, partition_figure(args.before_partition))
        after = read_run(args.after, fixed, partition_figure(args.after_partition))
    except Refused as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    lines = [f"# Generated by scripts/power_groups.py: {args.title}".rstrip(": "),
             f"# before {args.before}, after {args.after}",
             f"{'group':<40} {'before mW':>10} {'after mW':>10} {'change mW':>10} {'change':>8}"]

    def row(name, old, new):
        share = f"{100.0 * (new - old) / old:+.1f}%" if old else "-"
        lines.append(f"{name:<40} {old:>10.3f} {new:>10.3f} {new - old:>+10.3f} {share:>8}")

    for name, old in before["groups"].items():
        new = after["groups"][name]
        if old == 0.0 and new == 0.0:
            continue
        row(name, old, new)
    row("total (power_mw)", before["figures"]["power_mw"], after["figures"]["power_mw"])
    lines.append(f"{'static drop (ir_drop_pct)':<40} {before['figures']['ir_drop_pct']:>10.3f} "
                 f"{after['figures']['ir_drop_pct']:>10.3f}")
    lines.append(f"{'workload (ns)':<40} {before['figures']['workload_ns']:>10.1f} "
                 f"{after['figures']['workload_ns']:>10.1f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
