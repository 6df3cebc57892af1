#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py
# Scan chains traced, flushed and captured after each reset pulse
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PATTERN = "0011"
SHIFT_PERIOD_NS = 40.0
SYNC_FIRST_STAGE = re.compile(r"(^|[./])stage1(\$|$)")
RESET_PORT = re.compile(r".*rst_n$")
NAMED_FLOPS = 5


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# ------------------------------------------------------------------
# Liberty: pin directions, functions and sequential cells
# ------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.asynchronous = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def unary(self):
        """'buffer' or 'inverter' for a one-input cell that passes its input, else None"""
        if self.sequential or self.clock_gate or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = self.functions.get(self.outputs()[0], "").replace(" ", "").strip('"')
        if function in (source, f"({source})"):
            return "buffer"
        if function in (f"!{source}", f"(!{source})", f"{source}'", f"!({source})"):
            return "inverter"
        return None


def read_liberty(path):
    text = Path(path).read_text()
    token = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)'
                       r'|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);|(\{)|(\}))', re.S)
    cells = {}
    stack = []
    position = 0
    while True:
        match = token.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        comment, _, group, argument, opener, attribute, value, brace, closer = match.groups()
        if comment:
            continue
        if group and opener == "{":
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell":
                cells[argument] = Cell(argument)
            elif group in ("ff", "latch", "statetable") and any(kind == "cell" for kind, _ in stack):
                cell = cells[[name for kind, name in stack if kind == "cell"][-1]]
                cell.sequential = cell.sequential or group in ("ff", "latch")
            continue
        if brace:
            stack.append(("", ""))
            continue
        if closer:
            if stack:
                stack.pop()
            continue
        if attribute:
            names = [name for kind, name in stack if kind == "cell"]
            if not names:
                continue
            cell = cells[names[-1]]
            pins = [name for kind, name in stack if kind in ("pin", "bus")]
            if attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif attribute in ("clear", "preset") and stack[-1][0] in ("ff", "latch"):
                cell.asynchronous[attribute] = value.strip().strip('"')
            elif pins and attribute == "direction":
                cell.directions[pins[-1]] = value.strip().strip('"')
            elif pins and attribute == "function":
                cell.functions[pins[-1]] = value.strip()
    if not cells:
        fail(f"no cells read from {path}")
    return cells


# ------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S))", re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        comment, escaped, word, number, symbol = match.groups()
        if comment:
            continue
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif word:
            tokens.append(("id", word))
        elif number:
            tokens.append(("num", number))
        elif symbol:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(number):
    if "'" not in number:
        return [f"const{int(number) & 1}"]
    size, value = number.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(size)
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join("xxxx" if d in "xX" else "zzzz" if d in "zZ" else f"{int(d, 16):04b}" for d in digits)
    else:
        binary = f"{int(digits):b}"
    binary = binary.rjust(width, "0")[-width:]
    return [f"const{bit.lower()}" for bit in binary]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_verilog(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(Path(path).read_text())
        position = 0

        def peek(offset=0):
            index = position + offset
            return tokens[index] if index < len(tokens) else ("eof", "")

        def take(expected=None):
            nonlocal position
            token = peek()
            if expected is not None and token[1] != expected:
                fail(f"{path}: expected '{expected}' near token {position} ({token[1]})")
            position += 1
            return token

        def parse_range():
            take("[")
            msb = int(take()[1])
            lsb = msb
            if peek()[1] == ":":
                take(":")
                lsb = int(take()[1])
            take("]")
            return msb, lsb

        def parse_expression(module):
            kind, value = peek()
            if value == "{":
                take("{")
                bits = []
                while True:
                    bits.extend(parse_expression(module))
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take("}")
                    return bits
            if kind == "num":
                take()
                return constant_bits(value)
            if kind == "id":
                take()
                if peek()[1] == "[":
                    msb, lsb = parse_range()
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                return module.bits(value)
            fail(f"{path}: unexpected '{value}' in an expression")

        while peek()[0] != "eof":
            if peek()[1] != "module":
                take()
                continue
            take("module")
            module = Module(take()[1])
            modules[module.name] = module
            if peek()[1] == "(":
                take("(")
                while peek()[1] != ")":
                    token = take()
                    if token[0] == "id" and token[1] not in ("input", "output", "inout", "wire"):
                        module.ports.append(token[1])
                take(")")
            take(";")
            while peek()[1] != "endmodule":
                keyword = take()[1]
                if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                    span = None
                    if peek()[1] == "[":
                        span = parse_range()
                    while True:
                        name = take()[1]
                        if span is not None:
                            module.ranges[name] = span
                        if keyword in ("input", "output", "inout"):
                            module.directions[name] = keyword
                        if peek()[1] == ",":
                            take(",")
                            continue
                        take(";")
                        break
                elif keyword == "assign":
                    left = parse_expression(module)
                    take("=")
                    right = parse_expression(module)
                    take(";")
                    module.assigns.append((left, right))
                elif peek()[0] == "id" or peek()[1] == "#":
                    cell = keyword
                    if peek()[1] == "#":
                        fail(f"{path}: parameterized instance of {cell} is not expected in a netlist")
                    name = take()[1]
                    take("(")
                    pins = {}
                    while peek()[1] != ")":
                        take(".")
                        pin = take()[1]
                        take("(")
                        pins[pin] = parse_expression(module) if peek()[1] != ")" else []
                        take(")")
                        if peek()[1] == ",":
                            take(",")
                    take(")")
                    take(";")
                    module.instances.append((cell, name, pins))
                else:
                    fail(f"{path}: cannot read '{keyword}' in module {module.name}")
            take("endmodule")
    return modules


# ------------------------------------------------------------------
# Flat view
# ------------------------------------------------------------------

class Flat:
    def __init__(self, modules, top, cells):
        self.parent = {}
        self.cells = cells
        self.leaves = {}
        self.missing = set()
        self.top = modules[top]
        self.modules = modules
        self.expand(top, "")
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for path, (cell, pins) in self.leaves.items():
            library = cells.get(cell)
            for pin, bits in pins.items():
                direction = library.directions.get(pin) if library else None
                for bit in bits:
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers[net].append((path, pin))
                    elif direction == "input":
                        self.loads[net].append((path, pin))
        self.port_of = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        if bit.startswith("const"):
            return bit
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("const"):
            first, second = second, first
        self.parent[second] = first

    def expand(self, name, prefix):
        module = self.modules[name]
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.union(prefix + source if not source.startswith("const") else source, prefix + target)
        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    inner = child.bits(pin)
                    for outer, port_bit in zip(reversed(bits), reversed(inner)):
                        outer = outer if outer.startswith("const") else prefix + outer
                        self.union(outer, f"{path}/{port_bit}")
                self.expand(cell, path + "/")
            else:
                if cell not in self.cells:
                    self.missing.add(cell)
                self.leaves[path] = (cell, {pin: [b if b.startswith("const") else prefix + b for b in bits]
                                            for pin, bits in pins.items()})

    def pin_net(self, path, pin):
        bits = self.leaves[path][1].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None


# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

def scan_continuations(flat, net, seen):
    """Scan inputs and scan-out ports reached from a net through buffers and inverters"""
    found = []
    stack = [(net, 0)]
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in flat.port_of.get(net, []):
            if bit.startswith("scan_out"):
                found.append(("port", bit, parity))
        for path, pin in flat.loads[net]:
            cell = flat.cells[flat.leaves[path][0]]
            kind = cell.unary()
            if kind and pin == cell.inputs()[0]:
                out = flat.pin_net(path, cell.outputs()[0])
                if out:
                    stack.append((out, parity ^ (kind == "inverter")))
            elif cell.sequential and pin == "SCD":
                found.append(("flop", path, parity))
            elif cell.sequential and not cell.clock_gate and "SCD" not in cell.directions and pin == "D" \
                    and "dll" in cell.name:
                found.append(("flop", path, parity))
    return found


def clock_root(flat, path):
    """Port that clocks a flop, through buffers, inverters and clock gates"""
    cell = flat.cells[flat.leaves[path][0]]
    clock_pin = "CLK" if "CLK" in cell.directions else "GATE_N" if "GATE_N" in cell.directions else "GATE"
    net = flat.pin_net(path, clock_pin)
    inverted = 0
    for _ in range(64):
        if net is None:
            return None
        ports = [bit for bit in flat.port_of.get(net, []) if flat.top.directions.get(bit.split("[")[0]) == "input"]
        if ports:
            return ports[0] + (" inverted" if inverted else "")
        drivers = flat.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, _ = drivers[0]
        library = flat.cells[flat.leaves[driver][0]]
        kind = library.unary()
        if library.clock_gate:
            net = flat.pin_net(driver, "CLK")
        elif kind:
            net = flat.pin_net(driver, library.inputs()[0])
            inverted ^= kind == "inverter"
        else:
            return None
    return None


def trace_chains(flat):
    errors = []
    chains = []
    scan_inputs = [bit for bit in flat.top.bits("scan_in")] if "scan_in" in flat.top.directions else []
    if not scan_inputs:
        fail("the top module has no scan_in port")
    on_chain = {}
    for scan_in in reversed(scan_inputs):
        index = int(scan_in.split("[")[1].rstrip("]")) if "[" in scan_in else 0
        members = []
        inversions = []
        nets = set()
        net = flat.find(scan_in)
        while True:
            found = scan_continuations(flat, net, nets)
            if len(found) != 1:
                where = members[-1][0] if members else scan_in
                what = "breaks" if not found else "forks to " + ", ".join(item[1] for item in found[:3])
                errors.append(f"chain {index} {what} after {where}")
                end = None
                break
            kind, name, parity = found[0]
            inversions.append(parity)
            if kind == "port":
                end = name
                break
            if name in on_chain:
                errors.append(f"chain {index} reaches {name} of chain {on_chain[name]} again")
                end = None
                break
            on_chain[name] = index
            members.append((name, flat.leaves[name][0]))
            cell = flat.cells[flat.leaves[name][0]]
            net = flat.pin_net(name, "Q") or flat.pin_net(name, cell.outputs()[0])
        chains.append({"index": index, "members": members, "inversions": inversions, "end": end, "nets": nets})
    return chains, on_chain, errors


def check_structure(flat, chains, on_chain, errors):
    flops = sorted(path for path, (cell, _) in flat.leaves.items()
                   if cell in flat.cells and flat.cells[cell].sequential and not flat.cells[cell].clock_gate)
    off_chain = [path for path in flops if path not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} of {len(flops)} flops on no chain, such as {', '.join(off_chain[:3])}")
    # At the top, chain 2e+k runs through chain k of engine e.
    engines = sorted({path.split("/")[0] for path in flat.leaves if re.fullmatch(r"u_engine\d+/.*", path)})
    for chain in chains:
        index = chain["index"]
        if index >= 2 * len(engines):
            continue
        engine, inner = f"u_engine{index // 2}", index % 2
        ports = [flat.find(f"{engine}/scan_in[{inner}]"), flat.find(f"{engine}/scan_out[{inner}]")]
        if any(port not in chain["nets"] for port in ports):
            errors.append(f"chain {index} does not run through chain {inner} of {engine}")
        strangers = {name.split("/")[0] for name, _ in chain["members"] if "/" in name} - {engine}
        if strangers:
            errors.append(f"chain {index} also holds flops of {', '.join(sorted(strangers))}")
    for chain in chains:
        index = chain["index"]
        if chain["end"] is not None and chain["end"] != f"scan_out[{index}]":
            errors.append(f"chain {index} ends at {chain['end']}, not scan_out[{index}]")
        if chain["members"] and SYNC_FIRST_STAGE.search(chain["members"][-1][0]):
            errors.append(f"chain {index} ends on a synchronizer's first stage ({chain['members'][-1][0]})")
        roots = defaultdict(int)
        for name, _ in chain["members"]:
            roots[clock_root(flat, name)] += 1
        chain["clocks"] = dict(roots)
        if len(roots) > 1 or None in roots:
            listed = ", ".join(f"{root or 'unknown'} ({count})" for root, count in roots.items())
            errors.append(f"chain {index} mixes or loses its clock: {listed}")
    return flops


# ------------------------------------------------------------------
# Reset trees
# ------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[()!'*&+|^])")


def parse_function(text):
    """Liberty function as a nested tuple: ('pin', name), ('const', v), ('not', x), (op, x, y)"""
    tokens = FUNCTION_TOKEN.findall(text.strip().strip('"'))
    if "".join(tokens) != re.sub(r"\s+", "", text.strip().strip('"')):
        raise ValueError(f"cannot read the function {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def factor():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if peek() != ")":
                raise ValueError(f"unbalanced function {text}")
            position += 1
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("pin", token)
        else:
            raise ValueError(f"cannot read the function {text}")
        while peek() == "'":
            position += 1
            node = ("not", node)
        return node

    def exclusive():
        nonlocal position
        node = factor()
        while peek() == "^":
            position += 1
            node = ("xor", node, factor())
        return node

    def conjunction():
        nonlocal position
        node = exclusive()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                position += 1
            node = ("and", node, exclusive())
        return node

    def disjunction():
        nonlocal position
        node = conjunction()
        while peek() in ("+", "|"):
            position += 1
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read the function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    first, second = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


class ResetTracer:
    """Follows a net back to a reset port through buffers, inverters and
    cells that the case values reduce to one of their inputs"""

    def __init__(self, flat, case, resets):
        self.flat = flat
        self.case = case
        self.resets = resets
        self.constants = {}
        self.functions = {}

    def input_port(self, net):
        ports = [bit for bit in self.flat.port_of.get(net, [])
                 if self.flat.top.directions.get(bit.split("[")[0]) == "input"]
        return ports[0] if ports else None

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            self.functions[key] = parse_function(cell.functions[pin]) if pin in cell.functions else None
        return self.functions[key]

    def constant(self, net):
        """0 or 1 for a net that a tie, a constant or a case value holds, else None"""
        if net in self.constants:
            return self.constants[net]
        self.constants[net] = None
        value = None
        if net is None:
            value = None
        elif net in ("const0", "const1"):
            value = int(net[-1])
        elif self.input_port(net):
            value = self.case.get(self.input_port(net))
        elif len(self.flat.drivers.get(net, [])) == 1:
            driver, pin = self.flat.drivers[net][0]
            cell = self.flat.cells[self.flat.leaves[driver][0]]
            tree = None if cell.sequential or cell.clock_gate else self.function(cell, pin)
            if tree is not None:
                values = {name: self.constant(self.flat.pin_net(driver, name)) for name in pins_of(tree)}
                if None not in values.values():
                    value = evaluate(tree, values)
        self.constants[net] = value
        return value

    def source(self, net):
        """(reset port, inverted) or ('const', value), else (None, reason)"""
        inverted = 0
        for _ in range(256):
            if net is None:
                return None, "an unconnected pin"
            if net.startswith("const"):
                return ("const", int(net[-1]) ^ inverted) if net[-1] in "01" else (None, f"the constant {net}")
            port = self.input_port(net)
            if port in self.resets:
                return port, inverted
            if port is not None:
                if port in self.case:
                    return "const", self.case[port] ^ inverted
                return None, f"the input {port}"
            drivers = self.flat.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"a net with {len(drivers)} drivers"
            driver, pin = drivers[0]
            cell = self.flat.cells[self.flat.leaves[driver][0]]
            if cell.sequential or cell.clock_gate:
                return None, f"the flop {driver}"
            tree = self.function(cell, pin)
            if tree is None:
                return None, f"{cell.name} {driver} without a function"
            values = {name: self.constant(self.flat.pin_net(driver, name)) for name in pins_of(tree)}
            if None not in values.values():
                return "const", evaluate(tree, values) ^ inverted
            free = [name for name, value in values.items() if value is None]
            if len(free) > 8:
                return None, f"{cell.name} {driver} with {len(free)} free inputs"
            table = []
            for code in range(1 << len(free)):
                trial = dict(values)
                trial.update({name: (code >> bit) & 1 for bit, name in enumerate(free)})
                table.append((trial, evaluate(tree, trial)))
            passed = None
            for name in free:
                for flip in (0, 1):
                    if all(out == trial[name] ^ flip for trial, out in table):
                        passed = (name, flip)
            if passed is None:
                return None, f"logic {cell.name} {driver}"
            net = self.flat.pin_net(driver, passed[0])
            inverted ^= passed[1]
        return None, "a path of more than 256 cells"


def reset_trees(flat, chains, case, resets):
    """Reset value of every chain flop under each reset that clears or sets it"""
    tracer = ResetTracer(flat, case, resets)
    faults = defaultdict(list)
    values = {}
    for chain in chains:
        for name, cell_name in chain["members"]:
            cell = flat.cells[cell_name]
            values[name] = {}
            for kind, expression in sorted(cell.asynchronous.items()):
                tree = parse_function(expression)
                pins = sorted(pins_of(tree))
                if len(pins) != 1:
                    faults[f"{cell_name} has a {kind} of {len(pins)} pins"].append(name)
                    continue
                active = 0 if evaluate(tree, {pins[0]: 0}) else 1
                source, detail = tracer.source(flat.pin_net(name, pins[0]))
                level = 0 if kind == "clear" else 1
                if source == "const":
                    if detail == active:
                        faults[f"{kind} held asserted"].append(name)
                elif source is None:
                    faults[f"{kind} driven by {detail}, not by a reset port"].append(name)
                elif detail != active:
                    faults[f"{kind} asserted while {source} is high"].append(name)
                elif source in values[name] and values[name][source] != level:
                    faults[f"clear and preset on {source}"].append(name)
                else:
                    values[name][source] = level
    for reset in resets:
        if not any(reset in value for value in values.values()):
            faults[f"no flop on the tree of {reset}"].append(reset)
    return values, faults


# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

def expected_outputs(chain, cycles):
    """Chain output after each shift edge, once zeros have filled the chain"""
    length = len(chain["members"])
    inversions = chain["inversions"]
    state = []
    for index in range(length):
        state.append((state[-1] if state else 0) ^ inversions[index])
    outputs = []
    for cycle in range(cycles):
        bit = int(PATTERN[cycle % len(PATTERN)])
        state = [bit ^ inversions[0]] + [state[i - 1] ^ inversions[i] for i in range(1, length)]
        outputs.append((state[-1] if length else bit) ^ inversions[-1])
    return outputs


def capture_vectors(chain, cycles, values, reset):
    """Scan-in bits that load the opposite of each flop's reset value, and
    the outputs expected once the reset has been pulsed"""
    members = chain["members"]
    length = len(members)
    inversions = chain["inversions"]
    loaded = []
    for name, _ in members:
        levels = set(values[name].values())
        loaded.append(1 - levels.pop() if len(levels) == 1 else 1)
    captured = [values[name].get(reset, loaded[index]) for index, (name, _) in enumerate(members)]
    scan_in = [0] * cycles
    parity = 0
    for index in range(length):
        parity ^= inversions[index]
        scan_in[cycles - 1 - index] = loaded[index] ^ parity
    outputs = []
    for cycle in range(cycles):
        if cycle < length:
            flop = length - 1 - cycle
            bit = captured[flop]
            for step in inversions[flop + 1:]:
                bit ^= step
        else:
            bit = 0
            for step in inversions:
                bit ^= step
        outputs.append(bit)
    checked = sum(1 for name, _ in members if reset in values[name])
    return scan_in, outputs, checked


def bit_text(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def write_testbench(flat, chains, test_mode, values, resets, path):
    top = flat.top
    longest = max(len(chain["members"]) for chain in chains)
    flush_cycles = longest + 8
    shift_cycles = longest + 16
    capture_cycles = longest + 4
    clocks = sorted({root.split()[0] for chain in chains for root in chain["clocks"] if root})
    half = SHIFT_PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "", "  reg tick;", "  reg clocks_on;"]
    for port in top.ports:
        span = top.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if port in clocks:
            lines.append(f"  wire {port} = tick & clocks_on;")
        elif top.directions.get(port) == "input":
            lines.append(f"  reg  {width}{port};")
        else:
            lines.append(f"  wire {width}{port};")
    lines += ["", "  integer cycle;", "  integer errors;", "  integer faults;", ""]
    for chain in chains:
        bits = expected_outputs(chain, shift_cycles)
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  localparam [{shift_cycles - 1}:0] EXPECT_{chain['index']} = {shift_cycles}'b{text};")
        lines.append(f"  integer mismatches_{chain['index']};")
        lines.append(f"  integer first_{chain['index']};")
    lines.append("")
    for number, reset in enumerate(resets):
        for chain in chains:
            index = chain["index"]
            scan_in, outputs, _ = capture_vectors(chain, capture_cycles, values, reset)
            if number == 0:
                lines.append(f"  localparam [{capture_cycles - 1}:0] LOAD_{index} = {bit_text(scan_in)};")
            lines.append(f"  localparam [{capture_cycles - 1}:0] CAPTURE_{reset}_{index} = {bit_text(outputs)};")
            lines.append(f"  integer wrong_{reset}_{index};")
    lines += ["", f"  {top.name} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in top.ports))
    lines += ["  );", ""]

    # Every clock is gated from one tick, so that the capture can stop them low.
    lines.append("  initial tick = 1'b0;")
    lines.append(f"  always #{half} tick = ~tick;")
    lines += ["", "  initial begin", "    errors = 0;", "    faults = 0;", "    clocks_on = 1'b1;"]
    for port in top.ports:
        if top.directions.get(port) != "input" or port in clocks:
            continue
        if port == "scan_en":
            value = "1'b1"
        elif port == "test_mode":
            value = f"1'b{test_mode}"
        else:
            value = "'0"
        lines.append(f"    {port} = {value};")
    for chain in chains:
        lines.append(f"    mismatches_{chain['index']} = 0;")
        lines.append(f"    first_{chain['index']} = -1;")
    lines += ["", "    // reset with scan enabled, then release"]
    lines.append("    repeat (4) @(negedge tick);")
    for port in resets:
        lines.append(f"    {port} = 1'b1;")
    lines.append("    repeat (2) @(negedge tick);")
    lines += ["", "    // zeros through every chain"]
    lines.append(f"    for (cycle = 0; cycle < {flush_cycles}; cycle = cycle + 1) begin")
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = 1'b0;")
    lines.append("      @(negedge tick);")
    lines.append("    end")
    lines += ["", f"    // {PATTERN} flush, each output compared after every shift edge"]
    lines.append(f"    for (cycle = 0; cycle < {shift_cycles}; cycle = cycle + 1) begin")
    for chain in chains:
        lines.append(f"      scan_in[{chain['index']}] = (cycle % 4) >= 2;")
    lines.append("      @(negedge tick);")
    for chain in chains:
        index = chain["index"]
        lines.append(f"      if (scan_out[{index}] !== EXPECT_{index}[cycle]) begin")
        lines.append(f"        if (first_{index} < 0) first_{index} = cycle;")
        lines.append(f"        mismatches_{index} = mismatches_{index} + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append("")
    for chain in chains:
        index = chain["index"]
        lines.append(f"    $display(\"CHAIN {index} length {len(chain['members'])} cycles {shift_cycles} "
                     f"mismatches %0d first %0d\", mismatches_{index}, first_{index});")
        lines.append(f"    errors = errors + mismatches_{index};")
    lines.append(f"    $display(\"FLUSH DONE test_mode {test_mode} errors %0d\", errors);")
    lines.append("    if (errors != 0) $error(\"scan flush mismatches\");")

    # The pulse falls and rises while both clocks are held low and scan_en
    # is low, so every flop off the pulsed tree must keep its loaded bit.
    for reset in resets:
        lines += ["", f"    // reset capture of {reset}"]
        lines.append(f"    for (cycle = 0; cycle < {capture_cycles}; cycle = cycle + 1) begin")
        for chain in chains:
            lines.append(f"      scan_in[{chain['index']}] = LOAD_{chain['index']}[cycle];")
        lines.append("      @(negedge tick);")
        lines.append("    end")
        lines.append("    clocks_on = 1'b0;")
        lines.append(f"    #{half} scan_en = 1'b0;")
        lines.append(f"    #{half} {reset} = 1'b0;")
        lines.append(f"    #{SHIFT_PERIOD_NS} {reset} = 1'b1;")
        lines.append(f"    #{half} scan_en = 1'b1;")
        lines.append("    @(negedge tick);")
        lines.append("    clocks_on = 1'b1;")
        for chain in chains:
            lines.append(f"    wrong_{reset}_{chain['index']} = 0;")
        lines.append(f"    for (cycle = 0; cycle < {capture_cycles}; cycle = cycle + 1) begin")
        for chain in chains:
            index = chain["index"]
            length = len(chain["members"])
            lines.append(f"      scan_in[{index}] = 1'b0;")
            lines.append(f"      if (scan_out[{index}] !== CAPTURE_{reset}_{index}[cycle]) begin")
            lines.append(f"        wrong_{reset}_{index} = wrong_{reset}_{index} + 1;")
            lines.append(f"        if (wrong_{reset}_{index} <= 20)")
            lines.append(f"          $display(\"CAPTURE {reset} CHAIN {index} FLOP %0d READS %b\", "
                         f"{length - 1} - cycle, scan_out[{index}]);")
            lines.append("      end")
        lines.append("      @(negedge tick);")
        lines.append("    end")
        for chain in chains:
            index = chain["index"]
            _, _, checked = capture_vectors(chain, capture_cycles, values, reset)
            kept = len(chain["members"]) - checked
            lines.append(f"    $display(\"CAPTURE {reset} CHAIN {index} checked {checked} kept {kept} "
                         f"mismatches %0d\", wrong_{reset}_{index});")
            lines.append(f"    faults = faults + wrong_{reset}_{index};")
    lines.append("")
    lines.append("    $display(\"CAPTURE DONE errors %0d\", faults);")
    lines.append("    if (faults != 0) $error(\"reset capture mismatches\");")
    lines.append("    $finish;")
    lines += ["  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


CLOCK_GATE_MODEL = """`timescale 1ns/1ps

module {name} (GCLK, GATE, CLK{test_port});
  output GCLK;
  input  GATE;
  input  CLK;
{test_decl}  reg    enable_latch;

  always @(*)
    if (!CLK)
      enable_latch = GATE{test_term};

  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_models(flat, directory):
    gates = []
    for cell in sorted(flat.cells.values(), key=lambda item: item.name):
        if not cell.clock_gate:
            continue
        scan = "SCE" in cell.directions
        gates.append(CLOCK_GATE_MODEL.format(name=cell.name, test_port=", SCE" if scan else "",
                                             test_decl="  input  SCE;\n" if scan else "",
                                             test_term=" | SCE" if scan else ""))
    Path(directory, "clock_gates.v").write_text("\n".join(gates))
    stubs = []
    for name in sorted(flat.missing):
        widths = {}
        for cell, pins in flat.leaves.values():
            if cell == name:
                for pin, bits in pins.items():
                    widths[pin] = max(widths.get(pin, 0), len(bits))
        ports = ", ".join(widths)
        body = "\n".join(f"  input [{width - 1}:0] {pin};" if width > 1 else f"  input {pin};"
                         for pin, width in widths.items())
        stubs.append(f"module {name} ({ports});\n{body}\nendmodule\n")
    Path(directory, "stubs.v").write_text("\n".join(stubs))


# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------

def prepare(arguments):
    for path in arguments.liberty + arguments.netlist:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    modules = parse_verilog(arguments.netlist)
    if arguments.top not in modules:
        fail(f"module {arguments.top} is not in {' '.join(arguments.netlist)}")
    flat = Flat(modules, arguments.top, cells)
    chains, on_chain, errors = trace_chains(flat)
    flops = check_structure(flat, chains, on_chain, errors)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as report:
        for chain in chains:
            clocks = ", ".join(f"{root}" for root in chain["clocks"])
            report.write(f"chain {chain['index']}: {len(chain['members'])} flops, clock {clocks}, "
                         f"ends at {chain['end']}, inversions {sum(chain['inversions'])}\n")
            for name, cell in chain["members"]:
                report.write(f"  {name} {cell}\n")
    if flat.missing:
        print(f"modules without a model, stubbed as sinks: {', '.join(sorted(flat.missing))}")
    if errors:
        for error in errors[:20]:
            print(f"  {error}")
        lengths = ", ".join(str(len(chain["members"])) for chain in chains)
        fail(f"{len(errors)} structural faults in {len(chains)} chains (lengths {lengths}) of {arguments.top}")

    # Reset trees under the shift case values, before any pulse
    resets = [port for port in flat.top.ports
              if flat.top.directions.get(port) == "input" and RESET_PORT.fullmatch(port)]
    values, faults = reset_trees(flat, chains, {"test_mode": arguments.test_mode}, resets)
    with open(out / "resets.txt", "w") as report:
        for reset in resets:
            counts = [sum(1 for name, _ in chain["members"] if reset in values[name]) for chain in chains]
            per_chain = ", ".join(f"chain {chain['index']} {count}" for chain, count in zip(chains, counts))
            report.write(f"reset {reset}: {sum(counts)} flops, {per_chain}\n")
        untouched = sorted(name for name, value in values.items() if not value)
        report.write(f"no reset: {len(untouched)} flops\n")
        for message, names in faults.items():
            report.write(f"fault: {message}: {len(names)}, such as {', '.join(names[:3])}\n")
        for name in untouched:
            report.write(f"  {name}\n")

    write_models(flat, out)
    write_testbench(flat, chains, arguments.test_mode, values, resets, out / "scan_shift_tb.sv")
    simulated = arguments.simulated_netlist or arguments.netlist
    for path in simulated:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    with open(out / "files.f", "w") as files:
        for path in [out / "cells.v", out / "clock_gates.v", out / "stubs.v", *simulated,
                     out / "scan_shift_tb.sv"]:
            files.write(f"{Path(path).resolve()}\n")
    lengths = ", ".join(f"{len(chain['members'])}" for chain in chains)
    print(f"{arguments.top}: {len(chains)} chains of {lengths} flops hold all {len(flops)} flops; "
          f"testbench with test_mode {arguments.test_mode} in {out}")
    if arguments.simulated_netlist:
        print(f"expected values from {' '.join(arguments.netlist)}, simulated on {' '.join(simulated)}")


def judge(arguments):
    chains_file = Path(arguments.chains)
    resets_file = Path(arguments.resets)
    log = Path(arguments.log)
    for path in (chains_file, resets_file):
        if not path.is_file():
            fail(f"missing {path}")
    if not log.is_file():
        fail(f"missing simulation log {log}")
    planned = [line for line in chains_file.read_text().splitlines() if line.startswith("chain ")]
    members = defaultdict(list)
    index = None
    for line in chains_file.read_text().splitlines():
        if line.startswith("chain "):
            index = line.split()[1].rstrip(":")
        elif line.startswith("  ") and index is not None:
            members[index].append(line.split()[0])
    text = log.read_text(errors="replace")
    found = re.findall(r"CHAIN (\d+) length (\d+) cycles (\d+) mismatches (\d+) first (-?\d+)", text)
    done = re.search(r"FLUSH DONE test_mode (\d) errors (\d+)", text)
    if not done or len(found) != len(planned) or not planned:
        fail(f"the simulation log {log} has {len(found)} of {len(planned)} chain results"
             f"{'' if done else ' and no end line'} (simulator exit {arguments.status})")
    lengths = ", ".join(length for _, length, _, _, _ in found)
    bad = [(index, mismatches, first) for index, _, _, mismatches, first in found if int(mismatches)]
    figure = f"{len(found)} chains ({lengths} flops), {PATTERN} flush with test_mode {done[1]}"
    problems = [f"chain {index}: {mismatches} wrong bits from shift {first}" for index, mismatches, first in bad]

    # Reset capture: each tree's count must reach the log unchanged
    trees = {}
    untouched = None
    for line in resets_file.read_text().splitlines():
        tree = re.fullmatch(r"reset (\S+): (\d+) flops, (.*)", line)
        if tree:
            trees[tree[1]] = {chain: int(count) for chain, count in re.findall(r"chain (\d+) (\d+)", tree[3])}
        elif line.startswith("no reset: "):
            untouched = int(line.split()[2])
        elif line.startswith("fault: "):
            problems.append(line[len("fault: "):])
        elif not line.startswith("  "):
            fail(f"cannot read '{line}' in {resets_file}")
    if not trees or untouched is None:
        fail(f"{resets_file} names no reset")
    captured = {(reset, chain): (int(checked), int(kept), int(wrong)) for reset, chain, checked, kept, wrong
                in re.findall(r"CAPTURE (\S+) CHAIN (\d+) checked (\d+) kept (\d+) mismatches (\d+)", text)}
    if not re.search(r"CAPTURE DONE errors \d+", text):
        fail(f"{figure}: the simulation log {log} has no reset capture end line (simulator exit {arguments.status})")
    summaries = []
    for reset, counts in trees.items():
        for chain, count in counts.items():
            if (reset, chain) not in captured:
                fail(f"{figure}: the simulation log {log} has no {reset} capture of chain {chain}")
            checked, kept, wrong = captured[reset, chain]
            if checked != count or checked + kept != len(members[chain]):
                fail(f"{figure}: the {reset} capture of chain {chain} checked {checked} flops, "
                     f"the netlist has {count} on the tree")
        readings = re.findall(rf"CAPTURE {re.escape(reset)} CHAIN (\d+) FLOP (-?\d+) READS ([01xz])", text)
        for chain, flop, value in readings[:NAMED_FLOPS]:
            where = members[chain][int(flop)] if 0 <= int(flop) < len(members[chain]) else f"bit {flop}"
            problems.append(f"{reset} capture, chain {chain}: {where} reads {value}")
        wrong = sum(captured[reset, chain][2] for chain in counts)
        if wrong > min(len(readings), NAMED_FLOPS):
            problems.append(f"{reset} capture: {wrong} wrong bits in all")
        per_chain = ", ".join(str(count) for count in counts.values())
        summaries.append(f"{reset} {sum(counts.values())} flops ({per_chain})")
    figure += f", reset capture of {' and '.join(summaries)}, {untouched} flops on no reset tree"

    if problems or int(done[2]) or arguments.status != 0:
        print(f"FAIL scan_shift: {figure}: {'; '.join(problems) or 'simulator exit ' + str(arguments.status)}")
        sys.exit(1)
    print(f"PASS scan_shift: {figure}, every bit out at its cycle, every flop on a pulsed tree "
          f"at its reset value and every other flop unchanged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--liberty", action="append", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--test-mode", type=int, choices=(0, 1), default=1)
    first.add_argument("--out", required=True)
    first.add_argument("--simulated-netlist", action="append", default=[],
                       help="netlist simulated in place of --netlist, such as a copy with a fault")
    second = commands.add_parser("judge")
    second.add_argument("--chains", required=True)
    second.add_argument("--resets", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, default=0)
    arguments = parser.parse_args()
    prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    main()
