#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LANES = ["xi", "xq", "yi", "yq"]
ASYNC_FLOP = re.compile(r"^DFFASRHQN")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Contents of one spare group, all LVT
SPARE_NAME = re.compile(r"^spare_g(\d+)_[a-z]+\d+$")
SPARE_FLAVOUR = "_ASAP7_75t_L"
SPARE_GROUP = {"INVx2": 2, "BUFx4": 1, "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 1, "OR2x2": 1, "XOR2x1": 1,
               "AO22x1": 1, "OA22x2": 1, "SDFHx1": 2, "TIELOx1": 1, "TIEHIx1": 1}
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# Targets of each level
TARGETS = {
    "dpd_lane": {
        "utilization_pct": 53.0,
        "utilization_low": 51.5,      # rounding of the core side
        "utilization_high": 60.0,     # repair buffers added after the floorplan
        "aspect_tolerance": 0.01,
        "top_layer": "M6",
        "pin_layers": {"M4", "M6"},
        "supply_pin_layer": "M6",
        "chains": {"clk": 4},
        "spare_reach_um": 25.0,
    },
    "dpd_ident": {
        "aspect": 2.0,
        "aspect_tolerance": 0.001,
        "top_layer": "M7",
        "supply_layers": {"M8", "M9"},
        "channel_max_um": 12.0,
        "memory_pitch_min_um": 50.0,
        "chains": {"clk": 3, "axi_clk": 1},
        "spare_reach_um": 25.0,
    },
}


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_config(path, platform):
    text = Path(path).read_text().replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            value = match.group(2).replace("$(PLATFORM_DIR)", platform)
            values[match.group(1)] = " ".join(value.split())
    return values


# ----------------------------------------------------------------------------
# LEF: sizes, classes and pin directions
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.outputs = set()
        self.inputs = set()


def read_lef(path, masters):
    master = None
    pin = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = Master(words[1])
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master.width = float(words[1])
            master.height = float(words[3])
        elif words[0] == "CLASS" and pin is None:
            master.kind = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            (master.outputs if words[1] == "OUTPUT" else master.inputs).add(pin)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == master.name:
                master = None


# ----------------------------------------------------------------------------
# DEF: outline, rows, components, pins, blockages, nets, supply wires
# ----------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.supply_layers = defaultdict(set)


# Statements end with ";", but a section's END line has none. A line that
# ends one statement or none is taken whole, because a routed top's DEF has
# over a million lines.
def statements(lines):
    words = []
    for line in lines:
        parts = line.split()
        if (words[0] if words else parts[0] if parts else "") != "END":
            ends = parts.count(";")
            if ends == 0:
                words += parts
                continue
            if ends == 1 and parts[-1] == ";":
                yield words + parts
                words = []
                continue
        for word in parts:
            words.append(word)
            if word == ";" or (len(words) == 2 and words[0] == "END"):
                yield words
                words = []


def read_def(path):
    design = Design()
    section = None
    current = None
    with open(path, errors="replace") as text:
        for words in statements(text):
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design.units = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(w) / design.units for w in words if re.match(r"^-?\d+$", w)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    site = words[2]
                    x, y = float(words[3]) / design.units, float(words[4]) / design.units
                    count_x = int(words[words.index("DO") + 1])
                    count_y = int(words[words.index("DO") + 3])
                    step_x = float(words[words.index("STEP") + 1]) / design.units
                    step_y = float(words[words.index("STEP") + 2]) / design.units
                    design.rows.append((x, y, x + count_x * max(step_x, 0.054), y + max(count_y, 1) * 0.27, site))
                elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                read_component(design, words)
            elif section == "PINS":
                read_pin(design, words)
            elif section == "BLOCKAGES":
                read_blockage(design, words)
            elif section == "NETS":
                read_net(design, words)
            elif section == "SPECIALNETS":
                read_special(design, words)
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    status, x, y, orient = None, None, None, None
    for key in ("PLACED", "FIXED", "COVER"):
        if key in words:
            at = words.index(key)
            status = key
            x = float(words[at + 2]) / design.units
            y = float(words[at + 3]) / design.units
            orient = words[at + 5]
    design.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}


def read_pin(design, words):
    pin = {"name": words[1], "net": None, "direction": None, "use": "SIGNAL", "layers": [],
           "x": None, "y": None, "rects": []}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            pin["layers"].append(words[index + 1])
            numbers = [float(w) / design.units for w in words[index + 2:index + 12] if re.match(r"^-?\d+$", w)]
            pin["rects"].append(numbers[:4])
        elif word in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
            pin["x"] = float(words[index + 2]) / design.units
            pin["y"] = float(words[index + 3]) / design.units
            pin["orient"] = words[index + 5]
        index += 1
    design.pins.setdefault(pin["name"], []).append(pin)


def read_blockage(design, words):
    if words[1] != "PLACEMENT":
        return
    numbers = [float(w) / design.units for w in words if re.match(r"^-?\d+$", w)]
    kind = "soft" if "SOFT" in words else ("partial" if "PARTIAL" in words else "hard")
    for index in range(0, len(numbers) - 3, 4):
        design.blockages.append((kind, tuple(numbers[index:index + 4])))


def read_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    design.nets[name] = connections


def read_special(design, words):
    name = words[1]
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and words[index + 1] in LAYERS:
            design.supply_layers[name].add(words[index + 1])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, passed, name, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        self.lines.append(f"NOTE  {name:<28} {detail}")


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master.width, master.height
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_of(design):
    if not design.rows:
        raise SystemExit("check_floorplan: the DEF has no rows")
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))


def check_outline(design, masters, targets, config, report):
    llx, lly, urx, ury = design.die
    width, height = urx - llx, ury - lly
    core = core_of(design)
    if "aspect" in targets:
        aspect = height / width
        report.item(abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"] * targets["aspect"],
                    "outline 2:1, long edge west", f"{width:.2f} x {height:.2f} um, height/width {aspect:.4f}")
    else:
        skew = abs(width - height) / max(width, height)
        report.item(skew <= targets["aspect_tolerance"], "outline near square",
                    f"{width:.2f} x {height:.2f} um")

    area = 0.0
    for component in design.components.values():
        master = masters.get(component["master"])
        if master is None:
            report.item(False, "views", f"no LEF for {component['master']}")
            return
        area += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    if "utilization_pct" in targets:
        setting = float(config.get("CORE_UTILIZATION", "nan"))
        report.item(setting == targets["utilization_pct"], "utilization setting",
                    f"CORE_UTILIZATION {config.get('CORE_UTILIZATION')} against {targets['utilization_pct']:.0f}")
        report.item(targets["utilization_low"] <= utilization <= targets["utilization_high"], "utilization",
                    f"{utilization:.1f} % of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                    f"(cells, taps, macros; {targets['utilization_low']}..{targets['utilization_high']})")
    else:
        report.note("utilization", f"{utilization:.1f} % of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")


def check_keepouts(design, masters, config, legal, report):
    halo = float(config["MACRO_HALO"])
    macros = {n: c for n, c in design.components.items() if masters[c["master"]].kind.startswith("BLOCK")}
    cut = []
    for name, component in macros.items():
        zone = grow(box_of(component, masters), halo - 0.001)
        rows = [r for r in design.rows if overlaps(r[:4], zone)]
        if rows:
            cut.append(f"{name}: {len(rows)} rows inside its halo")
    report.item(not cut, "halos cut from the rows", "; ".join(cut) or f"{len(macros)} macros, {halo} um")

    if not legal:
        report.note("cells in halos", "not judged on a global placement")
        return
    inside = []
    zones = [(name, grow(box_of(c, masters), halo - 0.001)) for name, c in macros.items()]
    for name, component in design.components.items():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK") or component["x"] is None:
            continue
        box = box_of(component, masters)
        for macro, zone in zones:
            if overlaps(box, zone):
                inside.append(f"{name} by {macro}")
                break
    report.item(not inside, "cells outside halos", "; ".join(inside[:5]) or "none inside")


def signal_pins(design):
    return {n: p[0] for n, p in design.pins.items() if p[0]["use"] not in ("POWER", "GROUND")}


def pin_edge(pin, die):
    llx, lly, urx, ury = die
    distances = {"west": abs(pin["x"] - llx), "east": abs(pin["x"] - urx),
                 "south": abs(pin["y"] - lly), "north": abs(pin["y"] - ury)}
    return min(distances, key=distances.get) if min(distances.values()) < 0.5 else "inside"


def check_supply_pins(design, layers, report):
    found = {}
    for name, pins in design.pins.items():
        if pins[0]["use"] in ("POWER", "GROUND"):
            found[name] = {layer for pin in pins for layer in pin["layers"]}
    report.item(bool(found) and all(f <= layers for f in found.values()), "supply pins",
                ", ".join(f"{n} on {'/'.join(sorted(f))}" for n, f in sorted(found.items())) or "none")


def lane_pin_group(name):
    if name in ("clk", "rst_n"):
        return "clock"
    if name.startswith("scan_") or name == "test_mode":
        return "scan"
    return name.split("_")[0]


def check_lane_pins(design, targets, config, report):
    pins = signal_pins(design)
    misplaced = [n for n, p in pins.items() if p["x"] is None or pin_edge(p, design.die) != "west"]
    report.item(not misplaced, "signal pins on the west edge",
                f"{len(pins)} pins" + (f"; off it: {' '.join(misplaced[:8])}" if misplaced else ""))
    layers = set(config.get("PIN_LAYERS", "").split())
    wrong = [n for n, p in pins.items() if not set(p["layers"]) <= targets["pin_layers"]]
    report.item(not wrong and layers == targets["pin_layers"], "pin layers",
                f"PIN_LAYERS {' '.join(sorted(layers))}" + (f"; off M4/M6: {' '.join(wrong[:8])}" if wrong else ""))
    order = [lane_pin_group(n) for n, p in sorted(pins.items(), key=lambda item: item[1]["y"] or 0)]
    runs = [g for index, g in enumerate(order) if index == 0 or order[index - 1] != g]
    split = sorted({g for g in runs if runs.count(g) > 1})
    report.item(not split, "pins grouped by interface",
                " ".join(runs) if not split else f"split groups: {' '.join(split)}")


def bus_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_top_pins(design, config, report):
    pins = signal_pins(design)
    edges = defaultdict(list)
    for name, pin in pins.items():
        edges[pin_edge(pin, design.die) if pin["x"] is not None else "unplaced"].append(name)
    west_expected = {f"{bus}[{bit}]" for bus in ("lpb_data", "ref_data", "tex_data") for bit in range(256)}
    west_expected |= {"lpb_valid", "ref_valid", "tex_valid", "tex_ready"}
    west = set(edges["west"])
    report.item(west == west_expected, "west edge: capture and export",
                f"{len(west)} pins" + (f"; missing {len(west_expected - west)}, extra {sorted(west - west_expected)[:5]}"
                                       if west != west_expected else ""))
    north = set(edges["north"])
    others = set(pins) - west_expected
    report.item(north == others, "north edge: AXI, clocks, scan",
                f"{len(north)} pins" + (f"; elsewhere: {sorted(others - north)[:6]}" if north != others else ""))

    ordered = sorted((pins[n] for n in west), key=lambda p: p["y"])
    names = [p["name"] for p in ordered]
    bus_order = [n for n in names if bus_bit(n)[1] is not None]
    expected = [f"{bus}[{bit}]" for bit in range(256) for bus in ("lpb_data", "ref_data", "tex_data")]
    report.item(bus_order == expected, "buses interleaved, bit 0 south",
                "lpb, ref, tex bit by bit" if bus_order == expected else f"first out of order at {next((a for a, b in zip(bus_order, expected) if a != b), '?')}")
    steps = [round(b["y"] - a["y"], 4) for a, b in zip(ordered, ordered[1:])]
    report.item(bool(steps) and max(steps) - min(steps) < 0.002, "even pitch on the west edge",
                f"{min(steps):.3f} to {max(steps):.3f} um over {ordered[-1]['y'] - ordered[0]['y']:.1f} um" if steps else "no pins")
    handshake = [names.index(n) for n in ("lpb_valid", "ref_valid", "tex_valid", "tex_ready") if n in names]
    report.note("valid and ready pins", f"at positions {handshake} of {len(names)} on the west edge")
    layers = set(config.get("PIN_LAYERS", "").split()) | set(config.get("NORTH_PIN_LAYERS", "").split())
    wrong = [n for n, p in pins.items() if not set(p["layers"]) <= layers]
    report.item(not wrong, "pin layers", f"{' '.join(sorted(layers))}" + (f"; others: {wrong[:5]}" if wrong else ""))


def check_lane_macros(design, masters, report):
    core = core_of(design)
    centre_x = (core[0] + core[2]) / 2
    found = {}
    for name, component in design.components.items():
        if masters[component["master"]].kind.startswith("BLOCK"):
            found[name] = component
    ref = [n for n in found if "u_ref_mem" in n]
    taps = [n for n in found if "u_tap_mem" in n]
    if len(ref) != 1 or len(taps) != 2:
        report.item(False, "memories", f"found {sorted(found)}")
        return
    box = box_of(found[ref[0]], masters)
    corner = core[2] - box[2] < 0.5 and core[3] - box[3] < 2.5
    report.item(found[ref[0]]["orient"] == "N" and corner, "reference memory north-east",
                f"{found[ref[0]]['orient']} at {box[0]:.2f} {box[1]:.2f} (N in the corner: pins west)")
    for name in sorted(taps):
        component = found[name]
        box = box_of(component, masters)
        west = (box[0] + box[2]) / 2 < centre_x
        report.item(component["orient"] == "FN" and west, f"tap memory {name.split('.')[0]}",
                    f"{component['orient']} at {box[0]:.2f} {box[1]:.2f} (FN west of centre: pins east)")
    for name, component in found.items():
        report.item(component["status"] in ("FIXED", "COVER"), f"fixed {name.split('.')[0]}", component["status"] or "unplaced")

    # A band at partial density along each pin edge, for hold buffers
    bands = [b for kind, b in design.blockages if kind == "partial"]
    missing = []
    for name, component in found.items():
        box = box_of(component, masters)
        east = component["orient"] == "FN"
        beside = [b for b in bands if b[1] < box[3] and box[1] < b[3]
                  and (b[0] >= box[2] if east else b[2] <= box[0])]
        if not beside:
            missing.append(name.split(".")[0])
    report.item(not missing, "pin-side bands", f"missing at {' '.join(missing)}" if missing else f"{len(found)} memories")


def check_top_macros(design, masters, config, targets, report, filled):
    core = core_of(design)
    lanes = []
    for lane in LANES:
        names = [n for n in design.components if n.endswith(f"u_lane_{lane}")]
        if len(names) != 1:
            report.item(False, "partitions", f"u_lane_{lane}: {names}")
            return
        lanes.append((lane, design.components[names[0]]))
    boxes = [box_of(c, masters) for _, c in lanes]
    report.item(all(c["orient"] == "N" for _, c in lanes) and len({round(b[0], 3) for b in boxes}) == 1,
                "partitions in one column, R0", f"x {boxes[0][0]:.2f} um")
    report.item(core[2] - boxes[0][2] < 0.5, "column on the east side", f"{core[2] - boxes[0][2]:.3f} um from the core edge")
    descending = all(boxes[i][1] > boxes[i + 1][1] for i in range(3))
    report.item(descending, "order XI north to YQ south", " ".join(f"{l}:{b[1]:.1f}" for (l, _), b in zip(lanes, boxes)))
    channels = [boxes[i][1] - boxes[i + 1][3] for i in range(3)]
    report.item(all(0 < c <= targets["channel_max_um"] + 1e-6 for c in channels), "channels",
                " ".join(f"{c:.3f}" for c in channels) + f" um, at most {targets['channel_max_um']}")
    soft = [b for kind, b in design.blockages if kind == "soft"]
    covered = sum(1 for i in range(3) if any(overlaps(b, (boxes[i][0], boxes[i + 1][3], boxes[i][2], boxes[i][1])) for b in soft))
    if filled:
        report.note("soft blockages in channels", f"{covered} of 3 channels, since the fill stage removes them")
    else:
        report.item(covered == 3, "soft blockages in channels", f"{covered} of 3 channels")

    memories = sorted((box_of(c, masters), c, n) for n, c in design.components.items() if c["master"] == "fakeram_256x64")
    report.item(len(memories) == 4, "loopback memories", f"{len(memories)} found")
    if len(memories) == 4:
        pitches = [(memories[i + 1][0][1] + memories[i + 1][0][3]) / 2 - (memories[i][0][1] + memories[i][0][3]) / 2 for i in range(3)]
        gaps = [memories[i + 1][0][1] - memories[i][0][3] for i in range(3)]
        report.item(min(pitches) >= targets["memory_pitch_min_um"], "memories in separate bump rows",
                    f"pitch {min(pitches):.1f} um, gap {min(gaps):.1f} um, at least {targets['memory_pitch_min_um']} apart")
        in_strip = all(m[0][2] < boxes[0][0] for m in memories)
        report.item(in_strip and all(m[1]["orient"] == "FN" for m in memories), "memories in the strip, pins east",
                    " ".join(m[1]["orient"] for m in memories))


def check_layers(design, targets, config, report):
    top = config.get("MAX_ROUTING_LAYER", "")
    report.item(top == targets["top_layer"] and layer_index(config.get("MIN_ROUTING_LAYER", "M1")) >= 0,
                "routing layers", f"{config.get('MIN_ROUTING_LAYER')} to {top}, limit {targets['top_layer']}")
    high = [n for n, p in signal_pins(design).items() if any(layer_index(l) > layer_index(targets["top_layer"]) for l in p["layers"])]
    report.item(not high, "signal pins within the layers", f"{len(high)} above {targets['top_layer']}")
    used = set().union(*design.supply_layers.values()) if design.supply_layers else set()
    if "supply_layers" in targets:
        report.item(targets["supply_layers"] <= used, "grid reaches M8 and M9", " ".join(sorted(used, key=layer_index)))
    else:
        above = [l for l in used if layer_index(l) > layer_index(targets["top_layer"])]
        report.item(not above, "grid within the layers", " ".join(sorted(used, key=layer_index)))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins_of = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    port = design.pins.get(pin, [{}])[0]
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pins_of[inst][pin] = net
                master = masters.get(design.components.get(inst, {}).get("master"))
                if master is not None and pin in master.outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design.components[inst]["master"]

    def clock_of(self, net, depth=0):
        driver = self.driver.get(net)
        if driver is None or depth > 64:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        master = self.masters[self.master(inst)]
        if self.master(inst).startswith("ICG"):
            return self.clock_of(self.pins_of[inst].get("CLK"), depth + 1)
        inputs = [self.pins_of[inst][p] for p in master.inputs if p in self.pins_of[inst]]
        return self.clock_of(inputs[0], depth + 1) if len(inputs) == 1 else None

    def follows_synchronizer(self, flop):
        frontier = [self.pins_of[flop].get("D")]
        for _ in range(2):
            following = []
            for net in frontier:
                driver = self.driver.get(net)
                if driver is None or driver[0] == "PIN":
                    continue
                if ASYNC_FLOP.match(self.master(driver[0])):
                    return True
                master = self.masters[self.master(driver[0])]
                following += [self.pins_of[driver[0]][p] for p in master.inputs if p in self.pins_of[driver[0]]]
            frontier = following
        return False


# Loads that a net reaches through buffers and inverters, other than the
# pins in skip
def terminals(netlist, net, skip=frozenset()):
    found = set()
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if (inst, pin) in skip:
                continue
            if inst != "PIN" and BUFFER.match(netlist.master(inst)):
                pending += [n for p, n in netlist.pins_of[inst].items()
                            if p in netlist.masters[netlist.master(inst)].outputs]
            else:
                found.add((inst, pin))
    return found


def reach(netlist, net):
    found = terminals(netlist, net)
    return sorted(inst for inst, pin in found if pin == "SI"), {pin for inst, pin in found if inst == "PIN"}


def trace_chain(netlist, start_net, end_port):
    flops = []
    net = start_net
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        scan_loads, ports = reach(netlist, net)
        if not scan_loads:
            return flops, end_port in ports
        if len(scan_loads) != 1:
            return flops, False
        flops.append(scan_loads[0])
        net = netlist.pins_of[scan_loads[0]].get("QN")
    return flops, False


def port_net(design, name):
    pins = design.pins.get(name)
    return pins[0]["net"] if pins else None


def check_chains(design, masters, targets, block, report):
    netlist = Netlist(design, masters)
    scan = {n for n, c in design.components.items() if SCAN_FLOP.match(c["master"])}
    plain = [n for n, c in design.components.items()
             if PLAIN_FLOP.match(c["master"]) and not ASYNC_FLOP.match(c["master"])]
    asynchronous = {n for n, c in design.components.items() if ASYNC_FLOP.match(c["master"])}
    report.item(not plain, "every flop a scan flop",
                f"{len(scan)} scan flops, {len(asynchronous)} synchronizer stages" + (f"; plain: {plain[:4]}" if plain else ""))

    stitched = defaultdict(int)
    lengths = defaultdict(list)
    chain = 0
    for clock, count in targets["chains"].items():
        for _ in range(count):
            flops, closed = trace_chain(netlist, port_net(design, f"scan_in[{chain}]"), f"scan_out[{chain}]")
            clocks = {netlist.clock_of(netlist.pins_of[f].get("CLK")) for f in flops}
            ends_on_sync = bool(flops) and netlist.follows_synchronizer(flops[-1])
            passed = closed and bool(flops) and clocks == {clock} and not ends_on_sync
            report.item(passed, f"chain {chain}",
                        f"{len(flops)} flops on {'/'.join(sorted(str(c) for c in clocks)) or '-'}"
                        + ("" if closed else ", not closed to its scan_out")
                        + (", ends behind a synchronizer" if ends_on_sync else ""))
            for flop in flops:
                stitched[flop] += 1
            lengths[clock].append(len(flops))
            chain += 1
    report.item(all(max(n) - min(n) <= 1 for n in lengths.values()), "chains balanced by clock",
                "; ".join(f"{c}: {' '.join(str(x) for x in n)}" for c, n in lengths.items()))
    missing = sorted(scan - set(stitched))
    twice = sorted(f for f, n in stitched.items() if n > 1)
    report.item(not missing and not twice and not (set(stitched) & asynchronous), "scan flops stitched once",
                f"{len(stitched)} of {len(scan)}" + (f"; left out {missing[:3]}" if missing else "")
                + (f"; twice {twice[:3]}" if twice else ""))

    if block == "dpd_ident":
        broken = []
        for index, lane in enumerate(LANES):
            name = next((n for n in design.components if n.endswith(f"u_lane_{lane}")), None)
            for part in range(4):
                top_chain = 4 + 4 * index + part
                into = terminals(netlist, port_net(design, f"scan_in[{top_chain}]"))
                out = terminals(netlist, netlist.pins_of[name].get(f"scan_out[{part}]"))
                if (name, f"scan_in[{part}]") not in into or ("PIN", f"scan_out[{top_chain}]") not in out:
                    broken.append(str(top_chain))
        report.item(not broken, "partition chains 4 to 19", "through u_lane_xi to u_lane_yq" if not broken else f"broken: {' '.join(broken)}")


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

SUPPLY_PINS = {"VDD", "VSS"}


# Columns follow the record's header line
def read_spare_record(path):
    if not Path(path).is_file():
        raise SystemExit(f"check_floorplan: no spare record {path}")
    columns = ["instance", "cell", "group", "site", "x_um", "y_um", "orient", "clock"]
    record = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("# instance"):
            columns = line[2:].split("\t")
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise SystemExit(f"check_floorplan: {path}: {len(fields)} fields where the header has {len(columns)}: {line}")
        entry = dict(zip(columns, fields))
        record[entry["instance"]] = {"cell": entry["cell"], "group": int(entry["group"]),
                                     "x": float(entry["x_um"]), "y": float(entry["y_um"]),
                                     "orient": ORIENTS.get(entry["orient"], entry["orient"]), "clock": entry["clock"]}
    return record


def spare_base(cell):
    return cell[:-len(SPARE_FLAVOUR)] if cell.endswith(SPARE_FLAVOUR) else cell.split("_ASAP7")[0]


def spare_kind(cell):
    if SCAN_FLOP.match(cell):
        return "flop"
    return "tie" if cell.startswith("TIE") else "gate"


# Spare instances of the DEF by group, west to east
def spare_groups(design):
    groups = defaultdict(list)
    for name, component in design.components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))].append((name, component))
    for cells in groups.values():
        cells.sort(key=lambda cell: (cell[1]["x"] is None, cell[1]["x"] or 0.0))
    return groups


def listed(faults, count=4):
    return "; ".join(faults[:count]) + (f"; and {len(faults) - count} more" if len(faults) > count else "")


# Port that drives a net through buffers and inverters, and the inverters on the way
def port_through_buffers(netlist, net):
    inverters = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None, inverters, f"{net} undriven"
        inst, pin = driver
        if inst == "PIN":
            return pin, inverters, pin
        master = netlist.master(inst)
        if not BUFFER.match(master):
            return None, inverters, f"{master} {inst}"
        inverters += 1 if INVERTER.match(master) else 0
        inputs = [n for p, n in netlist.pins_of[inst].items() if p in netlist.masters[master].inputs]
        net = inputs[0] if len(inputs) == 1 else None
    return None, inverters, "no net"


def check_spare_cells(design, record, groups, report):
    recorded = sorted({spare["group"] for spare in record.values()})
    missing = [g for g in recorded if g not in groups]
    extra = [g for g in sorted(groups) if g not in recorded]
    report.item(bool(recorded) and not missing and not extra, "spare groups",
                f"{len(groups)} in the DEF, {len(recorded)} in the record"
                + (f"; missing {' '.join(f'g{g}' for g in missing[:8])}" if missing else "")
                + (f"; not recorded {' '.join(f'g{g}' for g in extra[:8])}" if extra else ""))

    # Contents against the plan, then each cell against its record
    faults = []
    for group in recorded:
        cells = [spare["cell"] for spare in record.values() if spare["group"] == group]
        counts = defaultdict(int)
        for cell in cells:
            counts[spare_base(cell)] += 1
        if dict(counts) != SPARE_GROUP:
            wrong = sorted(set(counts) | set(SPARE_GROUP), key=lambda c: (counts.get(c, 0) == SPARE_GROUP.get(c, 0), c))
            faults.append(f"g{group} recorded with " + ", ".join(f"{counts.get(c, 0)} {c}" for c in wrong
                                                               if counts.get(c, 0) != SPARE_GROUP.get(c, 0)))
        others = sorted(cell for cell in cells if not cell.endswith(SPARE_FLAVOUR))
        if others:
            faults.append(f"g{group} recorded with {others[0]}, not LVT")
    for name, spare in sorted(record.items()):
        if spare["group"] not in groups:
            continue
        component = design.components.get(name)
        if component is None:
            faults.append(f"{name} removed")
            continue
        if component["master"] != spare["cell"]:
            faults.append(f"{name} is {component['master']}, inserted as {spare['cell']}")
        if component["status"] != "FIXED":
            faults.append(f"{name} {component['status'] or 'unplaced'}, not fixed")
        elif (abs(component["x"] - spare["x"]) > 0.0005 or abs(component["y"] - spare["y"]) > 0.0005
              or component["orient"] != spare["orient"]):
            faults.append(f"{name} at {component['x']:.3f} {component['y']:.3f} {component['orient']}, "
                          f"inserted at {spare['x']:.3f} {spare['y']:.3f} {spare['orient']}")
    faults += [f"{name} not in the record" for cells in groups.values() for name, _ in cells if name not in record]
    count = sum(len(cells) for cells in groups.values())
    report.item(not faults, "spare cells as inserted",
                listed(faults) or f"{count} cells in {len(groups)} groups of {sum(SPARE_GROUP.values())}, LVT, fixed at their places")


def check_spare_rows(design, masters, groups, report):
    faults = []
    for group, cells in sorted(groups.items()):
        placed = [(name, c) for name, c in cells if c["x"] is not None]
        if len(placed) < len(cells):
            faults.append(f"g{group} has unplaced cells")
            continue
        if len({round(c["y"], 4) for _, c in placed}) > 1 or len({c["orient"] for _, c in placed}) > 1:
            faults.append(f"g{group} spans rows or orientations")
            continue
        for (name, a), (_, b) in zip(placed, placed[1:]):
            end = a["x"] + masters[a["master"]].width
            if abs(b["x"] - end) > 0.0005:
                faults.append(f"g{group} {'gap' if b['x'] > end else 'overlap'} of {abs(b['x'] - end):.3f} um after {name}")
                break
        west, east = placed[0][1]["x"], box_of(placed[-1][1], masters)[2]
        if not any(abs(r[1] - placed[0][1]["y"]) < 0.0005 and r[0] <= west + 0.0005 and east <= r[2] + 0.0005
                   for r in design.rows):
            faults.append(f"g{group} off the rows at {west:.3f} {placed[0][1]['y']:.3f}")
    report.item(not faults, "spare groups in one row", listed(faults) or f"{len(groups)} groups, cells abutted")


def check_spare_ties(netlist, masters, groups, report, connected=frozenset()):
    faults = []
    for group, cells in sorted(groups.items()):
        ties = {name for name, c in cells if spare_kind(c["master"]) == "tie"}
        tied = set()
        for name, component in cells:
            kind = spare_kind(component["master"])
            if kind == "tie":
                continue
            pins = ["D"] if kind == "flop" else sorted(masters[component["master"]].inputs - SUPPLY_PINS)
            for pin in pins:
                if (name, pin) in connected:
                    continue
                tied.add((name, pin))
                net = netlist.pins_of[name].get(pin)
                driver = netlist.driver.get(net, ("", ""))[0] if net else ""
                if driver not in ties:
                    faults.append(f"{name} {pin} on {net or 'no net'}" + (f" from {driver}" if driver else ""))
        for tie in sorted(ties):
            for net in netlist.pins_of[tie].values():
                strays = [f"{inst} {pin}" for inst, pin in netlist.loads.get(net, []) if (inst, pin) not in tied]
                if strays:
                    faults.append(f"{net} reaches {strays[0]}" + (f" and {len(strays) - 1} more" if len(strays) > 1 else ""))
    detail = "to their own group's TIELO and TIEHI only"
    if connected:
        detail = f"all but the listed pins {detail}"
    report.item(not faults, "spare inputs tied", listed(faults) or detail)


def check_spare_outputs(netlist, masters, groups, report, connected=frozenset()):
    faults = []
    gates = 0
    used = 0
    for cells in groups.values():
        for name, component in cells:
            if spare_kind(component["master"]) != "gate":
                continue
            gates += 1
            for pin in sorted(masters[component["master"]].outputs):
                if (name, pin) in connected:
                    used += 1
                    continue
                net = netlist.pins_of[name].get(pin)
                loads = netlist.loads.get(net, []) if net else []
                if loads:
                    faults.append(f"{name} {pin} drives {loads[0][0]} {loads[0][1]}"
                                  + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))
    detail = f"{gates} gates" + (f", all but {used} listed outputs" if connected else "")
    report.item(not faults, "spare gate outputs unloaded", listed(faults) or detail)


def check_spare_flops(netlist, design, targets, config, record, groups, report, connected=frozenset()):
    flops = [(name, c) for cells in groups.values() for name, c in cells if spare_kind(c["master"]) == "flop"]

    # Scan enable from its port, and QN to the next scan input only
    faults = []
    for name, _ in flops:
        port, inverters, found = port_through_buffers(netlist, netlist.pins_of[name].get("SE"))
        if port != "scan_en" or inverters % 2:
            faults.append(f"{name} SE from {found}" + (f" through {inverters} inverters" if inverters % 2 else ""))
        loads = sorted(terminals(netlist, netlist.pins_of[name].get("QN"), connected))
        onward = len(loads) == 1 and (loads[0][1] == "SI" or (loads[0][0] == "PIN" and loads[0][1].startswith("scan_out")))
        if not onward:
            faults.append(f"{name} QN drives " + (" ".join(f"{i} {p}" for i, p in loads[:3]) or "nothing"))
    detail = f"{len(flops)} flops, SE from scan_en, QN to one scan input"
    if connected:
        used = [name for name, _ in flops if set(netlist.loads.get(netlist.pins_of[name].get("QN"), [])) & connected]
        detail += f", {len(used)} with listed loads beside it"
    report.item(bool(flops) and not faults, "spare flop scan links", listed(faults) or detail)

    # Clock port through buffers and inverters only, as recorded
    faults = []
    clocks = config.get("SPARE_CLOCKS", "").split()
    for name, _ in flops:
        recorded = record.get(name, {}).get("clock")
        if clocks and recorded not in clocks:
            faults.append(f"{name} recorded on {recorded}, not in SPARE_CLOCKS {' '.join(clocks)}")
        port, inverters, found = port_through_buffers(netlist, netlist.pins_of[name].get("CLK"))
        if port != recorded or inverters % 2:
            faults.append(f"{name} CLK from {found}" + (f" through {inverters} inverters" if inverters % 2 else "")
                          + f", recorded {recorded}")
    by_clock = defaultdict(int)
    for name, _ in flops:
        by_clock[record.get(name, {}).get("clock")] += 1
    report.item(bool(flops) and not faults, "spare flop clocks",
                listed(faults) or ", ".join(f"{n} on {c}" for c, n in sorted(by_clock.items(), key=lambda i: str(i[0])))
                + ", through buffers only")

    # Chains of the recorded clock, in the order of the chain check
    member = {}
    chain = 0
    for clock, count in targets["chains"].items():
        for _ in range(count):
            stitched, _ = trace_chain(netlist, port_net(design, f"scan_in[{chain}]"), f"scan_out[{chain}]")
            for flop in stitched:
                member[flop] = (chain, clock)
            chain += 1
    faults = []
    for name, _ in flops:
        recorded = record.get(name, {}).get("clock")
        if name not in member:
            faults.append(f"{name} in no chain")
        elif member[name][1] != recorded:
            faults.append(f"{name} of {recorded} in chain {member[name][0]} on {member[name][1]}")
    report.item(bool(flops) and not faults, "spare flops in own chains",
                listed(faults) or f"{len(flops)} flops in chains of their clocks")


# Placed standard cells other than taps, fillers and spares
def reach_gate(name, component, masters):
    kind = masters[component["master"]].kind
    return (kind.split()[:1] == ["CORE"] and kind not in ("CORE WELLTAP", "CORE SPACER")
            and component["x"] is not None and not SPARE_NAME.match(name))


def check_spare_reach(design, masters, targets, groups, legal, report):
    centres = {}
    for group, cells in groups.items():
        boxes = [box_of(c, masters) for _, c in cells if c["x"] is not None]
        if boxes:
            centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    worst, gate, nearest = 0.0, None, None
    for name, component in design.components.items():
        if not reach_gate(name, component, masters):
            continue
        box = box_of(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, group = min(((math.hypot(x - cx, y - cy), g) for g, (cx, cy) in centres.items()), default=(math.inf, None))
        if distance > worst:
            worst, gate, nearest = distance, name, group
    target = targets["spare_reach_um"]
    detail = f"worst {worst:.2f} um, {gate} to g{nearest}; at most {target}"
    if not legal:
        report.note("spare reach", f"not judged on a global placement; {detail}")
        return
    report.item(gate is not None and worst <= target, "spare reach", detail)


# ----------------------------------------------------------------------------
# Connection list of a metal-only ECO
# ----------------------------------------------------------------------------

NEW_NET = re.compile(r"^eco\d+_")


class Connections:
    def __init__(self, path):
        self.path = path
        self.pins = {}
        self.moves = {}
        self.registers = {}
        self.declared = {}
        self.faults = []


# DEF escapes the brackets of a bit in an instance or net name
def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_connections(path):
    if not Path(path).is_file():
        raise SystemExit(f"check_floorplan: no connection list {path}")
    listing = Connections(path)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("connect", "move") and len(words) == 4:
            key = (def_name(words[1]), words[2])
            if key in listing.pins or key in listing.moves:
                listing.faults.append(f"{words[1]} {words[2]} listed twice (line {number})")
            table = listing.pins if words[0] == "connect" else listing.moves
            table[key] = words[3] if words[3].startswith("@") else def_name(words[3])
        elif words[0] == "register" and len(words) == 4:
            listing.registers[words[1]] = (words[2], words[3])
        elif words[0] == "net" and len(words) >= 3:
            listing.declared[def_name(words[1])] = " ".join(words[2:])
        else:
            raise SystemExit(f"check_floorplan: {path} line {number} not understood: {line.strip()}")
    if not listing.pins:
        raise SystemExit(f"check_floorplan: {path} connects no spare cell")
    return listing


# A net written @INSTANCE/PIN is the one that pin kept from the start
def listed_net(netlist, listing, net):
    if not net.startswith("@"):
        return net, None
    inst, _, pin = net[1:].rpartition("/")
    inst = def_name(inst)
    if (inst, pin) in listing.pins or (inst, pin) in listing.moves:
        return None, f"{net} names a pin that the list itself changes"
    found = netlist.pins_of.get(inst, {}).get(pin)
    return found, None if found else f"{net} is on no net"


def drivers(netlist, net):
    found = []
    for inst, pin in netlist.design.nets.get(net, []):
        if inst == "PIN":
            if netlist.design.pins.get(pin, [{}])[0].get("direction") == "INPUT":
                found.append(pin)
        elif pin in netlist.masters[netlist.master(inst)].outputs:
            found.append(f"{inst} {pin}")
    return found


def check_spare_connections(netlist, masters, record, listing, report):
    faults = list(listing.faults)
    design = netlist.design

    # Listed cells and pins
    flops = set()
    for inst, pin in listing.pins:
        if inst not in record:
            faults.append(f"{inst} is no recorded spare")
        elif inst not in design.components:
            faults.append(f"{inst} not in the DEF")
        elif spare_kind(record[inst]["cell"]) == "tie":
            faults.append(f"{inst} is a tie cell")
        else:
            master = masters[design.components[inst]["master"]]
            if pin not in master.inputs | master.outputs:
                faults.append(f"{master.name} {inst} has no pin {pin}")
            if spare_kind(master.name) == "flop":
                flops.add(inst)
    for inst, pin in listing.moves:
        if SPARE_NAME.match(inst) or inst not in design.components:
            faults.append(f"moved pin {inst} {pin} is on no base cell")

    # Registers on the clock that their spare flop carries
    for flop in sorted(flops - set(listing.registers)):
        faults.append(f"{flop} connected without a register line")
    for spare, (register, clock) in sorted(listing.registers.items()):
        if spare not in flops:
            faults.append(f"{register} on {spare}, which the list does not connect as a flop")
        elif record[spare]["clock"] != clock:
            faults.append(f"{register} on {clock}, but {spare} is on {record[spare]['clock']}")

    # Every listed pin on its net
    wanted = defaultdict(set)
    for (inst, pin), net in list(listing.pins.items()) + list(listing.moves.items()):
        found, fault = listed_net(netlist, listing, net)
        if fault:
            faults.append(fault)
            continue
        actual = netlist.pins_of.get(inst, {}).get(pin)
        if actual != found:
            faults.append(f"{inst} {pin} on {actual or 'no net'}, listed on {net}")
        wanted[found].add((inst, pin))
    for net in listing.declared:
        if net not in design.nets:
            faults.append(f"declared net {net} not in the DEF")

    # New nets hold exactly the listed pins, and no net two drivers
    for net, pins in sorted(wanted.items()):
        if NEW_NET.match(net):
            extra = sorted(set(design.nets.get(net, [])) - pins)
            if extra:
                faults.append(f"{net} also reaches " + ", ".join(f"{i} {p}" for i, p in extra[:3])
                              + (f" and {len(extra) - 3} more" if len(extra) > 3 else ""))
        sources = drivers(netlist, net)
        if len(sources) != 1:
            faults.append(f"{net} has {len(sources)} drivers" + (f": {', '.join(sources[:3])}" if sources else ""))

    spares = {inst for inst, _ in listing.pins}
    report.item(not faults, "spares used as listed",
                listed(faults) or f"{len(spares)} spares on {len(wanted)} nets, {len(listing.moves)} base pins moved, "
                f"{len(listing.registers)} registers, from {listing.path}")


def check_spares(design, masters, targets, config, record, legal, report, listing=None):
    groups = spare_groups(design)
    netlist = Netlist(design, masters)
    check_spare_cells(design, record, groups, report)
    check_spare_rows(design, masters, groups, report)
    connected = frozenset()
    if listing is not None:
        check_spare_connections(netlist, masters, record, listing, report)
        connected = frozenset(listing.pins) | frozenset(listing.moves)
    check_spare_ties(netlist, masters, groups, report, connected)
    check_spare_outputs(netlist, masters, groups, report, connected)
    check_spare_flops(netlist, design, targets, config, record, groups, report, connected)
    check_spare_reach(design, masters, targets, groups, legal, report)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="scripts/check_floorplan.py")
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report")
    parser.add_argument("--filled", action="store_true",
                        help="the DEF is after the fill stage, which removes the placement blockages")
    parser.add_argument("--spares", metavar="RECORD", help="spare cells as the flow inserted them")
    parser.add_argument("--connections", metavar="LIST", help="spare cells that a metal-only ECO connects")
    args = parser.parse_args()
    if args.connections and not args.spares:
        parser.error("--connections needs --spares")
    listing = read_connections(args.connections) if args.connections else None

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    config = read_config(args.config, platform)
    targets = TARGETS[args.block]

    masters = {}
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += config.get("ADDITIONAL_LEFS", "").split()
    for lef in lefs:
        read_lef(lef, masters)
    design = read_def(args.def_file)
    legal = "2_1_gpl" not in Path(args.def_file).name

    report = Report()
    report.note("design", f"{args.block} from {args.def_file}, {len(design.components)} instances")
    check_outline(design, masters, targets, config, report)
    check_keepouts(design, masters, config, legal, report)
    if args.block == "dpd_lane":
        check_lane_macros(design, masters, report)
        check_lane_pins(design, targets, config, report)
        check_supply_pins(design, {targets["supply_pin_layer"]}, report)
    else:
        check_top_macros(design, masters, config, targets, report, args.filled)
        check_top_pins(design, config, report)
        check_supply_pins(design, {"M9"}, report)
    check_layers(design, targets, config, report)
    check_chains(design, masters, targets, args.block, report)
    if args.spares:
        check_spares(design, masters, targets, config, read_spare_record(args.spares), legal, report, listing)

    verdict = f"check_floorplan {args.block}: {'FAIL' if report.failures else 'PASS'}, {report.failures} failed"
    text = "\n".join(report.lines + [verdict]) + "\n"
    sys.stdout.write(text)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(f"# generated by scripts/check_floorplan.py\n{text}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
