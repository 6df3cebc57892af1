#!/usr/bin/env python3
# ------------------------------------------------------------------
# layer_use.py
# Global-route track use across floorplan cut lines
# ------------------------------------------------------------------

"""Counts the global routes that cross each cut line of the top floorplan
and divides them by the tracks that the line offers on that layer.

Cut lines are found from the placed macros: the channels between engine
columns (Metal3 and Metal5 across the crossbar channel, Metal5 across
both bank rows) and the middle of each bank row (TopMetal1, Metal2 and
Metal4 over each column). Tracks under supply wires or macro
obstructions of the same layer are not counted.
"""

import argparse
import re
import sys
from collections import defaultdict

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42, "TopMetal1": 3.28}
HORIZONTAL = {"Metal3", "Metal5"}
MACRO_BLOCKED = {"RM_IHPSG13_1P_512x64_c2_bm_bist": {"Metal1", "Metal2", "Metal3", "Metal4"},
                 "me_engine": {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (me_engine|RM_IHPSG13_1P_512x64\S*) .*?\+ (?:FIXED|FIRM|PLACED) "
                             r"\( (-?\d+) (-?\d+) \) (\w+)", section):
        macros.append((match.group(1), match.group(2), int(match.group(3)) / units,
                       int(match.group(4)) / units, match.group(5)))
    supply = defaultdict(list)
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
                             section):
        layer, width = match.group(1), int(match.group(2)) / units
        x1, y1 = int(match.group(3)) / units, int(match.group(4)) / units
        x2 = x1 if match.group(5) == "*" else int(match.group(5)) / units
        y2 = y1 if match.group(6) == "*" else int(match.group(6)) / units
        if y1 == y2:
            supply[layer].append((min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2))
        else:
            supply[layer].append((x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2)))
    return units, macros, supply


def read_guides(path, units):
    guides = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 5 and parts[4] in PITCH:
                x1, y1, x2, y2 = (int(value) / units for value in parts[:4])
                guides[parts[4]].append((x1, y1, x2, y2))
    return guides


def blocked_length(layer, low, high, at, vertical_cut, macros, sizes, supply):
    """Length of the cut line on this layer lost to supply wires and macros."""
    spans = []
    for box in supply.get(layer, []):
        x1, y1, x2, y2 = box
        if vertical_cut and x1 <= at <= x2:
            spans.append((max(low, y1 - 0.21), min(high, y2 + 0.21)))
        if not vertical_cut and y1 <= at <= y2:
            spans.append((max(low, x1 - 0.21), min(high, x2 + 0.21)))
    for name, master, x, y, orient in macros:
        if layer not in MACRO_BLOCKED[master]:
            continue
        width, height = sizes[master]
        if vertical_cut and x <= at <= x + width:
            spans.append((max(low, y), min(high, y + height)))
        if not vertical_cut and y <= at <= y + height:
            spans.append((max(low, x), min(high, x + width)))
    spans = sorted(span for span in spans if span[1] > span[0])
    total, end = 0.0, low
    for start, stop in spans:
        start = max(start, end)
        if stop > start:
            total += stop - start
            end = stop
    return total


def use(layer, guides, at, low, high, vertical_cut, macros, sizes, supply, gcell):
    # A route crosses the line only if its guide runs on past the gcell
    # that holds the line on both sides; a via or pin guide there does not.
    cell_low = (at // gcell) * gcell
    cell_high = cell_low + gcell
    crossing = 0
    for x1, y1, x2, y2 in guides[layer]:
        if vertical_cut and x1 < cell_low and x2 > cell_high and low <= (y1 + y2) / 2 <= high:
            crossing += 1
        if not vertical_cut and y1 < cell_low and y2 > cell_high and low <= (x1 + x2) / 2 <= high:
            crossing += 1
    free = (high - low) - blocked_length(layer, low, high, at, vertical_cut, macros, sizes, supply)
    tracks = int(free / PITCH[layer])
    return crossing, tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--bank-height", type=float, default=191.34)
    parser.add_argument("--bank-width", type=float, default=784.48)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--limit", type=float, default=80.0)
    arguments = parser.parse_args()

    units, macros, supply = read_def(arguments.def_file)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(arguments.engine_lef).read())
    sizes = {"me_engine": (float(size.group(1)), float(size.group(2))),
             "RM_IHPSG13_1P_512x64_c2_bm_bist": (arguments.bank_width, arguments.bank_height)}
    guides = read_guides(arguments.guides, units)
    gcell = min(x2 - x1 for x1, y1, x2, y2 in guides["Metal3"])

    engines = sorted((x, y) for name, master, x, y, orient in macros if master == "me_engine")
    banks = [(x, y, orient) for name, master, x, y, orient in macros if master != "me_engine"]
    if len(engines) != 4 or len(banks) != 8:
        sys.exit("layer_use: expected 4 engines and 8 banks in the DEF")
    engine_width = sizes["me_engine"][0]
    south_row = min(y for x, y, orient in banks)
    north_row = max(y for x, y, orient in banks)
    channel = (south_row + arguments.bank_height, north_row)
    rows = {"south bank row": (south_row, south_row + arguments.bank_height),
            "north bank row": (north_row, north_row + arguments.bank_height)}

    lines = []
    for index in range(3):
        at = (engines[index][0] + engine_width + engines[index + 1][0]) / 2
        lines.append((f"boundary {index}|{index + 1} x={at:.1f}", "Metal3", at, *channel, True))
        lines.append((f"boundary {index}|{index + 1} x={at:.1f}", "Metal5", at, *channel, True))
        for row, (low, high) in rows.items():
            lines.append((f"boundary {index}|{index + 1} {row}", "Metal5", at, low, high, True))
    for row, (low, high) in rows.items():
        middle = (low + high) / 2
        for index, (x, y) in enumerate(engines):
            left = x - (engines[1][0] - engines[0][0] - engine_width) / 2
            right = left + (engines[1][0] - engines[0][0])
            for layer in ("TopMetal1", "Metal2", "Metal4"):
                lines.append((f"{row} column {index}", layer, middle, left, right, False))

    worst = 0.0
    print(f"{'cut line':34} {'layer':10} {'wires':>6} {'tracks':>6} {'use %':>6}")
    for label, layer, at, low, high, vertical_cut in lines:
        crossing, tracks = use(layer, guides, at, low, high, vertical_cut, macros, sizes, supply, gcell)
        percent = 100.0 * crossing / tracks if tracks else 0.0
        if layer in HORIZONTAL:
            worst = max(worst, percent)
        flag = "" if percent <= arguments.limit else "  over"
        print(f"{label:34} {layer:10} {crossing:6d} {tracks:6d} {percent:6.1f}{flag}")
    print(f"worst Metal3 or Metal5 use: {worst:.1f} % (limit {arguments.limit:.0f} %)")
    return 0 if worst <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
