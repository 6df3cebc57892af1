#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_list.py
# Pin list of the routed top, from its DEF
# ------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "signoff"))
from north_pins import INTERFACE, interface_order  # noqa: E402


def fail(message):
    print(f"FAIL pin_list: {message}")
    sys.exit(1)


# Pin shape offsets turned by the DEF orientation
TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "inout"}


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"{path} lacks its UNITS, DIEAREA or PINS section")
    scale = int(units[1])
    box = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in re.split(r";\s*\n", section[2]):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        name = name[1].replace("\\", "")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not direction or not place or not layers:
            fail(f"pin {name} has no direction, placement or shape in {path}")
        if place[3] not in TURN:
            fail(f"pin {name} has an unknown orientation {place[3]}")
        origin_x, origin_y = int(place[1]), int(place[2])
        shapes = []
        for layer, *corners in layers:
            x1, y1 = TURN[place[3]](int(corners[0]), int(corners[1]))
            x2, y2 = TURN[place[3]](int(corners[2]), int(corners[3]))
            shapes.append((layer, (origin_x + min(x1, x2)) / scale, (origin_y + min(y1, y2)) / scale,
                           (origin_x + max(x1, x2)) / scale, (origin_y + max(y1, y2)) / scale))
        pins.append({"name": name, "direction": DIRECTIONS.get(direction[1], direction[1].lower()),
                     "supply": "+ SPECIAL" in entry or re.search(r"USE\s+(POWER|GROUND)", entry) is not None,
                     "shapes": shapes})
    if len(pins) != int(section[1]):
        fail(f"read {len(pins)} pins where {path} declares {section[1]}")
    return box, pins


# Edge that a shape touches
def edge(shape, box):
    _, x1, y1, x2, y2 = shape
    touching = [side for side, hit in (("north", y2 >= box[3]), ("south", y1 <= box[1]),
                                       ("west", x1 <= box[0]), ("east", x2 >= box[2])) if hit]
    return touching[0] if len(touching) == 1 else None


def number(value):
    return f"{value:,.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def signal_row(pin):
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    return [f"``{pin['name']}``", pin["direction"], layer, number((x1 + x2) / 2), number((y1 + y2) / 2),
            f"{number(x2 - x1)} x {number(y2 - y1)}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--run", required=True, help="run that made the DEF")
    parser.add_argument("--interface", default=str(INTERFACE))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not Path(arguments.def_path).is_file():
        fail(f"missing input {arguments.def_path}")

    order = interface_order(arguments.interface)
    box, pins = read_def(arguments.def_path)
    digest = hashlib.sha256(Path(arguments.def_path).read_bytes()).hexdigest()

    # Signal pins by edge
    sides = {"north": [], "west": [], "south": [], "east": []}
    for pin in (pin for pin in pins if not pin["supply"]):
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        side = edge(pin["shapes"][0], box)
        if side is None:
            fail(f"signal pin {pin['name']} does not touch exactly one die edge")
        sides[side].append(pin)
    centre_x = lambda pin: (pin["shapes"][0][1] + pin["shapes"][0][3]) / 2
    centre_y = lambda pin: (pin["shapes"][0][2] + pin["shapes"][0][4]) / 2
    sides["north"].sort(key=centre_x)
    sides["south"].sort(key=centre_x)
    sides["west"].sort(key=centre_y, reverse=True)
    sides["east"].sort(key=centre_y, reverse=True)

    # North order against the interface specification
    built = [pin["name"] for pin in sides["north"]]
    if built != order:
        wrong = next((index for index, (want, have) in enumerate(zip(order, built)) if want != have),
                     min(len(order), len(built)))
        fail(f"{len(built)} north pins against {len(order)} in the interface specification, first difference "
             f"at position {wrong}: {built[wrong] if wrong < len(built) else 'none'} where "
             f"{order[wrong] if wrong < len(order) else 'none'} belongs")
    north_x = [centre_x(pin) for pin in sides["north"]]
    pitches = [right - left for left, right in zip(north_x, north_x[1:])]
    north_layers = sorted({pin["shapes"][0][0] for pin in sides["north"]})

    # Supply straps, one row per net
    supply_rows = []
    for pin in (pin for pin in pins if pin["supply"]):
        straps = {}
        for shape in pin["shapes"]:
            key = (shape[0], round((shape[2] + shape[4]) / 2, 3))
            if key not in straps or shape[3] - shape[1] > straps[key][3] - straps[key][1]:
                straps[key] = shape
        centres = sorted(key[1] for key in straps)
        sizes = sorted({f"{number(shape[3] - shape[1])} x {number(shape[4] - shape[2])}" for shape in straps.values()})
        steps = sorted({round(upper - lower, 3) for lower, upper in zip(centres, centres[1:])})
        supply_rows.append([pin["name"], pin["direction"], ", ".join(sorted({key[0] for key in straps})),
                            str(len(straps)), ", ".join(sizes),
                            f"{number(centres[0])} to {number(centres[-1])}",
                            ", ".join(f"{step:g}" for step in steps) or "none"])

    header = ["Pin", "Dir", "Layer", "x (um)", "y (um)", "Size (um)"]
    name = Path(arguments.out).name
    lines = [
        ".. ------------------------------------------------------------------",
        f".. {name}",
        ".. Pin list of me_top as built",
        ".. ------------------------------------------------------------------",
        "..",
        f".. Generated by scripts/handoff/pin_list.py from {arguments.def_path}",
        f".. of run {arguments.run} (sha256 {digest}).",
        ".. Regenerate it with make pin-list rather than editing it.",
        "",
        f"The pins below are read from the final DEF of run {arguments.run}. Positions are pin centres in um",
        "from the die's lower-left corner, and sizes are width by height.",
        "",
        f"The {len(sides['north'])} north pins stand on {', '.join(north_layers)} from x = {number(north_x[0])} to "
        f"{number(north_x[-1])} um,",
        f"at a pitch of {min(pitches):.3f} to {max(pitches):.3f} um. They are listed below west to east, which is "
        "the",
        "vector-field processor's order of the Barbizon-ME Interface Specification, section 1.",
        "",
    ]
    lines += table(["Index"] + header, [[str(index)] + signal_row(pin) for index, pin in enumerate(sides["north"])])
    lines += ["", f"The {len(sides['west'])} west pins are listed below from north to south.", ""]
    lines += table(header, [signal_row(pin) for pin in sides["west"]])
    lines += ["", f"The {len(sides['south'])} south pins are listed below from west to east.", ""]
    lines += table(header, [signal_row(pin) for pin in sides["south"]])
    if sides["east"]:
        lines += ["", f"The {len(sides['east'])} east pins are listed below from north to south.", ""]
        lines += table(header, [signal_row(pin) for pin in sides["east"]])
    lines += ["", "The supply pins are horizontal straps across the die, listed below by net.", ""]
    lines += table(["Pin", "Dir", "Layer", "Straps", "Size (um)", "Centres, y (um)", "Pitch (um)"], supply_rows)

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(sides[side])} {side}" for side in sides)
    print(f"PASS pin_list: {counts} signal pins and {len(supply_rows)} supply nets from {arguments.def_path}, "
          f"north in the interface specification's order, written to {arguments.out}")


if __name__ == "__main__":
    main()
