#!/usr/bin/env python3
# ============================================================================
# clock_check.py : clock tree spread and insertion targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Targets of the specification, section 10.4, in ps
TOP_SPREAD_MAX = 50.0
LANE_SPREAD_MAX = 50.0
AXI_MATCH_MAX = 30.0
PARTITION_MATCH_MAX = 30.0

# Memory clock pins of the low-power derivative (section 17.3), in ps
MEMORY_SKEW_MAX = 10.0

# Release 1.4 hangs each memory pin's buffer above the nearest register leaf,
# which lands within 30 ps of the registers' mean. The derivative adds a clock
# gate in front of that buffer, about 30 ps at SS into the buffer's 3 fF
# (ICGx1, 20 to 40 ps input slew), and the upper bound keeps 20 ps for its
# wire. A gate left as an ordinary tree node lands about 150 ps late at SS.
MEMORY_WINDOW_LOW = -30.0
MEMORY_WINDOW_HIGH = 80.0

LANE_MEMORY_PINS = ("u_ref_mem.u_macro/clk", "u_tap_mem0.u_macro/rclk", "u_tap_mem0.u_macro/wclk",
                    "u_tap_mem1.u_macro/rclk", "u_tap_mem1.u_macro/wclk")
TOP_MEMORY_PINS = tuple(f"u_lpb_mem{index}.u_macro/clk" for index in range(4))
REGISTER_FILES = ("u_tap_mem0", "u_tap_mem1")

TOP_CLOCK = re.compile(r"^(?P<corner>ss|tt|ff)\s+(?P<clock>clk|axi_clk)\s+registers\s+(?P<count>\d+)\s+"
                       r"latency mean\s+(?P<mean>-?[\d.]+)\s+min\s+(?P<min>-?[\d.]+)\s+max\s+(?P<max>-?[\d.]+)\s+"
                       r"spread\s+(?P<spread>-?[\d.]+) ps$")
PARTITION = re.compile(r"^\s+(?P<name>u_lane_\w+)\s+pin\s+(?P<pin>-?[\d.]+)\s+slew\s+(?P<slew>[\d.]+)\s+"
                       r"insertion\s+(?P<early>-?[\d.]+) to\s+(?P<late>-?[\d.]+)\s+registers\s+(?P<arrival>-?[\d.]+),\s+"
                       r"(?P<offset>[-+][\d.]+) against clk$")
LANE_CLOCK = re.compile(r"^scene \S+ registers\s+(?P<count>\d+)\s+latency mean\s+(?P<mean>-?[\d.]+)\s+"
                        r"min\s+(?P<min>-?[\d.]+)\s+max\s+(?P<max>-?[\d.]+)\s+spread\s+(?P<spread>-?[\d.]+) ps")
LANE_MACRO = re.compile(r"^\s+macro \S+\s+latency")
MACRO_PIN = re.compile(r"^\s+macro (?P<pin>\S+)\s+latency\s+(?P<latency>-?[\d.]+) ps,\s+"
                       r"(?P<offset>[-+][\d.]+) against the mean$")
PARTITION_PIN = re.compile(r"^u_lane_\w+/clk$")


class Judge:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, passed, name, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<34} {text}")
        if not passed:
            self.failed += 1


def read_lines(path, judge):
    if not path.is_file() or path.stat().st_size == 0:
        judge.item(False, f"report {path.name}", f"missing or empty: {path}")
        return None
    return path.read_text().splitlines()


def check_top(path, corner, judge):
    lines = read_lines(path, judge)
    if lines is None:
        return
    clocks = {}
    partitions = []
    for line in lines:
        if not line.strip():
            continue
        top = TOP_CLOCK.match(line)
        lane = PARTITION.match(line)
        if top and top["corner"] == corner:
            clocks[top["clock"]] = {key: float(top[key]) for key in ("mean", "spread")}
        elif lane:
            partitions.append((lane["name"], float(lane["offset"])))
        else:
            judge.item(False, f"{corner} report line", f"not understood: {line.strip()}")
    for clock in ("clk", "axi_clk"):
        if clock not in clocks:
            judge.item(False, f"{corner} {clock}", f"no line for {clock} at {corner} in {path}")
            return
    if len(partitions) != 4:
        judge.item(False, f"{corner} partitions", f"{len(partitions)} partition lines, 4 expected")
        return
    spread = clocks["clk"]["spread"]
    judge.item(spread <= TOP_SPREAD_MAX, f"{corner} top clk spread", f"{spread:.1f} ps (at most {TOP_SPREAD_MAX:.0f})")
    match = clocks["axi_clk"]["mean"] - clocks["clk"]["mean"]
    judge.item(abs(match) <= AXI_MATCH_MAX, f"{corner} axi_clk against clk",
               f"{match:+.1f} ps at the top's registers (within {AXI_MATCH_MAX:.0f})")
    for name, offset in partitions:
        judge.item(abs(offset) <= PARTITION_MATCH_MAX, f"{corner} {name} against clk",
                   f"{offset:+.1f} ps, its registers' mean (within {PARTITION_MATCH_MAX:.0f})")


def check_lane(path, corner, judge):
    lines = read_lines(path, judge)
    if lines is None:
        return None
    found = None
    for line in lines:
        if not line.strip() or LANE_MACRO.match(line):
            continue
        match = LANE_CLOCK.match(line)
        if match and found is None:
            found = float(match["spread"])
        else:
            judge.item(False, f"{corner} partition report line", f"not understood: {line.strip()}")
    if found is None:
        judge.item(False, f"{corner} partition clk", f"no register line in {path}")
        return lines
    judge.item(found <= LANE_SPREAD_MAX, f"{corner} partition clk spread", f"{found:.1f} ps (at most {LANE_SPREAD_MAX:.0f})")
    return lines


# Lines that are not macro lines are judged here only where check_lane does
# not read the file already, so that no line fails twice.
def read_memory_pins(lines, corner, label, expected, whole_file, judge):
    pins = {}
    scene = False
    for line in lines:
        if not line.strip():
            continue
        if not scene and LANE_CLOCK.match(line):
            scene = True
            continue
        if not LANE_MACRO.match(line):
            if whole_file:
                judge.item(False, f"{corner} {label} report line", f"not understood: {line.strip()}")
            continue
        macro = MACRO_PIN.match(line)
        if not scene or not macro:
            judge.item(False, f"{corner} {label} report line", f"not understood: {line.strip()}")
        elif PARTITION_PIN.match(macro["pin"]):
            continue
        elif macro["pin"] not in expected or macro["pin"] in pins:
            judge.item(False, f"{corner} {label} report line", f"unknown or repeated memory pin: {line.strip()}")
        else:
            pins[macro["pin"]] = (float(macro["latency"]), float(macro["offset"]))
    if whole_file and not scene:
        judge.item(False, f"{corner} {label} clk", "no register line")
    return pins


def check_memory_pins(lane_lines, top_path, corner, judge):
    pins = {}
    if lane_lines is not None:
        pins.update(read_memory_pins(lane_lines, corner, "partition", LANE_MEMORY_PINS, False, judge))
    top_lines = read_lines(top_path, judge)
    if top_lines is not None:
        pins.update(read_memory_pins(top_lines, corner, "top", TOP_MEMORY_PINS, True, judge))

    # Insertion against the registers
    for pin in LANE_MEMORY_PINS + TOP_MEMORY_PINS:
        if pin not in pins:
            judge.item(False, f"{corner} {pin}", "no line in the clock report")
            continue
        offset = pins[pin][1]
        judge.item(MEMORY_WINDOW_LOW <= offset <= MEMORY_WINDOW_HIGH, f"{corner} {pin}",
                   f"{offset:+.1f} ps against the registers' mean "
                   f"({MEMORY_WINDOW_LOW:+.0f} to {MEMORY_WINDOW_HIGH:+.0f})")

    # Read against write clock
    if corner != "ss":
        return
    for name in REGISTER_FILES:
        read = pins.get(f"{name}.u_macro/rclk")
        write = pins.get(f"{name}.u_macro/wclk")
        if read is None or write is None:
            missing = " and ".join(clock for clock, pin in (("rclk", read), ("wclk", write)) if pin is None)
            judge.item(False, f"{corner} {name} rclk to wclk", f"no line for {missing}")
            continue
        skew = abs(read[0] - write[0])
        judge.item(skew <= MEMORY_SKEW_MAX, f"{corner} {name} rclk to wclk",
                   f"{skew:.1f} ps (at most {MEMORY_SKEW_MAX:.0f})")


def main():
    parser = argparse.ArgumentParser(description="Clock tree spread and insertion targets")
    parser.add_argument("--top", type=Path, required=True,
                        help="folder of the top's 5_final_top_clock_CORNER.txt and 5_final_clock_CORNER.txt")
    parser.add_argument("--lane", type=Path, required=True, help="folder of the partition's 5_final_clock_CORNER.txt")
    parser.add_argument("--memory-pins", action="store_true",
                        help="also check the gated memory clock pins of both levels")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    judge = Judge()
    for corner in ("ss", "tt", "ff"):
        check_top(args.top / f"5_final_top_clock_{corner}.txt", corner, judge)
        lane_lines = check_lane(args.lane / f"5_final_clock_{corner}.txt", corner, judge)
        if args.memory_pins:
            check_memory_pins(lane_lines, args.top / f"5_final_clock_{corner}.txt", corner, judge)
    verdict = "PASS" if judge.failed == 0 else "FAIL"
    text = "\n".join(["# generated by scripts/clock_check.py"] + judge.lines +
                     [f"clock_check: {verdict}, {judge.failed} failed"]) + "\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 0 if judge.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
