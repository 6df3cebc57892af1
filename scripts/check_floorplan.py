#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LEFS = [
    KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]

# Floorplan targets of the specification
ENGINE_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
MACRO_EDGE_TOLERANCE = 20.0
EDGE_TOLERANCE = 0.5
TOP_LAYER = {"me_engine": "Metal5", "me_top": "TopMetal1"}
LOW_LAYERS = {"Metal1", "Metal2"}
ENGINE_CHAINS = 2
TOP_CHAINS = 9

NORTH_ORDER = ["cand_valid", "cand_ready", "cand_data", "px_valid", "px_ready", "px_data",
               "res_valid", "res_ready", "res_data"]
WEST_PORTS = ["ctl_clk", "ctl_rst_n", "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
SOUTH_PORTS = ["clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]

FLOP = re.compile(r"sg13g2_s?df\w+")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*")
FILL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*")
BUFFER = re.compile(r"sg13g2_buf_\d+")

failures = []
notes = []


def result(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    if not passed:
        failures.append(name)


def skipped(name, text):
    print(f"SKIP {name}: {text}")
    notes.append(name)


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_lefs():
    """{macro: (width, height, class, {pin: (direction, [rects])})}"""
    macros = {}
    for path in LEFS:
        text = path.read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin[2])]
                use = re.search(r"USE\s+(\w+)", pin[2])
                pins[pin[1]] = (direction[1] if direction else "INPUT", rects, use[1] if use else "SIGNAL")
            macros[match[1]] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE", pins)
    return macros


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    return [entry.strip() for entry in match[1].split(";") if entry.strip().startswith("-")] if match else None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units[1]) if units else 1000.0
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout = {"scale": scale, "die": tuple(float(value) / scale for value in die.groups()) if die else None}

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((row[1], float(row[2]) / scale, float(row[3]) / scale, int(row[5]), int(row[6]),
                     float(row[7]) / scale, float(row[8]) / scale))
    layout["rows"] = rows

    components = {}
    for entry in section(text, "COMPONENTS") or []:
        head = entry.split()
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        components[unescape(head[1])] = (head[2], (float(placed[1]) / scale, float(placed[2]) / scale, placed[3]) if placed else None)
    layout["components"] = components if section(text, "COMPONENTS") is not None else None

    pins = {}
    for entry in section(text, "PINS") or []:
        name = unescape(entry.split()[1])
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name] = {"use": use[1] if use else "SIGNAL", "direction": direction[1] if direction else "INPUT",
                      "at": (float(placed[1]) / scale, float(placed[2]) / scale) if placed else None}
    layout["pins"] = pins if section(text, "PINS") is not None else None

    nets = {}
    for entry in section(text, "NETS") or []:
        name = unescape(entry.split()[1])
        nets[name] = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
    layout["nets"] = nets if section(text, "NETS") is not None else None
    return layout


def flow_settings(config, names):
    """The flow's values of these variables, as its make reads them."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    values = {}
    for name in names:
        command = ["make", "-s", "--no-print-directory", "-f", f"{flow_home}/Makefile",
                   f"DESIGN_CONFIG={Path(config).resolve()}", f"print-{name}"]
        output = subprocess.run(command, capture_output=True, text=True, env={**os.environ, "MAKEFLAGS": ""}).stdout
        found = re.search(rf"^{name}: ?(.*)$", output, re.M)
        if found is None:
            sys.exit(f"check_floorplan.py: the flow gave no value of {name} for {config}")
        values[name] = found[1].strip()
    return values


def netlist_cells(path, top):
    text = Path(path).read_text()
    body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"check_floorplan.py: no module {top} in {path}")
    code = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", body[1], flags=re.S)
    return re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\\?\S+\s*\(", code, re.M)


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def footprint(lef, master, placed):
    width, height = lef[master][0], lef[master][1]
    x, y, orient = placed
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def edge_of(point, die):
    x, y = point
    if abs(y - die[3]) <= EDGE_TOLERANCE:
        return "north"
    if abs(y - die[1]) <= EDGE_TOLERANCE:
        return "south"
    if abs(x - die[0]) <= EDGE_TOLERANCE:
        return "west"
    if abs(x - die[2]) <= EDGE_TOLERANCE:
        return "east"
    return "inside"


def pin_face(lef, master, orient):
    """The edge that a macro's signal pins face once placed."""
    width, height, _, pins = lef[master]
    ys = [(rect[1] + rect[3]) / 2 for direction, rects, use in pins.values() if use == "SIGNAL" for rect in rects]
    low = sum(ys) / len(ys) < height / 2
    facing = {"N": low, "FN": low, "S": not low, "FS": not low}
    if orient not in facing:
        return "sideways"
    return "south" if facing[orient] else "north"


def core_box(layout):
    """Rows and macros together: rows are cut where a macro stands."""
    rows = layout["rows"]
    if not rows:
        return None
    boxes = [(x, y, x + count_x * step_x if count_x > 1 else x + step_x, y + (count_y * step_y if count_y > 1 else 3.78))
             for _, x, y, count_x, count_y, step_x, step_y in rows]
    for master, placed in (layout["components"] or {}).values():
        if placed and LEF_CACHE.get(master, (0, 0, "CORE"))[2] == "BLOCK":
            boxes.append(footprint(LEF_CACHE, master, placed))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def bus_key(name):
    match = re.fullmatch(r"(.*?)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, -1)


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def scan_twin(master, lef):
    twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
    return twin if FLOP.fullmatch(master) and twin in lef else master


def check_utilization(layout, lef, synth, level):
    if level != "me_engine":
        return skipped("utilization", "no utilization target at this level")
    core = core_box(layout)
    if core is None:
        return result("utilization", False, "the DEF has no rows, so the core area is unknown")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if synth:
        masters = netlist_cells(synth, level)
        source = "synthesized netlist"
    elif layout["components"]:
        masters = [master for master, _ in layout["components"].values()]
        source = "placed cells"
    else:
        return result("utilization", False, "no netlist and no placed cells to measure")
    unknown = sorted({master for master in masters if master not in lef})
    if unknown:
        return result("utilization", False, f"cells without a LEF size: {', '.join(unknown[:5])}")
    # The flow removes synthesis buffers before it places (REMOVE_ABC_BUFFERS),
    # so they are left out of the netlist's area, and it swaps every flop for
    # its scan flop at the floorplan, so a flop counts at its scan twin's size.
    if synth:
        masters = [scan_twin(master, lef) for master in masters if not BUFFER.fullmatch(master)]
    area = sum(lef[master][0] * lef[master][1] for master in masters if not FILL.fullmatch(master))
    share = area / core_area
    if level != "me_engine":
        return result("utilization", True, f"{share:.1%} of the core, from the {source} (no target at this level)")
    low, high = ENGINE_UTILIZATION - UTILIZATION_TOLERANCE, ENGINE_UTILIZATION + UTILIZATION_TOLERANCE
    result("utilization", low <= share <= high,
           f"{share:.1%} of {core_area:,.0f} um2 from the {source} without synthesis buffers, flops as scan flops, target {ENGINE_UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%} points")
    if layout["components"] and synth:
        placed = sum(lef[m][0] * lef[m][1] for m, _ in layout["components"].values() if m in lef and not FILL.fullmatch(m))
        print(f"     placed cells fill {placed / core_area:.1%} of the core")


def check_halos(layout, lef, halo):
    components = layout["components"]
    if not components:
        return result("halos", False, "the DEF has no placed components")
    macros = {name: footprint(lef, master, placed) for name, (master, placed) in components.items()
              if placed and lef.get(master, (0, 0, "CORE"))[2] == "BLOCK"}
    if not macros:
        return result("halos", False, "no macro is placed")
    if halo is None or min(halo) <= 0:
        return result("halos", False, f"the flow sets no keep-out around macros ({halo})")
    intruders = []
    for name, (master, placed) in components.items():
        if not placed or name in macros or master not in lef or lef[master][2] == "BLOCK":
            continue
        box = footprint(lef, master, placed)
        for macro, outline in macros.items():
            if (box[0] < outline[2] + halo[0] and box[2] > outline[0] - halo[0] and
                    box[1] < outline[3] + halo[1] and box[3] > outline[1] - halo[1]):
                intruders.append(f"{name} at {macro}")
    result("halos", not intruders,
           f"{len(intruders)} cells inside the {halo[0]:g} x {halo[1]:g} um keep-out of {len(macros)} macros"
           + (f", such as {', '.join(intruders[:3])}" if intruders else ""))


def check_engine_pins(layout):
    pins, die = layout["pins"], layout["die"]
    if not pins or die is None:
        return result("pins", False, "the DEF has no pins or no die area")
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in signal.items() if pin["at"] is None)
    wrong = sorted(f"{name} {edge_of(pin['at'], die)}" for name, pin in signal.items()
                   if pin["at"] is not None and edge_of(pin["at"], die) != "north")
    result("pins", not wrong and not unplaced,
           f"{len(signal)} signal pins, {len(wrong)} off the north edge"
           + (f": {', '.join(wrong[:8])}" if wrong else "") + (f", {len(unplaced)} unplaced" if unplaced else ""))


def check_top_pins(layout):
    pins, die, components = layout["pins"], layout["die"], layout["components"] or {}
    if not pins or die is None:
        return result("pins", False, "the DEF has no pins or no die area")
    placed = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and pin["at"]}
    north = sorted((pin["at"][0], name) for name, pin in placed.items() if edge_of(pin["at"], die) == "north")
    order = [name for _, name in north]
    wanted = sorted((name for name in placed if bus_key(name)[0] in NORTH_ORDER),
                    key=lambda name: (NORTH_ORDER.index(bus_key(name)[0]), bus_key(name)[1]))
    result("pins/north", order == wanted,
           f"{len(order)} north pins; the streams must run cand_*, px_*, res_* west to east, bits ascending"
           + ("" if order == wanted else f", first difference at {next((a, b) for a, b in zip(order + [''] * len(wanted), wanted) if a != b)}"))

    west = [name for name, pin in placed.items() if bus_key(name)[0] in WEST_PORTS and edge_of(pin["at"], die) != "west"]
    result("pins/west", not west, "register port on the west edge" + (f", off it: {', '.join(sorted(west)[:6])}" if west else ""))

    engines = sorted((placed_at[0], name) for name, (master, placed_at) in components.items() if master == "me_engine" and placed_at)
    south = [name for name in placed if bus_key(name)[0] in SOUTH_PORTS]
    if len(engines) != 4:
        return result("pins/south", False, f"found {len(engines)} engines, so the channel between the second and third is unknown")
    second = engines[1][1]
    gap_west = components[second][1][0] + (lef_width(components[second][0]) or 0)
    gap_east = engines[2][0]
    off = [name for name in south if edge_of(placed[name]["at"], die) != "south" or not gap_west <= placed[name]["at"][0] <= gap_east]
    result("pins/south", not off, f"clock, reset and scan pins on the south edge between x = {gap_west:.1f} and {gap_east:.1f} um"
           + (f", outside: {', '.join(sorted(off)[:6])}" if off else ""))


LEF_CACHE = {}


def lef_width(master):
    return LEF_CACHE.get(master, (None,))[0]


def check_engine_macros(layout, lef):
    components = layout["components"]
    core = core_box(layout)
    if not components or core is None:
        return result("macros", False, "the DEF has no components or no rows")
    memories = [(name, master, placed) for name, (master, placed) in components.items() if master.startswith("RM_IHPSG13_1P_256x64")]
    if len(memories) != 1 or memories[0][2] is None:
        return result("macros", False, f"expected one placed reference memory, found {len(memories)}")
    name, master, placed = memories[0]
    face = pin_face(lef, master, placed[2])
    box = footprint(lef, master, placed)
    gap = box[1] - core[1]
    result("macros", face == "north" and gap <= MACRO_EDGE_TOLERANCE,
           f"{name} in {placed[2]}, pins facing {face}, {gap:.1f} um above the core's south edge (at most {MACRO_EDGE_TOLERANCE:g})")


def check_top_macros(layout, lef):
    components = layout["components"] or {}
    banks = sorted(((placed[1], placed[0]), name, master, placed) for name, (master, placed) in components.items()
                   if master.startswith("RM_IHPSG13_1P_512x64") and placed)
    if len(banks) != 8:
        return result("macros", False, f"expected eight placed banks, found {len(banks)}")
    south, north = banks[:4], banks[4:]
    wrong = [f"{name} faces {pin_face(lef, master, placed[2])}" for _, name, master, placed in south if pin_face(lef, master, placed[2]) != "north"]
    wrong += [f"{name} faces {pin_face(lef, master, placed[2])}" for _, name, master, placed in north if pin_face(lef, master, placed[2]) != "south"]
    rows = {round(key[0], 1) for key, *_ in south}, {round(key[0], 1) for key, *_ in north}
    result("macros", not wrong and all(len(row) == 1 for row in rows),
           "banks in two rows, the south row facing north and the north row facing south" + (f": {', '.join(wrong)}" if wrong else ""))


def check_scan(layout, lef, level):
    components, nets, pins = layout["components"], layout["nets"], layout["pins"] or {}
    if not components:
        return result("scan/flops", False, "the DEF has no components")
    flops = {name: master for name, (master, _) in components.items() if FLOP.fullmatch(master)}
    plain = sorted(name for name, master in flops.items() if not SCAN_FLOP.fullmatch(master))
    result("scan/flops", bool(flops) and not plain,
           f"{len(flops)} flops, {len(plain)} not scan flops" + (f", such as {', '.join(plain[:3])}" if plain else ""))
    if nets is None:
        return result("scan/chains", False, "the DEF has no nets")

    # Connectivity by pin
    pin_net, driver, loads = {}, {}, defaultdict(list)
    for net, members in nets.items():
        for instance, pin in members:
            pin_net[instance, pin] = net
            if instance == "PIN":
                outward = pins.get(pin, {}).get("direction") == "INPUT"
            else:
                master = components.get(instance, ("",))[0]
                outward = lef.get(master, (0, 0, "", {}))[3].get(pin, ("INPUT",))[0] == "OUTPUT"
            if outward:
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def source(net):
        seen = 0
        while net in driver and seen < 64:
            instance, pin = driver[net]
            if instance == "PIN":
                return ("PIN", pin)
            master = components[instance][0]
            if not PASS_THROUGH.fullmatch(master):
                return (instance, pin)
            inputs = [p for p, (direction, _, _) in lef[master][3].items() if direction == "INPUT"]
            net = pin_net.get((instance, inputs[0]))
            seen += 1
        return None

    def sinks(net, depth=0):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
            elif PASS_THROUGH.fullmatch(components[instance][0]) and depth < 64:
                outputs = [p for p, (direction, _, _) in lef[components[instance][0]][3].items() if direction == "OUTPUT"]
                found += sinks(pin_net.get((instance, outputs[0])), depth + 1)
            else:
                found.append((instance, pin))
        return found

    def fed(name):
        origin = source(pin_net[name, "SCD"]) if (name, "SCD") in pin_net else None
        return origin is not None and (origin[0] == "PIN" or origin[1] in ("Q", "Q_N"))

    stitched = [name for name in flops if fed(name)]
    if not stitched:
        return skipped("scan/chains", "no scan flop's data input comes from a flop or a port yet: the chains are not stitched in this database")

    def clock_root(name):
        net = pin_net.get((name, "CLK"))
        for _ in range(64):
            if net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return pin
            master = components[instance][0]
            if CLOCK_GATE.fullmatch(master):
                net = pin_net.get((instance, "CLK"))
            elif PASS_THROUGH.fullmatch(master):
                inputs = [p for p, (direction, _, _) in lef[master][3].items() if direction == "INPUT"]
                net = pin_net.get((instance, inputs[0]))
            else:
                return f"{instance}/{pin}"
        return None

    chains, visited, problems = [], set(), []
    heads = sorted((name for name, pin in pins.items() if bus_key(name)[0] == "scan_in"), key=bus_key)
    for head in heads:
        chain, net = [], pin_net.get(("PIN", head))
        while net is not None:
            scan_loads = [(instance, pin) for instance, pin in sinks(net)
                          if pin == "SCD" or bus_key(pin)[0] == ("scan_out" if instance == "PIN" else "scan_in")]
            if len(scan_loads) != 1:
                problems.append(f"{head} splits or stops after {len(chain)} flops")
                break
            instance, pin = scan_loads[0]
            if instance == "PIN":
                chain.append(pin)
                break
            if pin != "SCD":
                # A hardened block's own chain: on from its scan output of the same index
                chain.append(f"{instance}/{pin}")
                net = pin_net.get((instance, pin.replace("scan_in", "scan_out")))
                continue
            if instance in visited:
                problems.append(f"{head} meets {instance} twice")
                break
            visited.add(instance)
            chain.append(instance)
            net = pin_net.get((instance, "Q"))
        chains.append((head, chain))

    wanted = ENGINE_CHAINS if level == "me_engine" else TOP_CHAINS
    for head, chain in chains:
        members = [name for name in chain if name in flops]
        blocks = [name for name in chain if "/scan_in" in name]
        roots = {clock_root(name) for name in members}
        if not chain or chain[-1] in flops:
            problems.append(f"{head} reaches no scan output")
        if len(roots) > 1:
            problems.append(f"{head} mixes clocks {sorted(map(str, roots))}")
        if members and re.search(r"stage1\b", members[-1]):
            problems.append(f"{head} ends on a synchronizer's first stage, {members[-1]}")
        print(f"     {head}: {len(members)} flops" + (f" and {', '.join(blocks)}" if blocks else "")
              + f", clock {', '.join(sorted(map(str, roots)))}, out at {chain[-1] if chain else '-'}")
    missing = sorted(set(flops) - visited)
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {', '.join(missing[:3])}")
    if len(chains) != wanted:
        problems.append(f"{len(chains)} chains, {wanted} wanted")
    result("scan/chains", not problems, f"{len(chains)} chains over {len(visited)} flops" + (f": {'; '.join(problems[:6])}" if problems else ""))


def check_layers(settings, level):
    top = settings["MAX_ROUTING_LAYER"]
    low = settings["MIN_ROUTING_LAYER"]
    result("layers", top == TOP_LAYER[level] and low in LOW_LAYERS,
           f"signals on {low} to {top}, {TOP_LAYER[level]} wanted at the top of the stack")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["me_engine", "me_top"])
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--config")
    parser.add_argument("--synth")
    args = parser.parse_args()

    lef = read_lefs()
    LEF_CACHE.update(lef)
    print(f"floorplan and scan targets of {args.level}")

    halo = None
    if args.config:
        settings = flow_settings(args.config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_PLACE_HALO"])
        check_layers(settings, args.level)
        numbers = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
        halo = (numbers + numbers)[:2] if numbers else None
    else:
        skipped("layers", "no flow settings given")

    if args.layout:
        layout = read_def(args.layout)
        check_utilization(layout, lef, args.synth, args.level)
        check_halos(layout, lef, halo)
        if args.level == "me_engine":
            check_engine_pins(layout)
            check_engine_macros(layout, lef)
        else:
            check_top_pins(layout)
            check_top_macros(layout, lef)
        check_scan(layout, lef, args.level)
    else:
        skipped("placement", "no placed DEF of this level given: utilization, keep-outs, pins, macros and chains are not checked")

    print(f"{len(failures)} failed" + (f" ({', '.join(failures)})" if failures else "") +
          (f", {len(notes)} not checked ({', '.join(notes)})" if notes else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
