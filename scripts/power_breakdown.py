#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py
# Sign-off power of the top by group and unit
# ------------------------------------------------------------------
"""Breaks the top's sign-off power on the workload down by group, by unit
and by clock tier, and lists the clock gates with their enable activity.

Reads a top sign-off folder (report.json, power/instances.tsv,
power/clocks.log, activity/activity.tcl), the top's final netlist, and the
engine's sign-off folder and netlist for the engine's own gates. Writes a
reStructuredText file of tables, or fails on any input it cannot read."""

import argparse
import collections
import csv
import json
import re
import sys

CLOCK_TIERS = [
    ("root", r"^clock_root$"),
    ("root buffers", r"^clock_root_"),
    ("drivers", r"^clock_(west|east|column\d+)$"),
    ("feeders", r"^clock_feed"),
    ("region drivers", r"^clock_region_"),
    ("delay buffers", r"^clock_pad"),
    ("engines' branch", r"^engine_clock"),
]

UNITS = [
    ("bank {0}", r"^u_xbar\.g_bank\[(\d)\]\."),
    ("request station {0}", r"^u_xbar\.g_request\[(\d)\]\."),
    ("return station {0}", r"^u_xbar\.g_return\[(\d)\]\."),
    ("crossbar schedule", r"^u_xbar\."),
    ("loader", r"^u_loader\."),
    ("reference staging", r"^u_ref_staging\."),
    ("reference statistics", r"^u_ref_stats\."),
    ("dispatcher and merge", r"^u_(dispatcher|merge)\."),
    ("register port", r"^u_(reg_port|core_regs)\."),
]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_netlist(path):
    """Cells with their connections: name -> (cell, {pin: net})."""
    text = read_text(path)
    cells = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_activity(path):
    """Pin name -> (transitions per second, duty)."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_groups(path):
    groups = collections.defaultdict(set)
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[1]].add(fields[2])
    if not groups["clock"] or not groups["sequential"]:
        fail(f"no clock or sequential group in {path}")
    return groups


def read_instances(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows[row["instance"]] = row
    if not rows:
        fail(f"no instances in {path}")
    return rows


def is_tie_or_fill(cell):
    return re.match(r"sg13g2_(fill|decap|tie|antenna)", cell) is not None


def unit_of_name(name):
    for label, pattern in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if pin in ("X", "Y", "Q", "Q_N", "GCLK", "A_DOUT") or pin.startswith("A_DOUT"):
                    self.drivers[net] = name
                else:
                    self.loads[net].append(name)

    def outputs(self, name):
        cell, pins = self.cells[name]
        return [net for pin, net in pins.items() if pin in ("X", "Y", "Q", "Q_N", "GCLK")]

    def inputs(self, name):
        cell, pins = self.cells[name]
        return [net for pin, net in pins.items() if pin not in ("X", "Y", "Q", "Q_N", "GCLK")]

    def unit(self, name, limit=12):
        """Unit of a flat-named cell: that of the first named cell that its
        outputs reach, else that of the first named cell behind its inputs."""
        for direction in ("forward", "backward"):
            seen = {name}
            frontier = [name]
            for _ in range(limit):
                following = []
                for current in frontier:
                    nets = self.outputs(current) if direction == "forward" else self.inputs(current)
                    for net in nets:
                        neighbours = self.loads.get(net, []) if direction == "forward" \
                            else [self.drivers[net]] if net in self.drivers else []
                        for neighbour in neighbours:
                            if neighbour in seen:
                                continue
                            seen.add(neighbour)
                            unit = unit_of_name(neighbour)
                            if unit:
                                return unit
                            following.append(neighbour)
                frontier = following
                if not frontier:
                    break
        return "ports and other top logic"


def clock_tier(name, cell):
    for label, pattern in CLOCK_TIERS:
        if re.match(pattern, name):
            return label
    if "lgcp" in cell:
        return "clock gates"
    return "builder's trees"


def milliwatts(row, field):
    return float(row[field]) * 1e3


def table(title_sentence, header, rows, widths=None):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [title_sentence, "", rule]
    lines.append("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def gate_table(netlist_cells, activity, prefix=""):
    rows = []
    gates = sorted(name for name, (cell, pins) in netlist_cells.items() if "lgcp" in cell)
    for name in gates:
        pin = f"{name}.GATE"
        if pin not in activity:
            fail(f"no activity for {pin}")
        rows.append((prefix + re.sub(r"\.u_gate$", "", name), f"{activity[pin][1]:.3f}"))
    return rows


def gated_share(netlist, register_names):
    """Registers whose clock comes through a clock gate, through tree buffers."""
    gated = 0
    for name in register_names:
        cell, pins = netlist.cells[name]
        net = pins.get("CLK")
        through_gate = False
        for _ in range(30):
            driver = netlist.drivers.get(net)
            if driver is None:
                break
            driver_cell = netlist.cells[driver][0]
            if "lgcp" in driver_cell:
                through_gate = True
                break
            if not re.match(r"sg13g2_(buf|inv)_", driver_cell):
                break
            net = netlist.cells[driver][1].get("A")
        gated += through_gate
    return gated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--engine-signoff", required=True, help="the engine's sign-off folder")
    parser.add_argument("--engine-netlist", required=True, help="the engine's final netlist")
    parser.add_argument("--run", required=True, help="name of the run in the tables' sentences")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.loads(read_text(f"{args.signoff}/report.json"))
    try:
        total_mw = float(report["figures"]["power_mw"])
        clock_mw = float(report["figures"]["clock_power_mw"])
    except KeyError:
        fail(f"no power figures in {args.signoff}/report.json")
    instances = read_instances(f"{args.signoff}/power/instances.tsv")
    groups = read_groups(f"{args.signoff}/power/clocks.log")
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    netlist = Netlist(read_netlist(args.netlist))
    engine_activity = read_activity(f"{args.engine_signoff}/activity/activity.tcl")
    engine_netlist = Netlist(read_netlist(args.engine_netlist))

    # Groups
    group_power = collections.Counter()
    group_cells = collections.Counter()
    leakage = 0.0
    unit_power = collections.Counter()
    unit_cells = collections.Counter()
    tier_power = collections.Counter()
    tier_cells = collections.Counter()
    for name, row in instances.items():
        cell = row["cell"]
        dynamic = milliwatts(row, "internal_w") + milliwatts(row, "switching_w")
        leakage += milliwatts(row, "leakage_w")
        if cell == "me_engine":
            continue
        if name in groups["clock"]:
            group = "clock tree cells and nets"
            tier = clock_tier(name, cell)
            tier_power[tier] += dynamic
            tier_cells[tier] += 1
            unit = "clock distribution"
        else:
            if cell.startswith("RM_IHPSG13"):
                group = "bank SRAMs"
            elif name in groups["sequential"]:
                group = "registers"
            elif name.startswith("long_haul_"):
                group = "long-haul repeaters"
            else:
                group = "other logic"
            unit = unit_of_name(name)
            if unit is None:
                unit = netlist.unit(name) if name in netlist.cells else "ports and other top logic"
        group_power[group] += dynamic
        if not is_tie_or_fill(cell):
            group_cells[group] += 1
            unit_cells[unit] += 1
        unit_power[unit] += dynamic

    listed = sum(group_power.values()) + leakage
    engines_mw = total_mw - listed
    if engines_mw < 0:
        fail("the instances' power exceeds the report's total")

    lines = [f".. Generated by scripts/power_breakdown.py from the sign-off of run {args.run}; do not edit.", ""]
    order = ["bank SRAMs", "engines", "clock tree cells and nets", "registers", "other logic",
             "long-haul repeaters", "leakage"]
    group_power["engines"] = engines_mw
    group_cells["engines"] = 4
    group_power["leakage"] = leakage
    rows = []
    for group in order:
        cells = "" if group == "leakage" else group_cells.get(group, 0)
        rows.append((group, cells, f"{group_power.get(group, 0.0):.2f}",
                     f"{100 * group_power.get(group, 0.0) / total_mw:.1f}"))
    rows.append(("total", "", f"{total_mw:.2f}", "100.0"))
    lines += table(f"The top's power on the workload in run {args.run} is listed below by group, at the "
                   f"typical corner. The engines count with their own run's figure, and leakage is "
                   f"taken out of every group.",
                   ["Group", "Cells", "mW", "Share %"], rows)

    unit_order = sorted((u for u in unit_power if u != "clock distribution"),
                        key=lambda u: (re.sub(r"\d", "", u), u))
    rows = [(unit, unit_cells.get(unit, 0), f"{unit_power[unit]:.2f}") for unit in unit_order]
    rows.append(("clock distribution", unit_cells.get("clock distribution", 0),
                 f"{unit_power['clock distribution']:.2f}"))
    rows.append(("engines", 4, f"{engines_mw:.2f}"))
    lines += table(f"The power of each unit of the top in run {args.run} is listed below, leakage left "
                   f"out. A bank holds its SRAM, select and data register. Synthesis and repair cells "
                   f"count with the unit whose registers they feed.",
                   ["Unit", "Cells", "mW"], rows)

    tier_order = [label for label, _ in CLOCK_TIERS] + ["builder's trees", "clock gates"]
    rows = [(tier, tier_cells.get(tier, 0), f"{tier_power.get(tier, 0.0):.2f}") for tier in tier_order]
    rows.append(("total", sum(tier_cells.values()), f"{sum(tier_power.values()):.2f}"))
    lines += table(f"The clock distribution of run {args.run} is listed below tier by tier, from the "
                   f"root down. Sign-off's clock power is {clock_mw:.2f} mW.",
                   ["Tier", "Cells", "mW"], rows)

    # Clock gating
    top_registers = [name for name in groups["sequential"] if name in netlist.cells]
    top_gated = gated_share(netlist, top_registers)
    engine_registers = [name for name, (cell, pins) in engine_netlist.cells.items()
                        if "CLK" in pins and ("Q" in pins or "Q_N" in pins)]
    engine_gated = gated_share(engine_netlist, engine_registers)
    rows = [("top", len(top_registers), top_gated, f"{100 * top_gated / len(top_registers):.1f}"),
            ("engine", len(engine_registers), engine_gated,
             f"{100 * engine_gated / len(engine_registers):.1f}")]
    lines += table(f"The registers behind a clock gate at each level of run {args.run} are listed below.",
                   ["Level", "Registers", "Behind a gate", "Share %"], rows)

    rows = gate_table(netlist.cells, activity) + gate_table(engine_netlist.cells, engine_activity, "engine: ")
    lines += table("Each clock gate's enable is listed below with the share of the workload's time in "
                   "which it is high.", ["Gate", "Enabled"], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
