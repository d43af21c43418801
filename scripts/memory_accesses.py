#!/usr/bin/env python3
# ============================================================================
# memory_accesses.py : memory macro accesses of two RTL copies compared
# ============================================================================

import argparse
import concurrent.futures
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

HEX = r"[0-9a-fA-FxXzZ]+"
RECORD = re.compile(rf"(\d+) (\S+) (clk|rclk|wclk) (en=([01xXzZ]) addr={HEX} we=(?:[01xXzZ]|-) "
                    rf"wdata=(?:{HEX}|-) wmask=(?:{HEX}|-) rdata=(?:{HEX}|-))$")
CYCLES = re.compile(r"cycles (\d+)$")
EDGES = re.compile(r"edges (\S+) (clk|rclk|wclk) (\d+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)", re.M)

SIDES = ("release 1.4", "derivative")


# ----------------------------------------------------------------------------
# Bench inputs
# ----------------------------------------------------------------------------
def write_inputs(design_path, folder):
    design = json.loads(Path(design_path).read_text())
    bench = design["bench"]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "bench.txt").write_text(bench["top"] + "\n")
    (folder / "files.txt").write_text("\n".join(design["files"] + bench["files"]) + "\n")
    (folder / "runs.txt").write_text("\n".join(bench["plusargs"]) + "\n")


# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------
class Trace:
    def __init__(self):
        self.records = defaultdict(list)
        self.accesses = defaultdict(int)
        self.unknown = defaultdict(int)
        self.edges = {}
        self.cycles = []
        self.problems = []


def pin_name(instance, pin):
    # Drop the bench module, which differs between the lane and top benches
    return f"{instance.split('.', 1)[-1]} {pin}"


def read_trace(path):
    trace = Trace()
    if not path.is_file():
        trace.problems.append(f"{path}: missing trace")
        return trace
    opener = gzip.open if path.suffix == ".gz" else open
    lines = 0
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            lines += 1
            record = RECORD.match(line)
            if record:
                cycle, instance, pin, fields, enable = record.groups()
                key = pin_name(instance, pin)
                trace.records[key].append(f"{cycle} {fields}")
                if enable == "1":
                    trace.accesses[key] += 1
                else:
                    trace.unknown[key] += 1
                continue
            cycles = CYCLES.match(line)
            if cycles:
                trace.cycles.append(int(cycles.group(1)))
                continue
            edges = EDGES.match(line)
            if edges:
                trace.edges[pin_name(edges.group(1), edges.group(2))] = int(edges.group(3))
                continue
            trace.problems.append(f"{path}:{number}: unparsed line: {line[:100]}")
    if lines == 0:
        trace.problems.append(f"{path}: empty trace")
    elif len(trace.cycles) != 1:
        trace.problems.append(f"{path}: {len(trace.cycles)} cycle counts, expected one")
    elif not trace.edges:
        trace.problems.append(f"{path}: no edge counts")
    return trace


def trace_path(run_folder):
    for name in ("trace.gz", "trace"):
        if (run_folder / name).is_file():
            return run_folder / name
    return run_folder / "trace.gz"


def verdict(run_folder):
    log = run_folder / "sim.log"
    if not log.is_file():
        return "no log"
    verdicts = VERDICT.findall(log.read_text(errors="replace"))
    return verdicts[-1] if verdicts else "no verdict"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def run_name(bench, args):
    kept = [arg.lstrip("+") for arg in args.split() if not arg.startswith(("+cases=", "+period_ns="))]
    return f"{bench} {','.join(kept)}"


def first_difference(release, derivative):
    for index, (left, right) in enumerate(zip(release, derivative)):
        if left != right:
            return f"record {index + 1}: release 1.4 '{left}', derivative '{right}'"
    if len(release) > len(derivative):
        return f"record {len(derivative) + 1}: release 1.4 '{release[len(derivative)]}', derivative none"
    if len(derivative) > len(release):
        return f"record {len(release) + 1}: release 1.4 none, derivative '{derivative[len(release)]}'"
    return None


def compare_run(name, folders):
    rows = []
    problems = []
    counts = {}
    traces = [read_trace(trace_path(folder)) for folder in folders]
    for side, folder, trace in zip(SIDES, folders, traces):
        problems += [f"{name}: {problem}" for problem in trace.problems]
        result = verdict(folder)
        if result != "PASS":
            problems.append(f"{name}: bench {result} on {side} ({folder / 'sim.log'})")
    if any(trace.problems for trace in traces):
        rows.append((name, "(whole run)", "", "", "", "not compared"))
        return rows, problems, 0, counts

    release, derivative = traces
    cycles = release.cycles[0]
    if derivative.cycles[0] != cycles:
        problems.append(f"{name}: {cycles} cycles on release 1.4, {derivative.cycles[0]} on the derivative")

    pins = sorted(set(release.edges) | set(derivative.edges) | set(release.records) | set(derivative.records))
    for pin in pins:
        for side, trace in zip(SIDES, traces):
            if pin not in trace.edges:
                problems.append(f"{name}: {pin}: no edge count on {side}")
        difference = first_difference(release.records[pin], derivative.records[pin])
        if difference:
            problems.append(f"{name}: {pin}: {difference}")

        # Release 1.4 clocks the pin on every clk edge, the derivative only on
        # its accesses
        if release.edges.get(pin) != cycles:
            problems.append(f"{name}: {pin}: release 1.4 pin saw {release.edges.get(pin)} edges in {cycles} cycles")
        if derivative.edges.get(pin) != len(derivative.records[pin]):
            problems.append(f"{name}: {pin}: derivative pin saw {derivative.edges.get(pin)} edges for "
                            f"{len(derivative.records[pin])} records")

        rows.append((name, pin, cycles, len(release.records[pin]), len(derivative.records[pin]),
                     "equal" if difference is None else f"differs at {difference}"))
        counts[pin] = (derivative.accesses[pin], derivative.unknown[pin])
    return rows, problems, cycles, counts


def read_runs(root, bench):
    path = root / bench / "runs.txt"
    if not path.is_file():
        return None
    return [line for line in path.read_text().splitlines() if line.strip()]


def compare(roots, summary_path, jobs):
    rows = []
    problems = []
    totals = defaultdict(lambda: {"cycles": 0, "pins": defaultdict(lambda: [0, 0])})
    benches = sorted({folder.name for root in roots for folder in root.iterdir() if folder.is_dir()})
    if not benches:
        problems.append(f"no bench folders in {roots[0]} or {roots[1]}")

    # Runs of both benches
    runs = []
    for bench in benches:
        lists = [read_runs(root, bench) for root in roots]
        if None in lists:
            problems.append(f"{bench}: runs.txt missing on {SIDES[lists.index(None)]}")
            continue
        names = [[run_name(bench, args) for args in side_runs] for side_runs in lists]
        if names[0] != names[1]:
            problems.append(f"{bench}: the run lists differ between the two copies")
            continue
        runs += [(bench, name, [root / bench / f"run_{number}" for root in roots])
                 for number, name in enumerate(names[0], 1)]

    # Largest traces first, so that the last worker does not hold up the rest
    def size(folders):
        return sum(trace_path(folder).stat().st_size for folder in folders if trace_path(folder).is_file())

    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for index in sorted(range(len(runs)), key=lambda index: -size(runs[index][2])):
            futures[index] = pool.submit(compare_run, runs[index][1], runs[index][2])
        results = [futures[index].result() for index in range(len(runs))]
        for (bench, _, _), (run_rows, run_problems, cycles, counts) in zip(runs, results):
            rows += run_rows
            problems += run_problems
            totals[bench]["cycles"] += cycles
            for pin, (accesses, unknown) in counts.items():
                totals[bench]["pins"][pin][0] += accesses
                totals[bench]["pins"][pin][1] += unknown

    lines = []
    widths = [max([len(str(row[column])) for row in rows] + [len(title)])
              for column, title in enumerate(("run", "macro pin", "cycles", "release 1.4", "derivative"))]
    header = ("run", "macro pin", "cycles", "release 1.4", "derivative", "records")
    lines.append("  ".join(f"{title:<{width}}" for title, width in zip(header, widths + [0])).rstrip())
    for row in rows:
        lines.append(f"{row[0]:<{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]:>{widths[2]}}  "
                     f"{row[3]:>{widths[3]}}  {row[4]:>{widths[4]}}  {row[5]}")

    lines.append("")
    lines.append("Accesses of each pin over all runs of a bench (derivative records with enable 1, "
                 "unknown enables counted apart)")
    for bench in sorted(totals):
        cycles = totals[bench]["cycles"]
        lines.append(f"{bench}: {cycles} cycles")
        for pin in sorted(totals[bench]["pins"]):
            accesses, unknown = totals[bench]["pins"][pin]
            share = 100.0 * accesses / cycles if cycles else 0.0
            lines.append(f"  {pin:<{widths[1]}}  {accesses:>9} accesses  {share:6.2f} %  {unknown:>4} unknown")

    lines.append("")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    compared = sum(1 for row in rows if row[5] == "equal")
    lines.append(f"{compared} of {len(rows)} macro pin records equal, {len(problems)} problems")
    lines.append("MEMORY ACCESSES EQUAL" if not problems and rows else "MEMORY ACCESSES DIFFER")

    text = "\n".join(lines) + "\n"
    summary_path.parent.mkdir(parents=True, exist_ok=True)
    summary_path.write_text(text)
    sys.stdout.write(text)
    return 0 if not problems and rows else 1


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Memory macro accesses of release 1.4 and the derivative")
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs", help="bench folder from a design description")
    inputs.add_argument("--design", required=True)
    inputs.add_argument("--out", required=True, type=Path)

    check = commands.add_parser("compare", help="compare the traces of two copies")
    check.add_argument("--summary", required=True, type=Path)
    check.add_argument("--jobs", type=int, default=4, help="runs compared side by side")
    check.add_argument("release", type=Path)
    check.add_argument("derivative", type=Path)

    args = parser.parse_args()
    if args.command == "inputs":
        write_inputs(args.design, args.out)
        return 0
    for root in (args.release, args.derivative):
        if not root.is_dir():
            print(f"FAIL {root}: no such folder")
            return 1
    return compare((args.release, args.derivative), args.summary, args.jobs)


if __name__ == "__main__":
    sys.exit(main())
