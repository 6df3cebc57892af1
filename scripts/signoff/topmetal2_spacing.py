#!/usr/bin/env python3
# ------------------------------------------------------------------
# topmetal2_spacing.py
# Space beside wide TopMetal2 lines on long runs
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
NEIGHBOUR_UM = 60.0


def fail(message):
    print(f"FAIL topmetal2_spacing: {message}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError:
    fail("the klayout Python module is not available to this interpreter")


def layer_number(layer_map, name):
    """GDS layer and datatype of a layer's drawing in the kit's map"""
    for line in Path(layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"{layer_map} has no drawing entry for {name}")


def region_from_gds(path, layer, datatype):
    layout = db.Layout()
    layout.read(str(path))
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        fail(f"{path} has {len(top_cells)} top cells")
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region(), layout.dbu, layout
    # The region reads its shapes from the layout when it is first used, so
    # the layout is handed back to stay alive as long as the region.
    region = db.Region(top_cells[0].begin_shapes_rec(index))
    return region, layout.dbu, layout


def via_boxes(text, layer):
    """Boxes on the layer of each generated via in the VIAS section, about its origin"""
    boxes = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", text, re.S | re.M)
    if not section:
        return boxes
    for entry in section[1].split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if not name or not layers:
            rects = re.findall(rf"\+\s+RECT\s+{re.escape(layer)}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               entry)
            if name and rects:
                boxes[name[1]] = [tuple(map(int, rect)) for rect in rects]
            continue
        if layer not in (layers[1], layers[3]):
            continue
        cut = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+)", entry)
        spacing = re.search(r"\+\s+CUTSPACING\s+(\d+)\s+(\d+)", entry)
        enclosure = re.search(r"\+\s+ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        rows = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", entry)
        if not cut or not enclosure:
            fail(f"via {name[1]} on {layer} has no CUTSIZE or ENCLOSURE")
        row_count, column_count = (int(rows[1]), int(rows[2])) if rows else (1, 1)
        space_x, space_y = (int(spacing[1]), int(spacing[2])) if spacing else (0, 0)
        array_x = column_count * int(cut[1]) + (column_count - 1) * space_x
        array_y = row_count * int(cut[2]) + (row_count - 1) * space_y
        reach_x, reach_y = (int(enclosure[1]), int(enclosure[2])) if layer == layers[1] \
            else (int(enclosure[3]), int(enclosure[4]))
        half_x, half_y = array_x // 2 + reach_x, array_y // 2 + reach_y
        boxes[name[1]] = [(-half_x, -half_y, half_x, half_y)]
    return boxes


def region_from_def(path, layer):
    """The layer's shapes in the DEF's special nets, the power grid"""
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} lacks its UNITS or SPECIALNETS section")
    scale = int(units[1])
    vias = via_boxes(text, layer)
    region = db.Region()
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)((?:\s*\+\s*SHAPE\s+\S+)?)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\))+)"
                      r"(?:[ \t]+(?!NEW\b)([A-Za-z_]\S*))?")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+\d+)?\s*\)")
    for match in wire.finditer(section[1]):
        wire_layer, width, _, points_text, via = match.groups()
        points = []
        for x, y in point.findall(points_text):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if via in vias:
            for x1, y1, x2, y2 in vias[via]:
                region.insert(db.Box(points[-1][0] + x1, points[-1][1] + y1, points[-1][0] + x2, points[-1][1] + y2))
        if wire_layer != layer or int(width) == 0 or len(points) < 2:
            continue
        half = int(width) // 2
        # Special wires end at their points, without extension.
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                region.insert(db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            elif y1 == y2:
                region.insert(db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                region.insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], int(width)).polygon())
    for match in re.finditer(rf"\+\s+(?:RECT|POLYGON)\s+{re.escape(layer)}((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", section[1]):
        corners = [db.Point(int(x), int(y)) for x, y in point.findall(match[1])]
        if len(corners) == 2:
            region.insert(db.Box(corners[0], corners[1]))
        else:
            region.insert(db.Polygon(corners))
    return region, 1.0 / scale


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_path")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    arguments = parser.parse_args()
    path = Path(arguments.gds or arguments.def_path)
    for needed in (path, Path(arguments.layer_map)):
        if not needed.is_file():
            fail(f"missing input {needed}")

    layer, datatype = layer_number(arguments.layer_map, arguments.layer)
    if arguments.gds:
        region, dbu, layout = region_from_gds(path, layer, datatype)
        source_text = f"GDS layer {layer}/{datatype} of {path}"
    else:
        region, dbu = region_from_def(path, arguments.layer)
        source_text = f"special nets of {path}"
    region.merge()
    if region.is_empty():
        fail(f"no {arguments.layer} shapes in the {source_text}")

    def units(microns):
        return int(round(microns / dbu))

    # Lines wider than 5 um survive a shrink by half of that and the regrowth.
    wide = region.sized(-units(WIDE_UM / 2)).sized(units(WIDE_UM / 2)) & region
    run = units(RUN_UM) + 1

    # A wide line's own edges would shield its neighbours, so shielding is off.
    violations = region.separation_check(wide, units(SPACE_UM), min_projection=run, shielded=False)
    nearby = region.separation_check(wide, units(NEIGHBOUR_UM), min_projection=run, shielded=False)
    closest = min((pair.distance() * dbu for pair in nearby.each()), default=None)
    closest_text = f"closest long run {closest:.2f} um" if closest is not None else \
        f"no long run within {NEIGHBOUR_UM:g} um"
    figure = (f"{region.count()} {arguments.layer} shapes, {wide.count()} wider than {WIDE_UM:g} um, "
              f"{violations.count()} pairs closer than {SPACE_UM:g} um over a run above {RUN_UM:g} um, {closest_text}")
    if violations.count():
        for pair in list(violations.each())[:5]:
            box = pair.bbox()
            print(f"  {pair.distance() * dbu:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
        print(f"FAIL topmetal2_spacing: {figure} ({source_text})")
        sys.exit(1)
    print(f"PASS topmetal2_spacing: {figure} ({source_text})")


if __name__ == "__main__":
    main()
