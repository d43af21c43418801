#!/usr/bin/env python3
# ============================================================================
# compare_abstracts.py : LEF abstract of a block against a released one
# ============================================================================

import argparse
import collections
import re
import sys
from fractions import Fraction
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|#.*|[^\s;]+|;')
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 5

# Blocks that an abstract may carry besides its macros, skipped up to END NAME
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY")


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        except UnicodeDecodeError as error:
            raise ReadError(f"{path}: not a text file ({error.reason})")
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            for match in TOKEN.finditer(line):
                if match.group().startswith("#"):
                    break
                self.items.append((match.group(), line_number))
        self.position = 0

    def error(self, message):
        line = self.items[max(self.position - 1, 0)][1] if self.items else 0
        return ReadError(f"{self.path}:{line}: {message}")

    def done(self):
        return self.position >= len(self.items)

    def next(self, inside):
        if self.done():
            raise self.error(f"file ends inside {inside}")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def back(self):
        self.position -= 1

    def statement(self, inside):
        words = []
        while True:
            token = self.next(inside)
            if token == ";":
                if not words:
                    raise self.error(f"empty statement in {inside}")
                return words
            words.append(token)

    def skip_block(self, name, inside):
        while self.next(inside) != "END" or self.next(inside) != name:
            pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = "none"
        self.foreign = []
        self.origin = (Fraction(0), Fraction(0))
        self.size = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "none"
        self.use = "SIGNAL"
        self.shapes = collections.Counter()

    def layers(self):
        return sorted({shape[0] for shape in self.shapes})


def number(tokens, word):
    try:
        return Fraction(word)
    except (ValueError, ZeroDivisionError):
        raise tokens.error(f"'{word}' is not a number")


def read_port(tokens, pin, grid):
    layer = None
    while True:
        keyword = tokens.next(f"PORT of PIN {pin.name}")
        if keyword == "END":
            return
        tokens.back()
        words = tokens.statement(f"PORT of PIN {pin.name}")
        keyword = words[0].upper()
        values = words[1:]
        if len(values) >= 2 and values[0].upper() == "MASK":
            values = values[2:]
        if keyword == "LAYER":
            layer = values[0] if values else None
            continue
        if keyword in ("CLASS", "WIDTH"):
            continue
        if "ITERATE" in (value.upper() for value in values):
            raise tokens.error(f"PIN {pin.name}: {keyword} ITERATE is not read")
        if keyword == "VIA":
            if len(values) != 3:
                raise tokens.error(f"PIN {pin.name}: VIA needs a point and a via name")
            point = tuple(grid(number(tokens, value)) for value in values[:2])
            pin.shapes[(f"via {values[2]}", "via", point)] += 1
            continue
        if keyword not in ("RECT", "POLYGON", "PATH"):
            raise tokens.error(f"PIN {pin.name}: unknown port statement {words[0]}")
        if layer is None:
            raise tokens.error(f"PIN {pin.name}: {keyword} before any LAYER")
        coordinates = tuple(grid(number(tokens, value)) for value in values)
        if keyword == "RECT":
            if len(coordinates) != 4:
                raise tokens.error(f"PIN {pin.name}: RECT needs four numbers")
            x1, y1, x2, y2 = coordinates
            coordinates = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        elif len(coordinates) % 2:
            raise tokens.error(f"PIN {pin.name}: {keyword} has an odd count of numbers")
        pin.shapes[(layer, keyword.lower(), coordinates)] += 1


def read_pin(tokens, macro, grid):
    pin = Pin(tokens.next(f"MACRO {macro.name}"))
    if pin.name in macro.pins:
        raise tokens.error(f"PIN {pin.name} is defined twice in MACRO {macro.name}")
    inside = f"PIN {pin.name}"
    while True:
        keyword = tokens.next(inside)
        if keyword == "END":
            if tokens.next(inside) != pin.name:
                raise tokens.error(f"{inside} is not closed by END {pin.name}")
            macro.pins[pin.name] = pin
            return
        if keyword.upper() == "PORT":
            read_port(tokens, pin, grid)
            continue
        tokens.back()
        words = tokens.statement(inside)
        if words[0].upper() == "DIRECTION":
            pin.direction = " ".join(words[1:]).upper()
        elif words[0].upper() == "USE":
            pin.use = " ".join(words[1:]).upper()


def read_macro(tokens, grid):
    macro = Macro(tokens.next("MACRO"))
    inside = f"MACRO {macro.name}"
    while True:
        keyword = tokens.next(inside)
        upper = keyword.upper()
        if upper == "END":
            if tokens.next(inside) != macro.name:
                raise tokens.error(f"{inside} is not closed by END {macro.name}")
            if macro.size is None:
                raise tokens.error(f"{inside} has no SIZE")
            return macro
        if upper == "PIN":
            read_pin(tokens, macro, grid)
            continue

        # Obstructions are read past and not compared, because they follow
        # the layout inside the outline, which the grade may change
        if upper in ("OBS", "DENSITY"):
            while tokens.next(f"{upper} of {inside}") != "END":
                tokens.back()
                tokens.statement(f"{upper} of {inside}")
            continue

        tokens.back()
        words = tokens.statement(inside)
        values = words[1:]
        if upper == "CLASS":
            macro.macro_class = " ".join(values).upper()
        elif upper == "FOREIGN":
            if len(values) not in (1, 3, 4):
                raise tokens.error(f"{inside}: FOREIGN needs a name and an optional point")
            point = tuple(grid(number(tokens, value)) for value in values[1:3]) or (Fraction(0), Fraction(0))
            orientation = values[3].upper() if len(values) == 4 else "N"
            macro.foreign.append((values[0], point, orientation))
        elif upper == "ORIGIN":
            if len(values) != 2:
                raise tokens.error(f"{inside}: ORIGIN needs two numbers")
            macro.origin = tuple(grid(number(tokens, value)) for value in values)
        elif upper == "SIZE":
            if len(values) != 3 or values[1].upper() != "BY":
                raise tokens.error(f"{inside}: SIZE must read SIZE width BY height")
            macro.size = (grid(number(tokens, values[0])), grid(number(tokens, values[2])))


def read_lef(path, wanted):
    tokens = Tokens(path)
    if tokens.done():
        raise ReadError(f"{path}: empty file")
    units = None
    macros = {}
    while not tokens.done():
        keyword = tokens.next("the library")
        upper = keyword.upper()
        if upper == "END":
            if tokens.next("END") != "LIBRARY":
                raise tokens.error("END outside any block")
            break
        if upper == "UNITS":
            while tokens.next("UNITS") != "END":
                tokens.back()
                words = tokens.statement("UNITS")
                if [word.upper() for word in words[:2]] == ["DATABASE", "MICRONS"]:
                    units = number(tokens, words[2]) if len(words) == 3 else 0
                    if units <= 0 or units.denominator != 1:
                        raise tokens.error("DATABASE MICRONS must be a positive integer")
                    units = int(units)
            if tokens.next("UNITS") != "UNITS":
                raise tokens.error("UNITS is not closed by END UNITS")
        elif upper == "MACRO":
            name = tokens.next("MACRO")
            tokens.back()
            if name in macros:
                raise tokens.error(f"MACRO {name} is defined twice")
            macros[name] = read_macro(tokens, on_grid(units))
        elif upper in ("PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_block(upper, upper)
        elif upper == "BEGINEXT":
            while tokens.next("BEGINEXT") != "ENDEXT":
                pass
        elif upper in NAMED_BLOCKS:
            name = tokens.next(upper)
            tokens.skip_block(name, f"{upper} {name}")
        else:
            tokens.back()
            tokens.statement("the library")

    if wanted not in macros:
        found = ", ".join(sorted(macros)) or "no macro"
        raise ReadError(f"{path}: no MACRO {wanted} (found {found})")
    macro = macros[wanted]
    if not signal_pins(macro):
        raise ReadError(f"{path}: MACRO {wanted} has no signal pin")
    return macro, units


def on_grid(units):
    # Without a UNITS section the coordinates are compared exactly as written
    if not units:
        return lambda value: value
    return lambda value: Fraction(round(value * units), units)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def signal_pins(macro):
    return {name: pin for name, pin in macro.pins.items() if pin.use not in SUPPLY_USES}


def supply_pins(macro):
    return {name: pin for name, pin in macro.pins.items() if pin.use in SUPPLY_USES}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Formatter:
    def __init__(self, *units):
        self.decimals = 3
        for value in units:
            if value:
                digits = next((d for d in range(7) if 10 ** d % value == 0), 6)
                self.decimals = max(self.decimals, digits)

    def value(self, value):
        return f"{float(value):.{self.decimals}f}"

    def point(self, values):
        return "(" + " ".join(self.value(value) for value in values) + ")"

    def shape(self, shape):
        layer, kind, coordinates = shape
        return f"{layer} {kind} {self.point(coordinates)}"


def compare_value(label, reference, candidate, show):
    if reference == candidate:
        return label, [], show(reference)
    return label, [f"{show(reference)} became {show(candidate)}"], show(reference)


def compare_names(reference, candidate):
    missing = sorted(reference.keys() - candidate.keys(), key=natural)
    new = sorted(candidate.keys() - reference.keys(), key=natural)
    return ([f"{name}: missing from the candidate" for name in missing]
            + [f"{name}: new in the candidate" for name in new])


def compare_shapes(name, reference, candidate, formatter):
    lost = sorted((reference - candidate).elements())
    gained = sorted((candidate - reference).elements())
    if len(lost) == 1 and len(gained) == 1:
        if lost[0][0] == gained[0][0]:
            return [f"{name}: {formatter.shape(lost[0])} moved to {formatter.point(gained[0][2])}"]
        return [f"{name}: {formatter.shape(lost[0])} became {formatter.shape(gained[0])}"]
    return ([f"{name}: {formatter.shape(shape)} missing from the candidate" for shape in lost]
            + [f"{name}: {formatter.shape(shape)} new in the candidate" for shape in gained])


def compare(reference, candidate, formatter):
    items = []

    # Outline
    items.append(compare_value("class", reference.macro_class, candidate.macro_class, str))
    items.append(compare_value(
        "foreign", reference.foreign, candidate.foreign,
        lambda cells: ", ".join(f"{cell} at {formatter.point(point)} {orientation}"
                                for cell, point, orientation in cells) or "none"))
    items.append(compare_value("origin", reference.origin, candidate.origin, formatter.point))
    items.append(compare_value("size", reference.size, candidate.size,
                               lambda size: f"{formatter.value(size[0])} x {formatter.value(size[1])}"))

    # Signal pins
    reference_pins = signal_pins(reference)
    candidate_pins = signal_pins(candidate)
    common = sorted(reference_pins.keys() & candidate_pins.keys(), key=natural)
    items.append(("signal pins", compare_names(reference_pins, candidate_pins), f"{len(reference_pins)} pins"))

    directions = []
    layers = []
    shapes = []
    shape_count = 0
    for name in common:
        before = reference_pins[name]
        after = candidate_pins[name]
        if before.direction != after.direction:
            directions.append(f"{name}: {before.direction} became {after.direction}")
        if before.layers() != after.layers():
            layers.append(f"{name}: {' '.join(before.layers())} became {' '.join(after.layers())}")
        if before.shapes != after.shapes:
            shapes += compare_shapes(name, before.shapes, after.shapes, formatter)
        shape_count += sum(before.shapes.values())
    items.append(("directions", directions, f"{len(common)} pins in both"))
    items.append(("pin layers", layers, f"{len(common)} pins in both"))
    items.append(("pin shapes", shapes, f"{shape_count} shapes of {len(common)} pins"))

    # Supply pins, by name, use and layers only
    reference_supplies = supply_pins(reference)
    candidate_supplies = supply_pins(candidate)
    supplies = compare_names(reference_supplies, candidate_supplies)
    for name in sorted(reference_supplies.keys() & candidate_supplies.keys(), key=natural):
        before = reference_supplies[name]
        after = candidate_supplies[name]
        if before.use != after.use:
            supplies.append(f"{name}: USE {before.use} became {after.use}")
        if before.layers() != after.layers():
            supplies.append(f"{name}: {' '.join(before.layers())} became {' '.join(after.layers())}")
    summary = ", ".join(f"{name} {pin.use} {' '.join(pin.layers())}"
                        for name, pin in sorted(reference_supplies.items())) or "none"
    items.append(("supply pins", supplies, summary))
    return items


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def render(items, limit, report):
    lines = []
    for label, differences, summary in items:
        if not differences:
            lines.append(f"PASS  {label:<12} {summary}")
            continue
        count = len(differences)
        lines.append(f"FAIL  {label:<12} {count} difference{'s' if count > 1 else ''}")
        shown = differences if limit is None else differences[:limit]
        lines += [f"      {difference}" for difference in shown]
        if len(shown) < len(differences):
            rest = len(differences) - len(shown)
            lines.append(f"      and {rest} more" + (f" in {report}" if report else ""))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the LEF abstract of a block with a reference abstract.")
    parser.add_argument("reference", help="released abstract")
    parser.add_argument("candidate", help="abstract that must replace it")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    head = [f"Abstract of {args.macro}",
            f"  reference  {args.reference}",
            f"  candidate  {args.candidate}",
            ""]
    note = "Not compared: obstructions (OBS) and the shapes of supply pins."
    try:
        reference, reference_units = read_lef(args.reference, args.macro)
        candidate, candidate_units = read_lef(args.candidate, args.macro)
    except ReadError as error:
        screen = report = head + [f"FAIL: cannot compare, {error}"]
    else:
        formatter = Formatter(reference_units, candidate_units)
        items = compare(reference, candidate, formatter)
        failed = sum(1 for item in items if item[1])
        if failed:
            verdict = f"FAIL: {failed} of {len(items)} items differ"
        else:
            verdict = f"PASS: all {len(items)} items match"
        units = f"Database units: {reference_units or 'none'} and {candidate_units or 'none'} per micron"
        screen = head + render(items, SHOWN, args.report) + ["", note, units, verdict]
        report = head + render(items, None, None) + ["", note, units, verdict]

    print("\n".join(screen))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("# Generated by scripts/compare_abstracts.py\n" + "\n".join(report) + "\n")
    sys.exit(0 if screen[-1].startswith("PASS") else 1)


if __name__ == "__main__":
    main()
