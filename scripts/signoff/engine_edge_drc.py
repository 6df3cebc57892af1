#!/usr/bin/env python3
# ------------------------------------------------------------------
# engine_edge_drc.py
# Sign-off DRC markers inside the engines, checked on the GDS
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Minimum width and space of the routing metals in the kit's rules (um)
RULES = {
    "M1.a": ("Metal1", "width", 0.16), "M1.b": ("Metal1", "space", 0.18),
    "M2.a": ("Metal2", "width", 0.20), "M2.b": ("Metal2", "space", 0.21),
    "M3.a": ("Metal3", "width", 0.20), "M3.b": ("Metal3", "space", 0.21),
    "M4.a": ("Metal4", "width", 0.20), "M4.b": ("Metal4", "space", 0.21),
    "M5.a": ("Metal5", "width", 0.20), "M5.b": ("Metal5", "space", 0.21),
}
WINDOW_UM = 2.0
TOUCH_UM = 0.01
ENGINE = "me_engine"


def fail(message):
    print(f"FAIL engine_edge_drc: {message}")
    sys.exit(1)


try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError:
    fail("the klayout Python module is not available to this interpreter")


def layer_number(layer_map, name):
    """GDS layer and datatype of a layer's drawing in the kit's map"""
    for line in Path(layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"{layer_map} has no drawing entry for {name}")


def markers(drc_dir):
    """Rule and box (um) of every marker in the sign-off run's reports"""
    reports = sorted(Path(drc_dir).glob("*.lyrdb"))
    if not reports:
        fail(f"no marker report (*.lyrdb) in {drc_dir}")
    found = []
    for report in reports:
        database = rdb.ReportDatabase("")
        database.load(str(report))
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name().strip("'")
            numbers = []
            for value in item.each_value():
                numbers += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", str(value))]
            if len(numbers) < 4 or len(numbers) % 2:
                fail(f"marker of {rule} in {report.name} has no readable place: {numbers}")
            xs, ys = numbers[0::2], numbers[1::2]
            found.append((report.name, rule, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return reports, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc-dir", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    args = parser.parse_args()

    reports, found = markers(args.drc_dir)
    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail(f"{args.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]
    engine = layout.cell(ENGINE)
    if engine is None:
        fail(f"{args.gds} holds no {ENGINE} cell")
    outlines = [instance.dbbox() for instance in top.each_inst() if instance.cell_index == engine.cell_index()]
    if not outlines:
        fail(f"{args.gds} places no {ENGINE}")

    outside = []
    unknown = []
    confirmed = []
    for report, rule, box in found:
        if rule not in RULES:
            unknown.append(f"{rule} in {report}")
            continue
        if not any(outline.contains(box.p1) and outline.contains(box.p2) for outline in outlines):
            outside.append(f"{rule} at {box}")
            continue
        layer_name, kind, value = RULES[rule]
        index = layout.find_layer(*layer_number(args.layer_map, layer_name))
        if index is None:
            fail(f"{args.gds} has no {layer_name}")
        window = box.enlarged(WINDOW_UM, WINDOW_UM).to_itype(layout.dbu)
        shapes = (db.Region(top.begin_shapes_rec_touching(index, window)) & db.Region(window)).merged()
        limit = int(round(value / layout.dbu))
        errors = shapes.width_check(limit) if kind == "width" else shapes.space_check(limit)
        near = db.Region(box.enlarged(TOUCH_UM, TOUCH_UM).to_itype(layout.dbu))
        if any(not (db.Region(pair.bbox()) & near).is_empty() for pair in errors.each()):
            confirmed.append(f"{rule} at {box}")

    inside = len(found) - len(outside) - len(unknown)
    print(f"{len(found)} markers in {len(reports)} reports, {inside} inside {len(outlines)} engines")
    for line in unknown:
        print(f"  rule outside this check: {line}")
    for line in outside:
        print(f"  outside the engines: {line}")
    for line in confirmed:
        print(f"  also in the GDS: {line}")
    if unknown or outside or confirmed:
        fail(f"{len(confirmed)} markers also in {args.gds}, {len(outside)} outside the engines, "
             f"{len(unknown)} of other rules")
    print(f"PASS engine_edge_drc: none of the {inside} markers inside the engines is in {args.gds}, "
          f"where each engine's vias join its wires")


if __name__ == "__main__":
    main()
