#!/usr/bin/env python3
# ------------------------------------------------------------------
# engine_channels.py
# Plain channels between the placed engines
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ENGINES = [f"u_engine{index}" for index in range(4)]


def fail(message):
    print(f"FAIL engine_channels: {message}")
    sys.exit(1)


def macro_size(lef, name):
    text = Path(lef).read_text()
    match = re.search(rf"^\s*MACRO\s+{re.escape(name)}\b(.*?)^\s*END\s+{re.escape(name)}\b", text, re.S | re.M)
    if not match:
        fail(f"{lef} has no MACRO {name}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match[1], re.M)
    if not size:
        fail(f"MACRO {name} in {lef} has no SIZE")
    return float(size[1]), float(size[2])


def placed_engines(def_path, master):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{def_path} has no UNITS line")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{def_path} has no COMPONENTS section")
    placed = {}
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\b[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    for name, x, y, orientation in pattern.findall(section[1]):
        scale = int(units[1])
        placed[name.replace("\\", "")] = (int(x) / scale, int(y) / scale, orientation)
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", default="me_engine")
    parser.add_argument("--limit-um", type=float, default=40.0)
    arguments = parser.parse_args()
    for path in (arguments.def_path, arguments.lef):
        if not Path(path).is_file():
            fail(f"missing input {path}")

    width, height = macro_size(arguments.lef, arguments.master)
    placed = placed_engines(arguments.def_path, arguments.master)
    missing = [name for name in ENGINES if name not in placed]
    if missing:
        fail(f"{', '.join(missing)} not placed in {arguments.def_path}")

    boxes = []
    for name in ENGINES:
        x, y, orientation = placed[name]
        turned = orientation in ("E", "W", "FE", "FW")
        span_x, span_y = (height, width) if turned else (width, height)
        boxes.append((x, y, x + span_x, y + span_y, name))
    boxes.sort()

    # Engines sit in one row, so each neighbour pair must share rows.
    gaps = []
    for left, right in zip(boxes, boxes[1:]):
        overlap = min(left[3], right[3]) - max(left[1], right[1])
        if overlap <= 0:
            fail(f"{left[4]} and {right[4]} do not face each other (vertical overlap {overlap:.2f} um)")
        gaps.append((right[0] - left[2], left[4], right[4]))

    listed = ", ".join(f"{gap:.2f} um ({left}-{right})" for gap, left, right in gaps)
    widest = max(gap for gap, _, _ in gaps)
    if widest > arguments.limit_um or min(gap for gap, _, _ in gaps) < 0:
        print(f"FAIL engine_channels: channels {listed}, limit {arguments.limit_um:g} um and no overlap")
        sys.exit(1)
    print(f"PASS engine_channels: channels {listed}, widest {widest:.2f} um within {arguments.limit_um:g} um")


if __name__ == "__main__":
    main()
