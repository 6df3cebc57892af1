#!/usr/bin/env python3
# ------------------------------------------------------------------
# plan_merge.py
# Where the merge's tie-break enters a frozen top netlist
# ------------------------------------------------------------------
#
# python3 eco/plan_merge.py --netlist me_top.v --liberty CELLS.lib --out DIR
#
# Finds, by simulating the frozen netlist's logic in front of the pair
# and result registers, the nets that carry each pick's choice of the
# later engine (b wins), or the pair loads that include it, and the
# nets that already hold the compares the tie-break needs (equal scores,
# candidates found). It checks that splicing those nets gives the new
# rule at every register input, then writes the added logic as RTL
# (DIR/me_eco_merge_p0.sv, _p1.sv and _pf.sv, one module for each pick)
# and its bindings for the layout change
# (DIR/top_ports.tcl), with a summary in DIR/plan.rpt. It fails when no
# set of nets gives the new rule.

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WORD = 64
MASK = (1 << WORD) - 1
BATCHES = 16
FLOP = re.compile(r"sg13g2_s?df")
PASS = re.compile(r"sg13g2_(buf|inv)_")

# Field offsets: engine result word and pair register
HEAD_FIELDS = {"score": (0, 16), "dx": (16, 8), "dy": (24, 8), "number": (32, 16), "count": (48, 16)}
PAIR_FIELDS = {"score": (0, 16), "dx": (16, 8), "dy": (24, 8), "number": (32, 16), "found": (48, 1)}
PAIR_WIDTH = 49


# ------------------------------------------------------------------
# Netlist and cell functions
# ------------------------------------------------------------------

def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|me_engine)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


def read_functions(path):
    text = Path(path).read_text()
    functions = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, (start, cell) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
            functions.setdefault(cell, {})[pin] = function
    return functions


class Logic:
    """Bit-parallel evaluation of the netlist's logic between registers."""

    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in cells.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or FLOP.match(cell) and pin == "Q":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (cell, pins) in cells.items():
            if FLOP.match(cell):
                self.registers[re.sub(r"\$_[A-Z0-9_]+_$", "", name)] = name

    def register_pin(self, register, pin):
        if register not in self.registers:
            sys.exit(f"plan_merge.py: no register {register}")
        return self.cells[self.registers[register]][1][pin]

    def is_source(self, net):
        if net not in self.driver:
            return True
        return bool(FLOP.match(self.cells[self.driver[net][0]][0]))

    def cone(self, net, seen):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or self.is_source(net):
                continue
            seen.add(net)
            name, out = self.driver[net]
            stack.extend(value for pin, value in self.cells[name][1].items() if pin != out)

    def evaluate(self, sources, nets, override=None):
        values = dict(sources)
        override = override or {}

        def value(net):
            if net in values:
                return values[net]
            if net in override:
                values[net] = override[net](values, value)
                return values[net]
            if self.is_source(net):
                raise KeyError(f"no value for {net}")
            name, out = self.driver[net]
            cell, pins = self.cells[name]
            expression = self.functions[cell][out]
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            inputs = {pin: value(pins[pin]) for pin in pins if pin != out and re.search(rf"\b{pin}\b", expression)}
            values[net] = eval(expression, {}, inputs) & MASK
            return values[net]

        sys.setrecursionlimit(200000)
        return {net: value(net) for net in nets}


# ------------------------------------------------------------------
# Stimulus and the rules
# ------------------------------------------------------------------

def signed(value):
    return value - 65536 if value & 0x8000 else value


def length(dx, dy):
    return (256 - dx if dx & 0x80 else dx) + (256 - dy if dy & 0x80 else dy)


def picks(a, b, rule):
    """True where b wins. Each candidate: found, score, dx, dy, number."""
    if not b["found"]:
        return False
    if not a["found"] or signed(b["score"]) > signed(a["score"]):
        return True
    if b["score"] != a["score"]:
        return False
    if rule == "new" and length(b["dx"], b["dy"]) != length(a["dx"], a["dy"]):
        return length(b["dx"], b["dy"]) < length(a["dx"], a["dy"])
    return b["number"] < a["number"]


def draw(generator):
    """One pattern of every register the merge reads, with ties common and
    the two candidates of a pick often one bit or one step apart."""
    vectors = [0, 0x58, 0xA8, 0xE0, 0x20, 0x80, 0x7F, 0x81]

    def near(value, width):
        return generator.choice([value, value ^ (1 << generator.randrange(width)),
                                 (value + 1) % (1 << width), (value - 1) % (1 << width),
                                 generator.getrandbits(width)])

    def two():
        a = {"score": generator.choice([0, 16384, generator.getrandbits(16)]),
             "dx": generator.choice(vectors + [generator.getrandbits(8)]),
             "dy": generator.choice(vectors + [generator.getrandbits(8)]),
             "number": generator.getrandbits(16)}
        b = {"score": near(a["score"], 16), "dx": generator.choice([a["dx"], near(a["dx"], 8)] + vectors),
             "dy": generator.choice([a["dy"], near(a["dy"], 8)] + vectors), "number": near(a["number"], 16)}
        return a, b

    def count():
        return generator.choice([0, 0, 1, 1 << generator.randrange(16), generator.getrandbits(16)])

    heads = [*two(), *two()]
    for head in heads:
        head["count"] = count()
        head["found"] = head["count"] != 0
    pairs = list(two())
    for pair in pairs:
        pair["found"] = generator.random() < 0.8
    valid = {"head": [generator.random() < 0.9 for _ in range(4)],
             "pair": generator.random() < 0.3, "result": generator.random() < 0.3}
    return heads, pairs, valid


class Patterns:
    def __init__(self, logic, seed):
        self.logic = logic
        self.generator = random.Random(seed)

    def batch(self):
        patterns = [draw(self.generator) for _ in range(WORD)]
        sources = defaultdict(int)

        def put(register, bit, on):
            sources[self.logic.register_pin(register, "Q")] |= (1 << bit) if on else 0

        for bit, (heads, pairs, valid) in enumerate(patterns):
            for engine, head in enumerate(heads):
                for field, (offset, width) in HEAD_FIELDS.items():
                    for k in range(width):
                        put(f"u_merge.g_engine[{engine}].u_fifo.head_data[{offset + k}]", bit, head[field] >> k & 1)
                put(f"u_merge.g_engine[{engine}].u_fifo.head_valid", bit, valid["head"][engine])
            for pair, best in enumerate(pairs):
                for field, (offset, width) in PAIR_FIELDS.items():
                    for k in range(width):
                        put(f"u_merge.pair_best[{PAIR_WIDTH * pair + offset + k}]", bit, int(best[field]) >> k & 1)
            put("u_merge.pair_valid", bit, valid["pair"])
            put("u_merge.res_valid", bit, valid["result"])
        return patterns, sources


def vector(patterns, function):
    return sum(1 << bit for bit, pattern in enumerate(patterns) if function(*pattern))


def merge_take(heads, pairs, valid):
    return all(valid["head"]) and not valid["pair"] and not valid["result"]


def pick_candidates(pick, heads, pairs):
    if pick == "final":
        return pairs[0], pairs[1]
    return heads[2 * pick], heads[2 * pick + 1]


def terms(pick):
    """Functions that the plan looks for, by pick."""
    found = {}

    def wins(rule):
        return lambda heads, pairs, valid: picks(*pick_candidates(pick, heads, pairs), rule)

    found["wins"] = wins("old")
    found["equal"] = lambda heads, pairs, valid: (
        pick_candidates(pick, heads, pairs)[0]["score"] == pick_candidates(pick, heads, pairs)[1]["score"])
    found["both"] = lambda heads, pairs, valid: all(c["found"] for c in pick_candidates(pick, heads, pairs))
    if pick != "final":
        found["take_b"] = lambda heads, pairs, valid: merge_take(heads, pairs, valid) and wins("old")(heads, pairs, valid)
        found["take_a"] = lambda heads, pairs, valid: (
            merge_take(heads, pairs, valid) and not wins("old")(heads, pairs, valid))
        found["found_a"] = lambda heads, pairs, valid: heads[2 * pick]["found"]
        found["found_b"] = lambda heads, pairs, valid: heads[2 * pick + 1]["found"]
        found["take"] = merge_take
    return found


def expected_inputs(patterns):
    """Register inputs under the new rule: pair registers and result word."""
    expected = {}
    for pair in range(2):
        for field, (offset, width) in PAIR_FIELDS.items():
            for k in range(width):
                def pair_bit(heads, pairs, valid, pair=pair, field=field, k=k):
                    if not merge_take(heads, pairs, valid):
                        return int(pairs[pair][field]) >> k & 1
                    a, b = heads[2 * pair], heads[2 * pair + 1]
                    chosen = b if picks(a, b, "new") else a
                    return int(chosen[field]) >> k & 1
                expected[f"u_merge.pair_best[{PAIR_WIDTH * pair + offset + k}]"] = vector(patterns, pair_bit)
    for field, (offset, width) in (("score", (0, 16)), ("dx", (16, 8)), ("dy", (24, 8))):
        for k in range(width):
            def result_bit(heads, pairs, valid, field=field, k=k):
                chosen = pairs[1] if picks(pairs[0], pairs[1], "new") else pairs[0]
                return chosen[field] >> k & 1
            expected[f"u_merge.res_data[{offset + k}]"] = vector(patterns, result_bit)
    return expected


# ------------------------------------------------------------------
# Search
# ------------------------------------------------------------------

def matches(logic, candidates, patterns_source, wanted):
    """Nets equal to each wanted function (True) or its complement (False)."""
    found = {name: {net: None for net in candidates} for name in wanted}
    for _ in range(BATCHES):
        patterns, sources = patterns_source.batch()
        values = logic.evaluate(sources, candidates)
        for name, function in wanted.items():
            target = vector(patterns, function)
            for net, polarity in list(found[name].items()):
                here = True if values[net] == target else False if values[net] == ~target & MASK else None
                if here is None or polarity is not None and polarity != here:
                    del found[name][net]
                else:
                    found[name][net] = here
    return found


def roots(logic, nets):
    """Nets of a match whose driver is not a buffer or inverter of another."""
    result = {}
    for net, polarity in nets.items():
        name, out = logic.driver[net]
        cell, pins = logic.cells[name]
        if PASS.match(cell) and pins.get("A") in nets:
            continue
        result[net] = polarity
    return result


def check(logic, targets, splices):
    """Register inputs that differ from the new rule with the spliced nets
    forced to the new rule's values."""
    patterns_source = Patterns(logic, 2)
    failures = 0
    for _ in range(BATCHES):
        patterns, sources = patterns_source.batch()
        override = {}
        for pick, (kind, nets) in splices.items():
            for net, how in nets.items():
                if kind == "wins":
                    function, polarity = (lambda h, p, v, pick=pick: picks(*pick_candidates(pick, h, p), "new")), how
                else:
                    term, polarity = how
                    if term == "take_b":
                        function = lambda h, p, v, pick=pick: merge_take(h, p, v) and picks(*pick_candidates(pick, h, p), "new")
                    else:
                        function = lambda h, p, v, pick=pick: merge_take(h, p, v) and not picks(*pick_candidates(pick, h, p), "new")
                target = vector(patterns, function)
                override[net] = (lambda values, value, target=target, polarity=polarity:
                                 target if polarity else ~target & MASK)
        expected = expected_inputs(patterns)
        values = logic.evaluate(sources, [targets[name] for name in expected], override)
        failures += sum(values[targets[name]] != want for name, want in expected.items())
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--no-reuse", action="store_true",
                        help="compute every compare from the registers, reading no old logic")
    args = parser.parse_args()

    logic = Logic(read_netlist(args.netlist), read_functions(args.liberty))
    targets = {}
    for pair in range(2):
        for k in range(PAIR_WIDTH):
            targets[f"u_merge.pair_best[{PAIR_WIDTH * pair + k}]"] = logic.register_pin(
                f"u_merge.pair_best[{PAIR_WIDTH * pair + k}]", "D")
    for k in range(32):
        targets[f"u_merge.res_data[{k}]"] = logic.register_pin(f"u_merge.res_data[{k}]", "D")
    candidates = set()
    for net in targets.values():
        logic.cone(net, candidates)
    candidates = sorted(candidates)

    wanted = {}
    for pick in (0, 1, "final"):
        for name, function in terms(pick).items():
            wanted[(pick, name)] = function
    found = matches(logic, candidates, Patterns(logic, 1), wanted)
    report = [f"netlist: {args.netlist}", f"nets in front of the registers: {len(candidates)}",
              f"patterns: {BATCHES * WORD}"]
    for (pick, name), nets in sorted(found.items(), key=str):
        report.append(f"  pick {pick} {name}: " + (", ".join(
            f"{'' if polarity else '~'}{net}" for net, polarity in sorted(roots(logic, nets).items())) or "none"))

    # Splices: a pick's choice where one net carries it, or the two pair
    # loads that include it; the first combination that the check passes
    options = {}
    for pick in (0, 1, "final"):
        options[pick] = []
        choice = roots(logic, found[(pick, "wins")])
        if choice:
            options[pick].append(("wins", choice))
        if pick != "final" and found[(pick, "take_a")] and found[(pick, "take_b")]:
            options[pick].append(("take", {
                **{net: ("take_a", p) for net, p in roots(logic, found[(pick, "take_a")]).items()},
                **{net: ("take_b", p) for net, p in roots(logic, found[(pick, "take_b")]).items()}}))
        if not options[pick]:
            sys.exit(f"plan_merge.py: no net carries the choice of pick {pick}")
    combinations = [{}]
    for pick in (0, 1, "final"):
        combinations = [{**done, pick: option} for done in combinations for option in options[pick]]
    for splices in combinations:
        failures = check(logic, targets, splices)
        report.append("check of the splices " + "; ".join(
            f"pick {pick} {kind}" for pick, (kind, nets) in splices.items())
            + f": {failures} register inputs differ from the new rule")
        if failures == 0:
            break
    else:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "plan.rpt").write_text("\n".join(report) + "\n")
        sys.exit("plan_merge.py: no splices give the new rule, see plan.rpt")

    # Existing compares the added logic may read: only nets outside the
    # cones of the spliced nets' loads, so that no loop forms
    spliced = set()
    for kind, nets in splices.values():
        spliced.update(nets)
    downstream = set()
    for net in spliced:
        stack = [net]
        while stack:
            current = stack.pop()
            if current in downstream:
                continue
            downstream.add(current)
            for name, pin in logic.loads.get(current, []):
                cell, pins = logic.cells[name]
                if FLOP.match(cell):
                    continue
                stack.extend(value for out, value in pins.items() if out in logic.functions.get(cell, {}))

    def reuse(pick, name):
        if args.no_reuse:
            return None
        nets = {net: p for net, p in roots(logic, found[(pick, name)]).items() if net not in downstream}
        if not nets:
            return None
        net = sorted(nets)[0]
        return net, nets[net]

    plan = {}
    for pick in (0, 1, "final"):
        plan[pick] = {"equal": reuse(pick, "equal"), "both": reuse(pick, "both")}
        if pick != "final":
            plan[pick]["found_a"] = reuse(pick, "found_a")
            plan[pick]["found_b"] = reuse(pick, "found_b")
            plan[pick]["take"] = reuse(pick, "take")

    args.out.mkdir(parents=True, exist_ok=True)
    write_logic(args.out, splices, plan)
    write_ports(args.out / "top_ports.tcl", splices, plan)
    for pick, (kind, nets) in splices.items():
        report.append(f"splice pick {pick}: " + ", ".join(f"{net} ({how})" for net, how in sorted(nets.items())))
    for pick, reused in plan.items():
        report.append(f"reused by pick {pick}: " + ", ".join(
            f"{name} {'' if value[1] else '~'}{value[0]}" for name, value in reused.items() if value))
    (args.out / "plan.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[-8:]))
    return 0


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def port(pick):
    return f"p{pick}" if pick != "final" else "pf"


def write_logic(folder, splices, plan):
    """One module per pick, so that each is placed as a group of its own."""
    for pick in (0, 1, "final"):
        write_pick(folder / f"me_eco_merge_{port(pick)}.sv", pick, splices, plan)


def write_pick(path, pick, splices, plan):
    lines = ["// Generated by eco/plan_merge.py from the frozen top netlist; do not edit.",
             "", f"module me_eco_merge_{port(pick)} ("]
    ports = []
    body = []
    name = port(pick)
    ports += [f"  input  logic [7:0]  {name}_a_dx", f"  input  logic [7:0]  {name}_a_dy",
              f"  input  logic [7:0]  {name}_b_dx", f"  input  logic [7:0]  {name}_b_dy"]
    body += [f"  logic {name}_shorter_b;", f"  logic {name}_shorter_a;", f"  logic {name}_equal;",
             f"  logic {name}_both;", f"  logic {name}_tie;",
             f"  assign {name}_shorter_b = vector_length({name}_b_dx, {name}_b_dy) < vector_length({name}_a_dx, {name}_a_dy);",
             f"  assign {name}_shorter_a = vector_length({name}_a_dx, {name}_a_dy) < vector_length({name}_b_dx, {name}_b_dy);"]
    reused = plan[pick]
    if reused["equal"]:
        ports.append(f"  input  logic        {name}_equal_in")
        body.append(f"  assign {name}_equal = {'' if reused['equal'][1] else '~'}{name}_equal_in;")
    else:
        ports += [f"  input  logic [15:0] {name}_a_score", f"  input  logic [15:0] {name}_b_score"]
        body.append(f"  assign {name}_equal = {name}_a_score == {name}_b_score;")
    if reused["both"]:
        ports.append(f"  input  logic        {name}_both_in")
        body.append(f"  assign {name}_both = {'' if reused['both'][1] else '~'}{name}_both_in;")
    elif pick == "final":
        ports += [f"  input  logic        {name}_a_found", f"  input  logic        {name}_b_found"]
        body.append(f"  assign {name}_both = {name}_a_found & {name}_b_found;")
    else:
        terms = []
        for side in ("a", "b"):
            if reused[f"found_{side}"]:
                ports.append(f"  input  logic        {name}_{side}_found_in")
                terms.append(f"{'' if reused[f'found_{side}'][1] else '~'}{name}_{side}_found_in")
            else:
                ports.append(f"  input  logic [15:0] {name}_{side}_count")
                terms.append(f"({name}_{side}_count != 16'd0)")
        body.append(f"  assign {name}_both = {' & '.join(terms)};")
    body.append(f"  assign {name}_tie = {name}_both & {name}_equal & ({name}_shorter_a | {name}_shorter_b);")
    kind, nets = splices[pick]
    if kind == "take":
        if plan[pick]["take"]:
            ports.append(f"  input  logic        {name}_take_in")
            body.append(f"  logic {name}_take;")
            body.append(f"  assign {name}_take = {'' if plan[pick]['take'][1] else '~'}{name}_take_in;")
        else:
            ports += [f"  input  logic [3:0]  {name}_head_valid", f"  input  logic        {name}_pair_valid",
                      f"  input  logic        {name}_result_valid"]
            body.append(f"  logic {name}_take;")
            body.append(f"  assign {name}_take = (&{name}_head_valid) & ~{name}_pair_valid & ~{name}_result_valid;")
    for index, (net, how) in enumerate(sorted(nets.items())):
        ports += [f"  input  logic        {name}_before{index}", f"  output logic        {name}_after{index}"]
        if kind == "wins":
            value = f"{name}_shorter_b" if how else f"~{name}_shorter_b"
        else:
            term, polarity = how
            value = f"{name}_take & {'' if term == 'take_b' else '~'}{name}_shorter_b"
            value = f"({value})" if polarity else f"~({value})"
        # The old choice arrives late, so it passes a single cell
        body += [f"  logic {name}_value{index};", f"  assign {name}_value{index} = {value};",
                 f"  sg13g2_mux2_2 u_after{index} (.A0({name}_before{index}), .A1({name}_value{index}),"
                 f" .S({name}_tie), .X({name}_after{index}));"]
    lines.append(",\n".join(ports))
    lines += [");", "",
              "  function automatic logic [8:0] vector_length(input logic [7:0] dx, input logic [7:0] dy);",
              "    logic [7:0] abs_dx;", "    logic [7:0] abs_dy;",
              "    abs_dx = dx[7] ? 8'(-dx) : dx;", "    abs_dy = dy[7] ? 8'(-dy) : dy;",
              "    return 9'(abs_dx) + 9'(abs_dy);", "  endfunction", ""]
    lines += body
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_ports(path, splices, plan):
    lines = ["# Generated by eco/plan_merge.py from the frozen top netlist; do not edit.", ""]

    def field(pick, side, name, width):
        if pick == "final":
            pair = 0 if side == "a" else 1
            offset = PAIR_FIELDS[name][0]
            return [f"eco_register {port(pick)}_{side}_{name}" + (f"\\[{k}\\]" if width > 1 else "")
                    + f" u_merge.pair_best\\[{PAIR_WIDTH * pair + offset + k}\\]" for k in range(width)]
        engine = 2 * pick + (0 if side == "a" else 1)
        offset = HEAD_FIELDS[name][0]
        return [f"eco_register {port(pick)}_{side}_{name}\\[{k}\\]"
                f" u_merge.g_engine\\[{engine}\\].u_fifo.head_data\\[{offset + k}\\]" for k in range(width)]

    for pick in (0, 1, "final"):
        name = port(pick)
        for side in ("a", "b"):
            lines += field(pick, side, "dx", 8) + field(pick, side, "dy", 8)
        reused = plan[pick]
        if reused["equal"]:
            lines.append(f"eco_net {name}_equal_in {reused['equal'][0]}")
        else:
            for side in ("a", "b"):
                lines += field(pick, side, "score", 16)
        if reused["both"]:
            lines.append(f"eco_net {name}_both_in {reused['both'][0]}")
        elif pick == "final":
            for side in ("a", "b"):
                lines += field(pick, side, "found", 1)
        else:
            for side in ("a", "b"):
                if reused[f"found_{side}"]:
                    lines.append(f"eco_net {name}_{side}_found_in {reused[f'found_{side}'][0]}")
                else:
                    lines += field(pick, side, "count", 16)
        kind, nets = splices[pick]
        if kind == "take":
            if plan[pick]["take"]:
                lines.append(f"eco_net {name}_take_in {plan[pick]['take'][0]}")
            else:
                lines += [f"eco_register {name}_head_valid\\[{engine}\\] u_merge.g_engine\\[{engine}\\].u_fifo.head_valid"
                          for engine in range(4)]
                lines += [f"eco_register {name}_pair_valid u_merge.pair_valid",
                          f"eco_register {name}_result_valid u_merge.res_valid"]
        for index, net in enumerate(sorted(nets)):
            lines.append(f"eco_splice_net {name}_before{index} {name}_after{index} {net}")
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
