#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation driver
# ============================================================================
"""Trace the scan chains of a stitched netlist and flush them in simulation."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SYNCHRONIZER = re.compile(r"^DFFASRHQN")

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X | re.S)


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.ports = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        if direction not in self.ports:
            self.ports[direction] = set()
            for name, kind in self.directions.items():
                if kind == direction:
                    self.ports[direction].update(self.bits(name))
        return self.ports[direction]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SyntaxError(f"unreadable text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "skip":
            yield kind, match.group(kind)
    if position != len(text):
        raise SyntaxError(f"unreadable text at {text[position:position + 40]!r}")


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [str((value >> index) & 1) for index in reversed(range(width))]
    width_text, rest = text.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest.lstrip("sS")[0].lower()]
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(width_text) if width_text else 32
    if base == 10 or not re.search(r"[xXzZ?]", digits):
        value = int(digits, base)
        return [str((value >> index) & 1) for index in reversed(range(width))]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xX":
            bits.extend(["x"] * per_digit)
        elif digit in "zZ?":
            bits.extend(["z"] * per_digit)
        else:
            bits.extend(format(int(digit, base), f"0{per_digit}b"))
    bits = bits[-width:]
    return [bits[0] if bits[0] in "xz" else "0"] * (width - len(bits)) + bits


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def number(self):
        return int(self.take())

    def modules(self):
        result = {}
        while self.index < len(self.items):
            word = self.take()
            if word == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module, word)
        self.take("endmodule")
        return module

    def header(self, module):
        self.take("(")
        direction = None
        while self.peek() != ")":
            word = self.take()
            if word in ("input", "output", "inout"):
                direction = word
                continue
            if word in ("wire", "reg", "logic", ","):
                continue
            if word == "[":
                msb = self.number()
                self.take(":")
                lsb = self.number()
                self.take("]")
                pending = (msb, lsb)
                name = self.take()
                module.ranges[name] = pending
                module.directions[name] = direction
                continue
            if direction is not None:
                module.directions[word] = direction
        self.take(")")

    def declaration(self, module, kind):
        width = None
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == "=":
                self.take("=")
                source = self.expression(module)
                module.assigns.append((module.bits(name), source))
            if self.take() == ";":
                break

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.skip_group()
        instance = Instance(cell, self.take())
        self.take("(")
        position = 0
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                pin = f"#{position}"
                bits = self.expression(module)
            instance.pins[pin] = bits
            position += 1
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        word = self.take()
        if word == "{":
            if re.fullmatch(r"\d+", self.peek() or "") and self.items[self.index + 1][1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if re.match(r"\d", word):
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{word}[{msb}]"]
        return module.bits(word)


def read_netlist(path):
    try:
        return Parser(pathlib.Path(path).read_text()).modules()
    except (SyntaxError, IndexError, ValueError) as error:
        sys.exit(f"scan shift: cannot read {path}: {error}")


def cell_outputs(paths):
    outputs = {}
    name = None
    lines = []
    for path in paths:
        lines += pathlib.Path(path).read_text().splitlines()
    for line in lines:
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            name = match.group(1)
            outputs[name] = set()
            continue
        match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]?\s*$", line)
        if match and name is not None:
            outputs[name].update(word for word in re.split(r"[\s,]+", match.group(1)) if word)
    return outputs


# ----------------------------------------------------------------------------
# Design with its partitions
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        for module in modules.values():
            self.index(module)

    def pin_is_output(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions.get(pin) == "output"
        if instance.cell not in self.outputs:
            raise KeyError(instance.cell)
        return pin in self.outputs[instance.cell]

    def index(self, module):
        drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                try:
                    is_output = self.pin_is_output(instance, pin)
                except KeyError:
                    sys.exit(f"scan shift: no model of cell {instance.cell} ({module.name}/{instance.name})")
                if not is_output:
                    continue
                for position, bit in enumerate(bits):
                    if bit in drivers:
                        sys.exit(f"scan shift: net {bit} of {module.name} has two drivers")
                    drivers[bit] = (instance, pin, position)
        loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if not self.pin_is_output(instance, pin):
                    for bit in bits:
                        loads.setdefault(bit, []).append((instance, pin))
        aliases = {}
        for target, source in module.assigns:
            for target_bit, source_bit in zip(target, source):
                aliases[target_bit] = source_bit
        self.drivers[module.name] = drivers
        self.loads[module.name] = loads
        self.aliases[module.name] = aliases

    def forward(self, module_name, bit):
        """Follows a net through buffers and inverters to an output port."""
        module = self.modules[module_name]
        outputs = module.port_bits("output")
        sources = {}
        for target, source in module.assigns:
            sources.update(zip(source, target))
        for _ in range(1000):
            if bit in sources:
                bit = sources[bit]
            if bit in outputs:
                return bit
            loads = [(instance, pin) for instance, pin in self.loads[module_name].get(bit, [])
                     if BUFFER.match(instance.cell) or INVERTER.match(instance.cell)]
            if len(loads) != 1:
                return None
            bit = loads[0][0].pins["Y"][0]
        return None

    def child_port_bit(self, instance, pin, position):
        return self.modules[instance.cell].bits(pin)[position]

    def parent_net_bit(self, instance, child_bit):
        child = self.modules[instance.cell]
        for pin, bits in instance.pins.items():
            ports = child.bits(pin)
            if child_bit in ports and len(ports) == len(bits):
                return bits[ports.index(child_bit)]
        return None

    def scan_flops(self, module_name, prefix=""):
        """Hierarchical names of every sequential cell, by kind."""
        result = {"scan": [], "synchronizer": [], "other": []}
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                inner = self.scan_flops(instance.cell, f"{prefix}{instance.name}/")
                for kind in result:
                    result[kind].extend(inner[kind])
            elif SCAN_FLOP.match(instance.cell):
                result["scan"].append(prefix + instance.name)
            elif SYNCHRONIZER.match(instance.cell):
                result["synchronizer"].append(prefix + instance.name)
            elif SEQUENTIAL.match(instance.cell):
                result["other"].append(f"{prefix}{instance.name} ({instance.cell})")
        return result

    def trace(self, top, chain):
        """Walks from scan_out[chain] back to a scan input."""
        module = self.modules[top]
        bit = f"scan_out[{chain}]"
        prefix = ""
        stack = []
        flops = []
        inverters = 0
        buffers = 0
        top_inputs = module.port_bits("input")
        for _ in range(1_000_000):
            if bit in self.aliases[module.name]:
                bit = self.aliases[module.name][bit]
                continue
            if not stack and bit in top_inputs:
                return {"source": bit, "flops": flops, "inverters": inverters, "buffers": buffers}
            if stack and bit in module.port_bits("input"):
                parent_module, parent_prefix, instance = stack.pop()
                bit = self.parent_net_bit(instance, bit)
                if bit is None:
                    return {"error": f"partition pin of {parent_prefix}{instance.name} not connected"}
                module, prefix = parent_module, parent_prefix
                continue
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                return {"error": f"net {prefix}{bit} has no driver", "flops": flops}
            instance, pin, position = driver
            if instance.cell in self.modules:
                stack.append((module, prefix, instance))
                bit = self.child_port_bit(instance, pin, position)
                prefix = f"{prefix}{instance.name}/"
                module = self.modules[instance.cell]
                continue
            name = prefix + instance.name
            if SCAN_FLOP.match(instance.cell):
                flops.append(name)
                next_pin = "SI"
            elif BUFFER.match(instance.cell):
                buffers += 1
                next_pin = "A"
            elif INVERTER.match(instance.cell):
                inverters += 1
                next_pin = "A"
            else:
                return {"error": f"reaches {name} ({instance.cell}) pin {pin}", "flops": flops}
            bits = instance.pins.get(next_pin, [])
            if len(bits) != 1:
                return {"error": f"{name} ({instance.cell}) has pin {next_pin} open", "flops": flops}
            bit = bits[0]
        return {"error": "no end after a million stages", "flops": flops}


def read_chain_report(path):
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops", line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not lengths:
        sys.exit(f"scan shift: no chains in {path}")
    return lengths


# ----------------------------------------------------------------------------
# run
# ----------------------------------------------------------------------------
def expected_chains(args, design, reports):
    """Chain number -> (clock, flops, where), from the stitch reports."""
    expected = {}
    for chain, (clock, flops) in read_chain_report(args.chains).items():
        expected[chain] = (clock, flops, args.block)
    module = design.modules[args.block]
    for instance in module.instances:
        if instance.cell not in reports:
            continue
        ports = design.modules[instance.cell].bits("scan_out")
        outer_bits = instance.pins.get("scan_out", [])
        for inner, (clock, flops) in reports[instance.cell].items():
            inner_bit = f"scan_out[{inner}]"
            if inner_bit not in ports or len(outer_bits) != len(ports):
                sys.exit(f"scan shift: {instance.name} has no scan output {inner}")
            outer = design.forward(args.block, outer_bits[ports.index(inner_bit)])
            match = re.fullmatch(r"scan_out\[(\d+)\]", outer or "")
            if not match:
                sys.exit(f"scan shift: {instance.name} scan_out[{inner}] reaches no scan output of {args.block}")
            chain = int(match.group(1))
            if chain in expected:
                sys.exit(f"scan shift: scan_out[{chain}] of {args.block} is claimed twice")
            expected[chain] = (clock, flops, f"{instance.name}.{inner}")
    return expected


def load(args):
    """The level's netlist with its partitions' netlists and stitch reports."""
    modules = read_netlist(args.netlist)
    if args.block not in modules:
        sys.exit(f"scan shift: {args.netlist} has no module {args.block}")
    partition_files = []
    reports = {}
    for entry in args.partition:
        name, _, files = entry.partition("=")
        netlist, _, report = files.partition(",")
        if not pathlib.Path(netlist).is_file() or not pathlib.Path(report).is_file():
            sys.exit(f"scan shift: partition {name} needs a netlist and a stitch report, given {files!r}")
        partition_files.append(netlist)
        for module_name, module in read_netlist(netlist).items():
            modules.setdefault(module_name, module)
        if name not in modules:
            sys.exit(f"scan shift: {netlist} has no module {name}")
        reports[name] = read_chain_report(report)
    return Design(modules, cell_outputs([args.cells, *args.model])), partition_files, reports


def run(args):
    started = time.time()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.passed", "sim.log"):
        (out / stale).unlink(missing_ok=True)

    design, partition_files, reports = load(args)
    modules = design.modules

    # Trace each chain
    expected = expected_chains(args, design, reports)
    top = modules[args.block]
    outputs = top.bits("scan_out") if "scan_out" in top.ranges else []
    chain_count = len(outputs)
    if chain_count == 0 or sorted(expected) != list(range(chain_count)):
        sys.exit(f"scan shift: {chain_count} scan outputs, stitch reports give chains {sorted(expected)}")

    rows = []
    failures = []
    owner = {}
    for chain in range(chain_count):
        clock, length, where = expected[chain]
        result = design.trace(args.block, chain)
        flops = result.get("flops", [])
        if "error" in result:
            status = f"broken: {result['error']}"
            inverting = length
        elif result["source"] != f"scan_in[{chain}]":
            status = f"starts at {result['source']}"
            inverting = len(flops) + result["inverters"]
        elif len(flops) != length:
            status = f"{len(flops)} flops in the netlist"
            inverting = len(flops) + result["inverters"]
        else:
            status = "traced"
            inverting = len(flops) + result["inverters"]
        for flop in flops:
            if flop in owner:
                status = f"shares {flop} with chain {owner[flop]}"
            owner.setdefault(flop, chain)
        if status != "traced":
            failures.append(f"chain {chain}: {status}")
        rows.append((chain, clock, where, length, len(flops), result.get("inverters", 0),
                     result.get("buffers", 0), inverting % 2, status))

    flops = design.scan_flops(args.block)
    outside = sorted(set(flops["scan"]) - set(owner))
    if outside:
        failures.append(f"{len(outside)} scan flops in no chain, first {outside[0]}")
    if flops["other"]:
        failures.append(f"{len(flops['other'])} flops without scan, first {flops['other'][0]}")

    # Report
    lines = [
        f"# Generated by scripts/scan_shift.py from {args.netlist}",
        f"# {len(flops['scan'])} scan flops, {len(flops['synchronizer'])} synchronizer stages without scan",
        "",
        f"{'chain':>5}  {'clock':<8} {'stitched in':<22} {'report':>6} {'traced':>6} {'inv':>4} "
        f"{'buf':>4} {'polarity':<9} trace",
    ]
    for chain, clock, where, length, traced, inverters, buffers, odd, status in rows:
        polarity = "inverted" if odd else "true"
        lines.append(f"{chain:>5}  {clock:<8} {where:<22} {length:>6} {traced:>6} {inverters:>4} "
                     f"{buffers:>4} {polarity:<9} {status}")
    (out / "chains.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))

    # Simulator arguments: the lengths come from the stitch report, so that a
    # chain that the trace finds broken is still flushed and judged
    longest = max(row[3] for row in rows)
    arguments = [
        "// Generated by scripts/scan_shift.py",
        "--top scan_shift_tb",
        "--timescale 1ns/1ps",
        "-nospecify",
        f"+define+SCAN_CHAINS={chain_count}",
    ]
    if args.define:
        arguments += [f"+define+{define}" for define in args.define]
    arguments += [args.cells, *args.model, *partition_files, args.netlist, "tb/scan/scan_shift_tb.sv"]
    arguments += [f"+extra={longest}"]
    for chain, _, _, length, _, _, _, odd, _ in rows:
        arguments += [f"+length{chain}={length}", f"+invert{chain}={odd}"]
    (out / "sim.f").write_text("\n".join(arguments) + "\n")

    # Flush in simulation
    target = str(out / "sim.passed")
    environment = dict(os.environ, MAKEFLAGS="")
    simulated = subprocess.run([os.environ.get("MAKE", "make"), "--no-print-directory", "-s", target],
                               env=environment).returncode == 0
    if not simulated:
        failures.append(f"shift simulation failed, log in {out / 'sim.log'}")

    seconds = time.time() - started
    total = sum(row[3] for row in rows)
    if failures:
        for failure in failures:
            print(f"scan shift {args.block}: {failure}")
        print(f"scan shift {args.block}: FAIL ({chain_count} chains, {total} flops, {seconds:.0f} s)")
        return 1
    print(f"scan shift {args.block}: PASS ({chain_count} chains, {total} flops, {seconds:.0f} s)")
    return 0


# ----------------------------------------------------------------------------
# break
# ----------------------------------------------------------------------------
def break_chain(args):
    """Reconnects the scan input of one flop to its predecessor's scan input."""
    design, _, _ = load(args)
    modules = design.modules
    result = design.trace(args.block, args.chain)
    if "error" in result:
        sys.exit(f"scan shift: chain {args.chain} does not trace: {result['error']}")

    # The trace runs from the output, so the list holds the last flop first
    ordered = list(reversed(result["flops"]))
    if not 0 < args.position < len(ordered) or "/" in ordered[args.position]:
        sys.exit(f"scan shift: no flop {args.position} of chain {args.chain} in {args.block}")
    victim_name = ordered[args.position]
    source_name = ordered[args.position - 1]
    by_name = {instance.name: instance for instance in modules[args.block].instances}
    new_net = by_name[source_name].pins["SI"][0]

    text = pathlib.Path(args.netlist).read_text()
    escaped = re.escape(victim_name)
    pattern = re.compile(r"(\s" + escaped + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    changed, count = pattern.subn(lambda match: f"{match.group(1)}.SI({new_net})", text, count=1)
    if count != 1:
        sys.exit(f"scan shift: pin SI of {victim_name} not found in the text")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"// Copy of {args.netlist} written by scripts/scan_shift.py break: SI of\n"
                   f"// {victim_name} joined to the scan input of {source_name}\n" + changed)
    print(f"scan shift: chain {args.chain}, flop {args.position} ({victim_name}) now skips "
          f"{source_name}; copy in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--block", required=True)
    common.add_argument("--netlist", required=True)
    common.add_argument("--chains", required=True, help="the level's stitch report")
    common.add_argument("--partition", action="append", default=[],
                        help="MODULE=NETLIST,REPORT of a partition placed in the level")
    common.add_argument("--cells", required=True, help="cell models")
    common.add_argument("--model", action="append", default=[], help="macro models")
    common.add_argument("--define", action="append", default=[])
    common.add_argument("--out", required=True, help="run: folder of the results; break: the copy")

    commands.add_parser("run", parents=[common], help="trace the chains and flush them in simulation")
    break_parser = commands.add_parser("break", parents=[common],
                                       help="write a netlist copy with one chain broken")
    break_parser.add_argument("--chain", type=int, default=0)
    break_parser.add_argument("--position", type=int, default=100)

    args = parser.parse_args()
    if not args.netlist or not pathlib.Path(args.netlist).is_file():
        sys.exit(f"scan shift: no netlist {args.netlist!r}")
    sys.exit(run(args) if args.command == "run" else break_chain(args))


if __name__ == "__main__":
    main()
