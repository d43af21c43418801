#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cells of a level for metal-only changes
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Netlist, read_def, read_lef, trace_chain  # noqa: E402

COLUMNS = ("instance", "cell", "group", "site", "x_um", "y_um", "orient", "clock")
SCAN_PINS = {"CLK", "SE", "SI"}
SUPPLY_PINS = {"VDD", "VSS"}
SPARE_FLOP = re.compile(r"^SDF")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_record(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"record {path} cannot be read ({error.strerror})")
    header = None
    spares = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            fields = line[1:].strip().split("\t")
            if fields[0] == "instance":
                header = fields
            continue
        if not line.strip():
            continue
        if header is None:
            raise ReportError(f"record {path} has no column header before line {number}")
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ReportError(f"record {path} line {number} has {len(fields)} fields, not {len(header)}")
        spares.append(dict(zip(header, fields)))
    if header is None:
        raise ReportError(f"record {path} has no column header")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise ReportError(f"record {path} has no column {' '.join(missing)}")
    if not spares:
        raise ReportError(f"record {path} names no spare cell")
    return spares


def read_connections(path):
    """Pins that the list connects or moves, and the register of each flop."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"connection list {path} cannot be read ({error.strerror})")
    pins = []
    moves = []
    registers = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "net":
            continue
        if words[0] in ("connect", "move") and len(words) == 4:
            (pins if words[0] == "connect" else moves).append(tuple(words[1:]))
        elif words[0] == "register" and len(words) == 4:
            registers[words[1]] = (words[2], words[3])
        else:
            raise ReportError(f"connection list {path} line {number} is not understood: {line.strip()}")
    if not pins:
        raise ReportError(f"connection list {path} connects no spare cell")
    return pins, moves, registers


def design_name(path):
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) > 1:
                return words[1]
            if words[:1] == ["COMPONENTS"]:
                break
    return None


def read_level(def_path, lef_paths):
    masters = {}
    for lef in lef_paths:
        try:
            read_lef(lef, masters)
        except OSError as error:
            raise ReportError(f"LEF {lef} cannot be read ({error.strerror})")
    try:
        name = design_name(def_path)
        design = read_def(def_path)
    except OSError as error:
        raise ReportError(f"DEF {def_path} cannot be read ({error.strerror})")
    except (ValueError, IndexError, KeyError) as error:
        raise ReportError(f"DEF {def_path} cannot be read ({error})")
    if name is None or design.die is None or not design.components:
        raise ReportError(f"DEF {def_path} cannot be read (no design, die area or components)")
    return name, design, masters


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def chains_of(design, netlist):
    """Chains that hold flops of this level, by scan_in index."""
    indices = sorted(int(match.group(1)) for name in design.pins
                     if (match := re.fullmatch(r"scan_in\[(\d+)\]", name)))
    chains = []
    for index in indices:
        flops, closed = trace_chain(netlist, design.pins[f"scan_in[{index}]"][0]["net"], f"scan_out[{index}]")
        if not flops:
            continue
        clocks = {netlist.clock_of(netlist.pins_of[flop].get("CLK")) or "?" for flop in flops}
        chains.append({"index": index, "flops": flops, "closed": closed, "clocks": clocks})
    return chains


# ----------------------------------------------------------------------------
# Spare table
# ----------------------------------------------------------------------------

def tied_inputs(name, master, netlist):
    """Input pins grouped by the net that holds them, scan and supply pins left out."""
    pins = netlist.pins_of.get(name, {})
    by_net = collections.defaultdict(list)
    inputs = sorted(master.inputs) if master else sorted(pins)
    for pin in inputs:
        if pin in SCAN_PINS or pin in SUPPLY_PINS:
            continue
        by_net[pins.get(pin, "open")].append(pin)
    return " ".join(f"{','.join(names)}={net}" for net, names in by_net.items()) or "-"


def spare_rows(spares, design, masters, netlist, chains):
    position = {}
    for chain in chains:
        for place, flop in enumerate(chain["flops"]):
            position[flop] = (chain, place)

    rows = []
    problems = []
    for spare in spares:
        name = spare["instance"]
        component = design.components.get(name)
        if component is None:
            problems.append(f"{name} is in the record but not in the DEF")
            continue
        cell = component["master"]
        row = {"instance": name, "cell": cell, "group": spare["group"],
               "site": spare["site"], "x": f"{component['x']:.3f}", "y": f"{component['y']:.3f}",
               "orient": component["orient"], "clock": "-", "chain": "-", "position": "-",
               "ties": tied_inputs(name, masters.get(cell), netlist)}
        if SPARE_FLOP.match(cell):
            row["clock"] = spare["clock"]
            if name not in position:
                problems.append(f"{name} is in no scan chain")
            else:
                chain, place = position[name]
                row["chain"] = str(chain["index"])
                row["position"] = f"{place}/{len(chain['flops'])}"
                if chain["clocks"] != {spare["clock"]}:
                    problems.append(f"{name} is recorded on {spare['clock']} but chain {chain['index']} "
                                    f"runs on {'/'.join(sorted(chain['clocks']))}")
        rows.append(row)
    return rows, problems


# ----------------------------------------------------------------------------
# Spares that an ECO used
# ----------------------------------------------------------------------------

# DEF escapes the brackets of a bit in an instance or net name
def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def used_rows(connections, rows, design, netlist):
    """Each spare that the list connects, with its pins and nets as listed.
    Every listed pin must be on the listed net in the DEF, where a net
    written @INSTANCE/PIN is the one on that pin."""
    pins, moves, registers = connections
    recorded = {row["instance"]: row for row in rows}
    problems = []

    def placed_net(instance, pin):
        return netlist.pins_of.get(def_name(instance), {}).get(pin)

    def check_pin(instance, pin, net):
        wanted = placed_net(*net[1:].rsplit("/", 1)) if net.startswith("@") else def_name(net)
        found = placed_net(instance, pin)
        if wanted is None or found != wanted:
            problems.append(f"{instance} {pin} is on {found or 'no net'} in the DEF, not on {net}")

    used = {}
    for instance, pin, net in pins:
        if instance not in recorded:
            problems.append(f"{instance} of the connection list is no spare of the record")
            continue
        check_pin(instance, pin, net)
        used.setdefault(instance, []).append(f"{pin}={net}")
    for instance, (register, clock) in registers.items():
        if instance not in used:
            problems.append(f"{instance} holds {register} but the list connects none of its pins")
        elif recorded[instance]["clock"] != clock:
            problems.append(f"{instance} holds {register} on {clock} but is recorded on {recorded[instance]['clock']}")
    for instance, pin, net in moves:
        if def_name(instance) not in design.components:
            problems.append(f"moved pin {instance} {pin} is on no cell of the DEF")
        else:
            check_pin(instance, pin, net)

    order = {row["instance"]: index for index, row in enumerate(rows)}
    table_rows = [(instance, recorded[instance]["cell"], recorded[instance]["group"], recorded[instance]["clock"],
                   registers.get(instance, ("-",))[0], " ".join(used[instance]))
                  for instance in sorted(used, key=order.get)]
    move_rows = [(instance, pin, net) for instance, pin, net in moves]
    return table_rows, move_rows, problems


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    return ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def report(level, design_label, def_path, record_path, rows, chains, used=None):
    flops = [row for row in rows if row["clock"] != "-"]
    groups = {row["group"] for row in rows}
    cells = collections.Counter(row["cell"] for row in rows)
    clocks = collections.Counter(row["clock"] for row in flops)
    spares_in = collections.Counter(row["chain"] for row in flops)

    lines = [f"# Spare-cell report of {design_label}, generated by scripts/spare_report.py; do not edit",
             f"# level:  {level}",
             f"# DEF:    {def_path}",
             f"# record: {record_path}"]
    if used is not None:
        lines.append(f"# connections: {used[0]}")
    lines += ["",
              f"{len(groups)} spare groups, {len(rows)} cells, {len(flops)} scan flops "
              f"({', '.join(f'{count} on {clock}' for clock, count in sorted(clocks.items()))}).",
              "",
              "Spare cells by type:",
              ""]
    lines += table(("cell", "count"), [(cell, count) for cell, count in sorted(cells.items())])

    lines += ["", "Scan chains of this level, with the spare flops in each:", ""]
    lines += table(("chain", "clock", "flops", "spares", "scan_out"),
                   [(chain["index"], "/".join(sorted(chain["clocks"])), len(chain["flops"]),
                     spares_in[str(chain["index"])], "reached" if chain["closed"] else "NOT reached")
                    for chain in chains])

    lines += ["", "Spare cells in the order of the record. Places are lower-left corners in um with",
              "the DEF orientation. A flop's position counts from scan_in, starting at 0, over",
              "the length of its chain. Tied inputs name the net on each input pin, which an ECO",
              "cuts to use the cell; a flop's clock, scan enable and scan input are left out.", ""]
    lines += table(("instance", "cell", "group", "site", "x_um", "y_um", "orient",
                    "clock", "chain", "position", "tied inputs"),
                   [(row["instance"], row["cell"], row["group"], row["site"], row["x"], row["y"],
                     row["orient"], row["clock"], row["chain"], row["position"], row["ties"]) for row in rows])
    if used is not None:
        path, spares, moves = used
        groups = sorted({row[2] for row in spares}, key=int)
        lines += ["", f"Spare cells used by the connection list {path}: {len(spares)} cells in groups",
                  f"{', '.join(groups)}. Each pin is on the net that the list gives, and a flop names the",
                  "RTL register it holds. A net @INSTANCE/PIN is the one that pin keeps from the base.", ""]
        lines += table(("instance", "cell", "group", "clock", "register", "pins and nets"), spares)
        if moves:
            lines += ["", "Pins of base cells that the list moves onto a new net:", ""]
            lines += table(("instance", "pin", "net"), moves)
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a level for metal-only changes.")
    parser.add_argument("--level", required=True, help="build name of the level")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of the level")
    parser.add_argument("--record", required=True, help="spares.tsv that the spare stage wrote")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros in the DEF")
    parser.add_argument("--connections", help="connection list of a metal-only ECO: mark the spares it used")
    parser.add_argument("--out", type=Path, help="report file (default: standard output)")
    arguments = parser.parse_args()

    try:
        spares = read_record(arguments.record)
        name, design, masters = read_level(arguments.def_path, arguments.lef)
        netlist = Netlist(design, masters)
        chains = chains_of(design, netlist)
        rows, problems = spare_rows(spares, design, masters, netlist, chains)
        used = None
        if arguments.connections:
            spares_used, moves, more = used_rows(read_connections(arguments.connections), rows, design, netlist)
            problems += more
            used = (arguments.connections, spares_used, moves)
        if problems:
            more = f", and {len(problems) - 1} more" if len(problems) > 1 else ""
            raise ReportError(problems[0] + more)
    except ReportError as error:
        # A stale report must not reach the hand-off
        if arguments.out and arguments.out.exists():
            arguments.out.unlink()
        print(f"spare report {arguments.level}: {error}", file=sys.stderr)
        return 1

    text = report(arguments.level, name, arguments.def_path, arguments.record, rows, chains, used)
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
        print(f"spare report {arguments.level}: {len(rows)} spare cells in {arguments.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
