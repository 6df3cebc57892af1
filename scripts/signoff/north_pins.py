#!/usr/bin/env python3
# ------------------------------------------------------------------
# north_pins.py
# North-edge pin order as built, and its list
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL north_pins: {message}")
    sys.exit(1)


INTERFACE = Path(__file__).resolve().parents[2] / "doc" / "interface.rst"


# Rows of a simple table, continuation lines joined
def table_rows(lines, start):
    border = lines[start]
    spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
    rows = []
    index = start + 1
    borders = 0
    while index < len(lines) and borders < 2:
        line = lines[index]
        index += 1
        if line.strip() and set(line.strip()) <= {"=", " "}:
            borders += 1
            continue
        if not line.strip():
            continue
        cells = [line[begin:(spans[number + 1][0] if number + 1 < len(spans) else len(line))].strip()
                 for number, (begin, _) in enumerate(spans)]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
    return rows


# North pins west to east, from the interface specification's edge table
def interface_order(path):
    if not Path(path).is_file():
        fail(f"missing interface specification {path}")
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        if not re.match(r"^=+(\s+=+)+\s*$", line):
            continue
        if number + 1 >= len(lines) or not re.match(r"^Edge\s+Ports\b", lines[number + 1]):
            continue
        rows = table_rows(lines, number)
        north = [cells[1] for cells in rows[1:] if cells[0] == "north"]
        if len(north) != 1:
            fail(f"{path}: the edge table has {len(north)} north rows")
        text = north[0]
        if "bits ascending" in text:
            ascending = True
        elif "bits descending" in text:
            ascending = False
        else:
            fail(f"{path}: the north row gives no bit order")
        order = []
        for name, high, low in re.findall(r"``([A-Za-z_]\w*)(?:\[(\d+):(\d+)\])?``", text):
            if not high:
                order.append(name)
                continue
            bits = sorted(range(min(int(high), int(low)), max(int(high), int(low)) + 1), reverse=not ascending)
            order += [f"{name}[{bit}]" for bit in bits]
        if not order or len(set(order)) != len(order):
            fail(f"{path}: the north row names no pins, or one twice")
        return order
    fail(f"{path} has no edge table with a north row")


def read_pins(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"{def_path} lacks its UNITS, DIEAREA or PINS section")
    scale = int(units[1])
    top = int(die[4])
    pins = []
    for entry in section[1].split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not name:
            continue
        if not place or not layer:
            pins.append((name[1].replace("\\", ""), None, None, None, None))
            continue
        x, y = int(place[1]), int(place[2])
        reach = max(abs(int(layer[index])) for index in range(2, 6))
        north = top - y <= reach
        pins.append((name[1].replace("\\", ""), x / scale, y / scale, layer[1], north))
    if not pins:
        fail(f"{def_path} has no pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--interface", default=str(INTERFACE), help="interface specification with the north order")
    parser.add_argument("--list", help="hand-off list of the north-edge pins as built")
    arguments = parser.parse_args()
    if not Path(arguments.def_path).is_file():
        fail(f"missing input {arguments.def_path}")

    expected = interface_order(arguments.interface)
    pins = read_pins(arguments.def_path)
    unplaced = [name for name, x, _, _, _ in pins if name in expected and x is None]
    if unplaced:
        fail(f"{len(unplaced)} stream pins are not placed, such as {', '.join(unplaced[:3])}")
    north = sorted((x, name, y, layer) for name, x, y, layer, on_north in pins if on_north)
    built = [name for _, name, _, _ in north]

    if arguments.list:
        lines = [f"# north_pins.csv: generated by scripts/signoff/north_pins.py from {arguments.def_path}",
                 "# order,pin,x_um,y_um,layer (west to east)"]
        lines += [f"{index},{name},{x:.3f},{y:.3f},{layer}" for index, (x, name, y, layer) in enumerate(north)]
        Path(arguments.list).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.list).write_text("\n".join(lines) + "\n")

    missing = [name for name in expected if name not in built]
    foreign = [name for name in built if name not in expected]
    misplaced = [(index, want, have) for index, (want, have) in enumerate(zip(expected, built)) if want != have]
    if missing or foreign or misplaced or len(built) != len(expected):
        details = []
        if missing:
            details.append(f"{len(missing)} missing from the north edge ({', '.join(missing[:3])})")
        if foreign:
            details.append(f"{len(foreign)} other pins there ({', '.join(foreign[:3])})")
        if misplaced:
            index, want, have = misplaced[0]
            details.append(f"{len(misplaced)} out of order, first at position {index}: {have} where {want} belongs")
        fail(f"{len(built)} north pins against {len(expected)} expected: {'; '.join(details)}")
    span = north[-1][0] - north[0][0]
    print(f"PASS north_pins: {len(built)} pins west to east from {built[0]} at {north[0][0]:.2f} um "
          f"to {built[-1]} at {north[-1][0]:.2f} um ({span:.2f} um), as the interface specification orders them")


if __name__ == "__main__":
    main()
