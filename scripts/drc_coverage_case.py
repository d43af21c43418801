#!/usr/bin/env python3
# ============================================================================
# drc_coverage_case.py : window GDS files for the self-test of drc_coverage.py
# ============================================================================
# Writes drc/windowN.gds into a sign-off run folder, one for each square
# COLUMN,ROW given, on a die cut into squares of --square um. Each window
# holds what a sampled DRC window holds: the die's boundary, a wire that runs
# the whole die, a layer clipped to the square plus a margin, a cell that
# crosses the square's edge, and a thin sliver inside the margin of the next
# square. A square written COLUMN,ROW:tied also gets a second clipped layer,
# of the same area, in the next square to the right, so that the two cannot
# be told apart.
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

DBU = 0.001


def rect(cell, layout, layer, box):
    index = layout.layer(layer, 0)
    cell.shapes(index).insert(db.Box(*(int(round(value / DBU)) for value in box)))


def main():
    parser = argparse.ArgumentParser(description="Write window GDS files of a test DRC run.")
    parser.add_argument("run", type=Path, help="run folder; its drc/ gets the windows")
    parser.add_argument("squares", nargs="+", help="COLUMN,ROW of each window, in order; :tied makes one ambiguous")
    parser.add_argument("--die", type=float, nargs=2, default=(40.0, 20.0), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--square", type=float, default=10.0)
    arguments = parser.parse_args()

    width, height = arguments.die
    size = arguments.square
    (arguments.run / "drc").mkdir(parents=True, exist_ok=True)
    for number, text in enumerate(arguments.squares):
        place, _, kind = text.partition(":")
        column, row = (int(value) for value in place.split(","))
        x, y = column * size, row * size
        layout = db.Layout()
        layout.dbu = DBU
        top = layout.create_cell("top_test")
        rect(top, layout, 235, (0.0, 0.0, width, height))                            # boundary
        rect(top, layout, 50, (x + 0.4 * size, 0.0, x + 0.5 * size, height))          # long wire
        rect(top, layout, 20, (x - 0.05 * size, y - 0.05 * size,
                               x + 1.05 * size, y + 1.05 * size))                     # clipped
        rect(top, layout, 2, (x - 0.15 * size, y + 0.2 * size,
                              x + 0.6 * size, y + 0.8 * size))                        # cell on the edge
        rect(top, layout, 7, (x + 0.2 * size, y + 1.02 * size,
                              x + 0.3 * size, y + 1.04 * size))                       # sliver
        if kind == "tied":
            rect(top, layout, 21, (x + 1.0 * size, y, x + 2.0 * size, y + size))
            rect(top, layout, 22, (x + 1.0 * size, y + 0.5 * size, x + 2.0 * size, y + 0.6 * size))
            rect(top, layout, 23, (x, y + 0.5 * size, x + size, y + 0.6 * size))
            layout.clear_layer(layout.layer(2, 0))
            layout.clear_layer(layout.layer(20, 0))
            rect(top, layout, 20, (x, y, x + size, y + size))
        elif kind:
            print(f"drc_coverage_case: unknown kind {kind}", file=sys.stderr)
            return 1
        layout.write(str(arguments.run / "drc" / f"window{number}.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
