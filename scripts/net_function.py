#!/usr/bin/env python3
# ============================================================================
# net_function.py : logic function of nets in a gate-level netlist
# ============================================================================
"""Find or check nets of a flat ASAP7 netlist by their logic function.

Every flop output, macro output and input port is a free variable. A flop
holds its register's value and drives its complement on QN, so register R
reads as the complement of the QN net of the flop whose name starts with R.
A target is a Python expression over register names in braces, for example
"{u_reg_file.cmd_stop} & ~{u_capture_ctrl.state[0]}". Nets are first matched
on random patterns, then proved by evaluating every value of their support.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

PATTERNS = 4096
MAX_SUPPORT = 22
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


class FunctionError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_functions(paths):
    """Output pin functions of every cell, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\bdirection\s*:\s*"?(\w+)', body, re.S):
                if pin.group(3) != "output":
                    continue
                tail = body[pin.end():pin.end() + 4000]
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', tail)
                if function:
                    outputs[pin.group(1)] = python_expression(function.group(1))
            if outputs:
                functions[name] = outputs
    return functions


def python_expression(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    return compile(text.strip(), "<liberty>", "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = Path(path).read_text()
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            inputs.add(name)
        else:
            inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: clean(net) for pin, net in CONNECTION.findall(body)})
    return inputs, cells


def clean(net):
    net = net.strip().lstrip("\\").strip()
    return net


# ----------------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------------

class Circuit:
    def __init__(self, inputs, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.free = set(inputs)
        self.flop_of = {}
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            if SEQUENTIAL.match(master) or not outputs:
                for pin, net in pins.items():
                    if pin in ("QN", "Q", "GCLK") or (not outputs and pin in ("Y", "H", "L") and net):
                        self.free.add(net)
                if pin_of(pins, "QN"):
                    self.flop_of[name] = pins["QN"]
                continue
            for pin in outputs:
                if pin in pins:
                    self.driver[pins[pin]] = name
        # Macro and partition outputs, in buses too, are free
        connected = {net for _, pins in cells.values() for bus in pins.values() for net in split_bus(bus)}
        self.free |= {net for net in connected if net not in self.driver}
        for name, (master, pins) in cells.items():
            if master.startswith("TIEHI"):
                self.constant(pins.get("H"), True)
            elif master.startswith("TIELO"):
                self.constant(pins.get("L"), False)

    def constant(self, net, value):
        if net:
            self.free.discard(net)
            self.driver[net] = ("constant", value)

    def register_net(self, register):
        """QN net of the flop of an RTL register name."""
        matches = [name for name in self.flop_of if name == register or name.startswith(register + "$")]
        if len(matches) != 1:
            raise FunctionError(f"register {register}: {len(matches)} flops match")
        return self.flop_of[matches[0]]

    def support(self, net):
        seen, leaves, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                leaves.add(current)
            elif isinstance(driver, tuple):
                continue
            else:
                master, pins = self.cells[driver]
                stack.extend(net for pin, net in pins.items() if pin not in self.functions[master])
        return leaves

    def evaluate(self, nets, values, width):
        """Values of nets, given a value for every leaf they read."""
        mask = (1 << width) - 1
        cache = dict(values)

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    raise FunctionError(f"net {current} has no value")
                if isinstance(driver, tuple):
                    cache[current] = mask if driver[1] else 0
                    stack.pop()
                    continue
                master, pins = self.cells[driver]
                missing = [n for p, n in pins.items() if p not in self.functions[master] and n not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {p: cache[n] for p, n in pins.items() if p not in self.functions[master]}
                for pin, code in self.functions[master].items():
                    if pin in pins:
                        cache[pins[pin]] = eval(code, {}, {"pins": inputs}) & mask
                stack.pop()
            return cache[net]

        return {net: value(net) for net in nets}


def split_bus(text):
    return [clean(net) for net in text.strip("{} ").split(",") if net.strip()]


def pin_of(pins, name):
    return pins.get(name)


def target_leaves(circuit, expression):
    registers = re.findall(r"\{([^}]+)\}", expression)
    return {register: circuit.register_net(register) for register in registers}


def target_value(expression, registers, values, mask):
    """Register R is the complement of its flop's QN net."""
    names = {}
    code = expression
    for index, (register, net) in enumerate(registers.items()):
        names[f"r{index}"] = (~values[net]) & mask
        code = code.replace("{" + register + "}", f"r{index}")
    return eval(code, {}, names) & mask


def prove(circuit, net, expression, registers, polarity):
    """Exhaustive comparison over the union of both supports."""
    leaves = sorted(circuit.support(net) | set(registers.values()))
    if len(leaves) > MAX_SUPPORT:
        return f"support of {len(leaves)} leaves, over {MAX_SUPPORT}: not proved"
    width = 1 << len(leaves)
    values = {}
    for index, leaf in enumerate(leaves):
        pattern = 0
        for row in range(width):
            if row >> index & 1:
                pattern |= 1 << row
        values[leaf] = pattern
    mask = (1 << width) - 1
    got = circuit.evaluate([net], values, width)[net]
    want = target_value(expression, registers, values, mask)
    if polarity == "complement":
        want = ~want & mask
    return "proved" if got == want else "differs"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--find", action="append", default=[], metavar="NAME=EXPRESSION",
                        help="list nets equal to the expression or its complement")
    parser.add_argument("--check", action="append", default=[], metavar="NET=EXPRESSION",
                        help="prove that a net equals the expression (~ in front for its complement)")
    parser.add_argument("--connections", help="prove every 'net NAME EXPRESSION' line of a connection list")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        circuit = Circuit(*read_netlist(args.netlist), read_functions(args.liberty))
        failed = False
        randomizer = random.Random(args.seed)
        mask = (1 << PATTERNS) - 1
        values = {leaf: randomizer.getrandbits(PATTERNS) for leaf in circuit.free}

        if args.find:
            every = circuit.evaluate(sorted(circuit.driver), values, PATTERNS)
            every.update(values)
            by_value = defaultdict(list)
            for net, value in every.items():
                by_value[value].append(net)
            for item in args.find:
                name, expression = item.split("=", 1)
                registers = target_leaves(circuit, expression)
                want = target_value(expression, registers, values, mask)
                found = [(net, "equal") for net in by_value.get(want, [])]
                found += [(net, "complement") for net in by_value.get(~want & mask, [])]
                # A rare target matches many nets on random patterns, so only
                # nets that read no leaf outside the target's are proved
                leaves = set(registers.values())
                found = [(net, polarity) for net, polarity in found if circuit.support(net) <= leaves]
                proved = [(net, polarity) for net, polarity in found
                          if prove(circuit, net, expression, registers, polarity) == "proved"]
                print(f"{name}: {len(proved)} nets")
                for net, polarity in proved[:12]:
                    print(f"  {net:<24} {polarity:<10} proved")

        checks = list(args.check)
        if args.connections:
            lines = [line.split(None, 2) for line in Path(args.connections).read_text().splitlines()
                     if line.startswith("net ")]
            if not lines:
                raise FunctionError(f"{args.connections} holds no net line")
            checks += [f"{name}={expression}" for _, name, expression in lines]
        for item in checks:
            net, expression = item.split("=", 1)
            polarity = "equal"
            if net.startswith("~"):
                net, polarity = net[1:], "complement"
            registers = target_leaves(circuit, expression)
            result = prove(circuit, net, expression, registers, polarity)
            print(f"{net:<24} {polarity:<10} {result}")
            failed |= result != "proved"
        return 1 if failed else 0
    except (FunctionError, OSError) as error:
        print(f"net_function: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
