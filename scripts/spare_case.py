#!/usr/bin/env python3
# ============================================================================
# spare_case.py : faulty spare cells in a copy of a placed DEF
# ============================================================================

import argparse
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

CASES = ["group_removed", "reach_lost", "output_loaded", "resized", "moved", "tie_crossed",
         "enable_moved", "gated_clock", "axi_in_clk_chain", "unlisted_input"]
LIST_CASES = ["list_spare_dropped", "list_pin_dropped"]


# ----------------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------------
# Components and nets are kept as statements, and only the changed ones are
# written anew.

def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.split()[:1] == [name])
    end = next(i for i in range(start, len(lines)) if lines[i].split() == ["END", name])
    statements, current = [], []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("".join(current))
            current = []
    return start, end, statements


class Layout:
    def __init__(self, path):
        self.lines = Path(path).read_text().splitlines(keepends=True)
        _, _, statements = section(self.lines, "COMPONENTS")
        self.components = {s.split()[1]: s for s in statements}
        _, _, statements = section(self.lines, "NETS")
        self.nets = {}
        self.net_of = {}
        for text in statements:
            words = text.split()
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = {"connections": connections, "rest": words[index:], "text": text}
            for connection in connections:
                self.net_of[connection] = words[1]

    def master(self, inst):
        return self.components[inst].split()[2]

    def set_component(self, inst, old, new):
        self.components[inst] = self.components[inst].replace(old, new, 1)

    def disconnect(self, inst, pin):
        net = self.net_of.pop((inst, pin), None)
        if net is not None:
            self.nets[net]["connections"].remove((inst, pin))
            self.nets[net]["text"] = None
        return net

    def connect(self, net, inst, pin):
        self.disconnect(inst, pin)
        entry = self.nets.setdefault(net, {"connections": [], "rest": ["+", "USE", "SIGNAL", ";"], "text": None})
        entry["connections"].append((inst, pin))
        entry["text"] = None
        self.net_of[(inst, pin)] = net

    # One net takes the other's connections; a net with a port keeps its name
    def merge(self, first, second):
        if first is None or second is None or first == second:
            return
        keep, drop = (second, first) if any(i == "PIN" for i, _ in self.nets[second]["connections"]) else (first, second)
        for inst, pin in list(self.nets[drop]["connections"]):
            self.connect(keep, inst, pin)
        del self.nets[drop]

    def remove(self, inst):
        del self.components[inst]
        for inst_pin in [key for key in self.net_of if key[0] == inst]:
            self.disconnect(*inst_pin)

    def write(self, path):
        for name in [n for n, net in self.nets.items() if not net["connections"]]:
            del self.nets[name]
        out = []
        start, end, _ = section(self.lines, "COMPONENTS")
        out += self.lines[:start] + [f"COMPONENTS {len(self.components)} ;\n"] + list(self.components.values())
        net_start, net_end, _ = section(self.lines, "NETS")
        out += self.lines[end:net_start] + [f"NETS {len(self.nets)} ;\n"]
        for name, net in self.nets.items():
            if net["text"] is not None:
                out.append(net["text"])
            else:
                links = " ".join(f"( {inst} {pin} )" for inst, pin in net["connections"])
                out.append(f"    - {name} {links} {' '.join(net['rest'])}\n")
        out += self.lines[net_end:]
        Path(path).write_text("".join(out))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Worst distance from a gate to the nearest group, with each group left out
# in turn beside those already gone
def reach_without(design, masters, gone=()):
    centres = {}
    for group, cells in floorplan.spare_groups(design).items():
        if group in gone:
            continue
        boxes = [floorplan.box_of(c, masters) for _, c in cells]
        centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    worst = {group: 0.0 for group in centres}
    for name, component in design.components.items():
        if not floorplan.reach_gate(name, component, masters):
            continue
        box = floorplan.box_of(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        ranked = sorted((math.hypot(x - cx, y - cy), g) for g, (cx, cy) in centres.items())
        for group in worst:
            distance = ranked[1][0] if ranked[0][1] == group else ranked[0][0]
            worst[group] = max(worst[group], distance)
    return worst


# The group's scan flops leave their chains, which are joined again around them
def remove_group(layout, record, group):
    members = [name for name, spare in record.items() if spare["group"] == group]
    for flop in [name for name in members if floorplan.SCAN_FLOP.match(record[name]["cell"])]:
        scan_in = layout.disconnect(flop, "SI")
        scan_out = layout.disconnect(flop, "QN")
        layout.merge(scan_in, scan_out)
    for name in members:
        layout.remove(name)


def chains_by_flop(design, masters, targets):
    netlist = floorplan.Netlist(design, masters)
    member = {}
    lengths = {}
    chain = 0
    for clock, count in targets["chains"].items():
        for _ in range(count):
            flops, _ = floorplan.trace_chain(netlist, floorplan.port_net(design, f"scan_in[{chain}]"), f"scan_out[{chain}]")
            for flop in flops:
                member[flop] = chain
            lengths[chain] = (clock, flops)
            chain += 1
    return member, lengths


# First spare pin that the list puts on a net of the start
def first_on_existing_net(listing):
    for (inst, pin), net in listing.pins.items():
        if not net.startswith("@") and not floorplan.NEW_NET.match(net):
            return inst, net
    raise SystemExit(f"spare_case: {listing.path} connects no spare to an existing net")


def make_case(case, layout, design, masters, targets, record, listing=None):
    groups = sorted({spare["group"] for spare in record.values()})
    first, second = f"spare_g{groups[0]}", f"spare_g{groups[-1]}"

    if case == "group_removed":
        worst = reach_without(design, masters)
        group = min(groups, key=lambda g: (worst[g], g))
        remove_group(layout, record, group)
        return f"group g{group} removed, worst distance then {worst[group]:.2f} um"

    if case == "reach_lost":
        # Groups go, the most missed first, until a gate lies beyond the target
        gone = []
        while len(gone) < 4:
            worst = reach_without(design, masters, gone)
            group = max(worst, key=lambda g: (worst[g], -g))
            gone.append(group)
            if worst[group] > targets["spare_reach_um"]:
                break
        for group in gone:
            remove_group(layout, record, group)
        return f"groups {' '.join(f'g{g}' for g in gone)} removed, worst distance then {worst[group]:.2f} um"

    if case == "output_loaded":
        # An input of a logic gate moves to the spare NAND's output, as an ECO would connect it
        for net, entry in layout.nets.items():
            loads = [(i, p) for i, p in entry["connections"] if i != "PIN" and p == "A"
                     and not floorplan.SPARE_NAME.match(i)
                     and layout.master(i).startswith(("NAND", "NOR", "AND", "OR", "XOR", "XNOR", "AO", "OA"))]
            if loads and len(entry["connections"]) >= 3 and not net.startswith("spare_"):
                layout.connect(f"{first}_nand0_load", f"{first}_nand0", "Y")
                layout.connect(f"{first}_nand0_load", *loads[0])
                return f"{first}_nand0 Y drives {loads[0][0]} {loads[0][1]}, taken from {net}"
        raise SystemExit("spare_case: no logic input to move")

    if case == "resized":
        master = layout.master(f"{first}_nand0")
        layout.set_component(f"{first}_nand0", master, master.replace(floorplan.SPARE_FLAVOUR, "_ASAP7_75t_SL"))
        return f"{first}_nand0 swapped to SLVT"

    if case == "moved":
        component = design.components[f"{first}_sdf1"]
        old = f"( {round(component['x'] * design.units)} {round(component['y'] * design.units)} )"
        new = f"( {round(component['x'] * design.units) + 54} {round(component['y'] * design.units)} )"
        layout.set_component(f"{first}_sdf1", old, new)
        return f"{first}_sdf1 one site east"

    if case == "tie_crossed":
        layout.connect(f"{second}_low", f"{first}_sdf0", "D")
        return f"{first}_sdf0 D on {second}_low"

    if case == "enable_moved":
        net = floorplan.port_net(design, "test_mode")
        layout.connect(net, "PIN", "test_mode")
        layout.connect(net, f"{first}_sdf0", "SE")
        return f"{first}_sdf0 SE on {net}"

    if case == "gated_clock":
        # A clock gate of the spare's own clock, so that only the gate tells it apart
        netlist = floorplan.Netlist(design, masters)
        clock = record[f"{first}_sdf0"]["clock"]
        gate = next((n for n, c in sorted(design.components.items()) if c["master"].startswith("ICG")
                     and (n, "GCLK") in layout.net_of and netlist.clock_of(netlist.pins_of[n].get("CLK")) == clock), None)
        if gate is None:
            raise SystemExit(f"spare_case: no clock gate on {clock} with a gated clock net")
        layout.connect(layout.net_of[(gate, "GCLK")], f"{first}_sdf0", "CLK")
        return f"{first}_sdf0 CLK behind {gate}"

    if case == "axi_in_clk_chain":
        spare = next((n for n, s in sorted(record.items()) if s["clock"] == "axi_clk"), None)
        if spare is None or "axi_clk" not in design.pins:
            raise SystemExit("spare_case: no axi_clk spare flop")
        member, chains = chains_by_flop(design, masters, targets)

        # Into the shortest clk chain, after its middle flop, so that the chains stay balanced
        chain = min((c for c, (clock, _) in chains.items() if clock == "clk"), key=lambda c: (len(chains[c][1]), c))
        flops = chains[chain][1]
        before, after = flops[len(flops) // 2 - 1], flops[len(flops) // 2]
        if layout.net_of.get((after, "SI")) != layout.net_of.get((before, "QN")):
            raise SystemExit(f"spare_case: {before} and {after} are not linked directly")
        layout.merge(layout.disconnect(spare, "SI"), layout.disconnect(spare, "QN"))
        link = layout.net_of[(before, "QN")]
        layout.connect(f"{spare}_case_q", spare, "QN")
        layout.connect(f"{spare}_case_q", after, "SI")
        layout.connect(link, spare, "SI")
        return f"{spare} moved from chain {member.get(spare)} into chain {chain} after {before}"

    if case == "unlisted_input":
        # An unused gate of a used group takes an input off its tie onto a
        # signal that the list already uses, so that only the tie check sees it
        inst, net = first_on_existing_net(listing)
        group = record[inst]["group"]
        used = {name for name, _ in listing.pins}
        spare = next((n for n, s in sorted(record.items()) if s["group"] == group and n not in used
                      and floorplan.spare_kind(s["cell"]) == "gate"), None)
        if spare is None:
            raise SystemExit(f"spare_case: group g{group} has no unused gate")
        pin = sorted(masters[layout.master(spare)].inputs - floorplan.SUPPLY_PINS)[0]
        tie = layout.net_of.get((spare, pin))
        layout.connect(net, spare, pin)
        return f"{spare} {pin} moved from {tie} to {net}"

    raise SystemExit(f"spare_case: unknown case {case}")


# ----------------------------------------------------------------------------
# Faulty copies of a connection list
# ----------------------------------------------------------------------------

def make_list_case(case, listing, lines):
    if case == "list_spare_dropped":
        # The spare on the last connect line
        spare = next(words[1] for words in reversed([line.split() for line in lines])
                     if words[:1] == ["connect"])
        kept = [line for line in lines if line.split()[:2] not in (["connect", spare], ["register", spare])]
        return kept, f"every line of {spare} removed"

    if case == "list_pin_dropped":
        # The first spare pin on a net of the start, which then must be tied
        for index, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["connect"] and not words[3].startswith("@") and not floorplan.NEW_NET.match(words[3]):
                return lines[:index] + lines[index + 1:], f"line '{line.strip()}' removed"
        raise SystemExit(f"spare_case: {listing.path} connects no spare to an existing net")

    raise SystemExit(f"spare_case: unknown case {case}")


def main():
    parser = argparse.ArgumentParser(prog="scripts/spare_case.py")
    parser.add_argument("case", choices=CASES + LIST_CASES)
    parser.add_argument("--block", required=True, choices=sorted(floorplan.TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--spares", metavar="RECORD", required=True)
    parser.add_argument("--connections", metavar="LIST", help="connection list of a metal-only ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.case in ("unlisted_input", *LIST_CASES) and not args.connections:
        parser.error(f"{args.case} needs --connections")
    listing = floorplan.read_connections(args.connections) if args.connections else None

    if args.case in LIST_CASES:
        lines = Path(args.connections).read_text().splitlines(keepends=True)
        kept, change = make_list_case(args.case, listing, lines)
        if len(kept) == len(lines):
            raise SystemExit(f"spare_case {args.case}: nothing removed from {args.connections}")
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(f"# generated by scripts/spare_case.py {args.case} from {args.connections}\n"
                                  + "".join(kept))
        print(f"spare_case {args.case}: {change}, written to {args.out}")
        return 0

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    config = floorplan.read_config(args.config, platform)
    masters = {}
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    for lef in lefs + config.get("ADDITIONAL_LEFS", "").split():
        floorplan.read_lef(lef, masters)
    design = floorplan.read_def(args.def_file)
    record = floorplan.read_spare_record(args.spares)
    if not record:
        raise SystemExit(f"spare_case: {args.spares} lists no spare cell")

    layout = Layout(args.def_file)
    change = make_case(args.case, layout, design, masters, floorplan.TARGETS[args.block], record, listing)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out)
    print(f"spare_case {args.case}: {change}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
