#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7" if (FLOW_HOME / "platforms/asap7").is_dir() else FLOW_HOME
RESULTS = "build/{0}/results/asap7/{0}/base/6_final.v"
SRAM_MODEL = "rtl/sim/fakeram7_64x256.sv"
TILE = "cpr_tile"
TILE_COUNT = 8
TILE_INSTANCE = "u_tile{}"
TILE_CHAINS = 2
RESETS = ("rst_n", "apb_presetn")
# Shift clock periods in ps
PERIODS = {"clk": 5000, "apb_pclk": 10000}
LIBERTY_KINDS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def say(message):
    print(f"check-scan-shift: {message}", flush=True)


def finish(passed, message):
    say(message)
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL", flush=True)
    sys.exit(0 if passed else 1)


class Problems:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        say(f"FAIL {text}")


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            plain = value[1:]
            kind, value = ("name", plain) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else ("name", value)
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        width, value = 32, int(text)
        return [f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    width = int(match.group(1) or 32)
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["constx"] * width
    value = int(digits, base)
    return [f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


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

    def port_bits(self, direction=None):
        for name in self.ports:
            if direction is None or self.directions[name] == direction:
                yield from self.bits(name)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.position][0]
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    value = self.take()
                    if value != ",":
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"assign of {len(right)} bits to {len(left)} bits in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(word, None)
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        value = self.take()
                        depth += value == "("
                        depth -= value == ")"
                        if depth == 0:
                            break
                instance.name = self.take()
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take().lstrip("\\")
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text)).modules()


# Liberty

LIBERTY_ITEM = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\(\s*(?P<args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;)
""", re.VERBOSE)
CELL_START = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
BRACE = re.compile(r"[{}]")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced Liberty group")


def parse_group(text):
    root = Group("root", "")
    stack = [root]
    for match in LIBERTY_ITEM.finditer(text):
        if match.group("open"):
            group = Group(match.group("group"), match.group("args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
        else:
            stack[-1].attributes[match.group("key")] = match.group("value").strip().strip('"')
    return root.children[0]


def liberty_files():
    files = []
    for kind in LIBERTY_KINDS:
        for vt in ("RVT", "LVT", "SLVT"):
            files += sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{kind}_{vt}_TT_nldm_*.lib*"))
    return files


def read_liberty(paths, wanted):
    cells = {}
    texts = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            span = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)", match.group(2)))
            if len(span) == 2:
                types[match.group(1)] = (int(span["bit_from"]), int(span["bit_to"]))
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = group_end(text, match.end() - 1)
            texts[name] = text[match.start():end]
            cells[name] = parse_group(texts[name])
            cells[name].types = types
    return cells, texts


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return ("or", terms)

    def both():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return ("and", factors)

    def exclusive():
        items = [unary()]
        while peek() == "^":
            take()
            items.append(unary())
        return ("xor", items)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        item = primary()
        while peek() == "'":
            take()
            item = ("not", item)
        return item

    def primary():
        token = take()
        if token == "(":
            item = either()
            take()
            return item
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    tree = either()
    if position[0] != len(tokens):
        raise ValueError(f"unread function text {text!r}")
    return tree


def evaluate(tree, values):
    kind, body = tree
    if kind == "var":
        return values[body]
    if kind == "const":
        return body
    if kind == "not":
        return 1 - evaluate(body, values)
    if kind == "or":
        return int(any(evaluate(item, values) for item in body))
    if kind == "and":
        return int(all(evaluate(item, values) for item in body))
    result = 0
    for item in body:
        result ^= evaluate(item, values)
    return result


def variables(tree, found=None):
    found = set() if found is None else found
    kind, body = tree
    if kind == "var":
        found.add(body)
    elif kind == "not":
        variables(body, found)
    elif kind in ("or", "and", "xor"):
        for item in body:
            variables(item, found)
    return found


# Cell kinds

class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.directions = {}
        self.inverting = {}
        self.scan_input = None
        self.clock = None
        self.output = None
        self.input = None
        self.reason = ""

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(pin.split("[")[0]))


def liberty_directions(group):
    directions = {pin.args: pin.attributes.get("direction") for pin in group.find("pin")}
    for bus in group.find("bus"):
        directions[bus.args] = bus.attributes.get("direction")
    return directions


def classify(name, group):
    pins = {pin.args: pin for pin in group.find("pin")}
    directions = liberty_directions(group)
    inputs = [pin for pin, direction in directions.items() if direction == "input"]
    outputs = [pin for pin, direction in directions.items() if direction == "output"]

    # Classify clock gates
    if "clock_gating_integrated_cell" in group.attributes:
        cell = Cell(name, "gate")
        cell.directions = directions
        roles = {}
        for pin, item in pins.items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if item.attributes.get(role) == "true":
                    roles[role] = pin
        cell.clock = roles.get("clock_gate_clock_pin")
        cell.output = roles.get("clock_gate_out_pin")
        cell.enable = roles.get("clock_gate_enable_pin")
        cell.test = roles.get("clock_gate_test_pin")
        cell.style = group.attributes["clock_gating_integrated_cell"]
        if None in (cell.clock, cell.output, cell.enable, cell.test) or cell.style != "latch_posedge_precontrol":
            cell.kind = "unknown"
            cell.reason = f"clock gate of style {cell.style} without the four usual pins"
        return cell

    # Classify flops
    flops = group.find("ff")
    if flops:
        cell = Cell(name, "flop")
        cell.directions = directions
        flop = flops[0]
        state, inverse = [item.strip() for item in flop.args.split(",")]
        cell.clock = flop.attributes.get("clocked_on", "").strip()
        if not re.fullmatch(r"\w+", cell.clock):
            cell.kind = "unknown"
            cell.reason = f"flop clocked on {cell.clock!r}"
            return cell
        if "SI" not in inputs or "SE" not in inputs:
            cell.kind = "plain flop"
            return cell
        cell.scan_input = "SI"
        next_state = parse_function(flop.attributes["next_state"])
        for pin in outputs:
            function = parse_function(pins[pin].attributes["function"])
            results = set()
            for data in (0, 1):
                for scan_in in (0, 1):
                    values = {input_pin: 0 for input_pin in inputs}
                    values.update({"SE": 1, "SI": scan_in, "D": data})
                    loaded = evaluate(next_state, values)
                    results.add((scan_in, evaluate(function, {state: loaded, inverse: 1 - loaded})))
            if results == {(0, 0), (1, 1)}:
                cell.inverting[pin] = 0
            elif results == {(0, 1), (1, 0)}:
                cell.inverting[pin] = 1
            else:
                cell.kind = "unknown"
                cell.reason = f"SI does not reach {pin} alone with SE high"
        return cell
    if group.find("latch") or group.find("statetable"):
        cell = Cell(name, "unknown")
        cell.reason = "latch or state table"
        cell.directions = directions
        return cell

    # Classify combinational cells
    cell = Cell(name, "logic")
    cell.directions = directions
    if not inputs and not outputs:
        cell.kind = "physical"
        return cell
    for pin in outputs:
        if "function" not in pins[pin].attributes:
            cell.kind = "unknown"
            cell.reason = f"output {pin} has no function"
            return cell
    if len(inputs) == 1 and len(outputs) == 1:
        function = parse_function(pins[outputs[0]].attributes["function"])
        table = (evaluate(function, {inputs[0]: 0}), evaluate(function, {inputs[0]: 1}))
        if variables(function) == {inputs[0]} and table in ((0, 1), (1, 0)):
            cell.kind = "buffer"
            cell.input = inputs[0]
            cell.output = outputs[0]
            cell.inverting[outputs[0]] = table[0]
    return cell


# Connectivity

class Net:
    __slots__ = ("loads", "drivers", "ports")

    def __init__(self):
        self.loads = []
        self.drivers = []
        self.ports = []


class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.nets = {}
        for bit in module.port_bits():
            direction = module.directions[bit.split("[")[0]]
            net = self.net(bit)
            net.ports.append((bit, direction))
            if direction == "input":
                net.drivers.append(("port", bit))
        for instance in module.instances:
            kind = self.kind_of(instance)
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance, pin, len(bits))
                for pin_bit, bit in zip(names, bits):
                    direction = self.direction(instance, pin_bit)
                    net = self.net(bit)
                    if direction == "output":
                        net.drivers.append((instance, pin_bit))
                    else:
                        net.loads.append((instance, pin_bit))
            instance.kind = kind

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            if right.startswith("const"):
                left, right = right, left
            self.parent[right] = left

    def net(self, bit):
        bit = self.root(bit)
        if bit not in self.nets:
            self.nets[bit] = Net()
        return self.nets[bit]

    def pin_net(self, instance, pin_bit):
        base, _, index = pin_bit.partition("[")
        bits = instance.pins.get(base)
        if bits is None:
            bits = instance.pins.get(pin_bit)
            return None if bits is None else self.root(bits[0])
        names = self.pin_bits(instance, base, len(bits))
        return self.root(bits[names.index(pin_bit)]) if pin_bit in names else None

    def pin_bits(self, instance, pin, width):
        block = self.blocks.get(instance.cell)
        if block is not None and pin in block.ranges:
            return block.bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def kind_of(self, instance):
        if instance.cell in self.blocks:
            return "block"
        cell = self.cells.get(instance.cell)
        return cell.kind if cell else "missing"

    def direction(self, instance, pin_bit):
        block = self.blocks.get(instance.cell)
        if block is not None:
            return block.directions.get(pin_bit.split("[")[0])
        cell = self.cells.get(instance.cell)
        return cell.direction(pin_bit) if cell else None


# Chain tracing

class Chain:
    def __init__(self, scan_in, clock):
        self.scan_in = scan_in
        self.clock = clock
        self.scan_out = None
        self.flops = []
        self.clocks = set()
        self.parity = 0
        self.buffers = 0
        self.inverters = 0
        self.blocks = []
        self.error = None

    @property
    def length(self):
        return len(self.flops)


def scan_successors(design, bit):
    found = []
    stack = [(design.root(bit), 0, 0, 0)]
    seen = set()
    while stack:
        net_name, inversion, buffers, inverters = stack.pop()
        if net_name in seen:
            continue
        seen.add(net_name)
        net = design.nets.get(net_name)
        if net is None:
            continue
        for port, direction in net.ports:
            if direction == "output" and port.startswith("scan_out["):
                found.append(("port", port, None, inversion, buffers, inverters))
        for instance, pin in net.loads:
            cell = design.cells.get(instance.cell)
            if instance.kind == "flop" and pin == cell.scan_input:
                found.append(("flop", instance, None, inversion, buffers, inverters))
            elif instance.kind == "block" and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inversion, buffers, inverters))
            elif instance.kind == "buffer" and pin == cell.input:
                step = cell.inverting[cell.output]
                stack.append((design.pin_net(instance, cell.output), inversion ^ step,
                              buffers + (1 - step), inverters + step))
    return found


def clock_root(design, bit, memo):
    bit = design.root(bit)
    if bit in memo:
        return memo[bit]
    memo[bit] = ("loop", 0)
    net = design.nets.get(bit)
    if net is None or len(net.drivers) != 1:
        result = ("undriven" if net is None or not net.drivers else "multiply driven", 0)
    else:
        instance, pin = net.drivers[0]
        if instance == "port":
            result = (pin, 0)
        elif instance.kind == "buffer":
            cell = design.cells[instance.cell]
            name, inversion = clock_root(design, design.pin_net(instance, cell.input), memo)
            result = (name, inversion ^ cell.inverting[cell.output])
        elif instance.kind == "gate":
            cell = design.cells[instance.cell]
            result = clock_root(design, design.pin_net(instance, cell.clock), memo)
        else:
            result = (f"{instance.cell} {instance.name}", 0)
    memo[bit] = result
    return result


def trace(design, scan_in, clock, block_chains, outer_clock):
    chain = Chain(scan_in, clock)
    memo = {}
    visited = set()
    bit = scan_in
    while True:
        found = scan_successors(design, bit)
        if len(found) != 1:
            where = "the scan input" if bit == scan_in else f"{chain.flops[-1]}" if chain.flops else bit
            if not found:
                chain.error = f"ends after {chain.length} flops at {where}, which reaches no SI pin or scan_out"
            else:
                targets = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
                chain.error = f"branches after {chain.length} flops at {where} to {targets}"
            return chain
        kind, target, pin, inversion, buffers, inverters = found[0]
        chain.parity ^= inversion
        chain.buffers += buffers
        chain.inverters += inverters
        if kind == "port":
            chain.scan_out = target
            return chain
        if target.name in visited:
            chain.error = f"loops back to {target.name} after {chain.length} flops"
            return chain
        visited.add(target.name)
        if kind == "flop":
            cell = design.cells[target.cell]
            outputs = [pin for pin in cell.inverting if design.pin_net(target, pin) is not None]
            chain.flops.append(target.name)
            root, clock_inversion = clock_root(design, design.pin_net(target, cell.clock), memo)
            chain.clocks.add(root + (" inverted" if clock_inversion else ""))
            if len(outputs) != 1:
                chain.error = f"flop {target.name} has {len(outputs)} connected outputs"
                return chain
            chain.parity ^= cell.inverting[outputs[0]]
            bit = design.pin_net(target, outputs[0])
        else:
            inner = block_chains.get(pin)
            if inner is None or inner.error:
                chain.error = f"enters {target.name} at {pin}, where the block's own chain fails"
                return chain
            chain.blocks.append(f"{target.name}/{pin}")
            chain.flops += [f"{target.name}/{name}" for name in inner.flops]
            chain.parity ^= inner.parity
            chain.buffers += inner.buffers
            chain.inverters += inner.inverters
            root, clock_inversion = clock_root(design, design.pin_net(target, outer_clock), memo)
            for inner_clock in inner.clocks:
                inverted = clock_inversion ^ inner_clock.endswith(" inverted")
                if inner_clock.split()[0] != outer_clock:
                    chain.clocks.add(f"{target.name}/{inner_clock}")
                else:
                    chain.clocks.add(root + (" inverted" if inverted else ""))
            bit = design.pin_net(target, inner.scan_out)
            if bit is None:
                chain.error = f"{target.name} pin {inner.scan_out} is not connected"
                return chain


def flop_clocks(design):
    memo = {}
    result = {}
    for instance in design.module.instances:
        if instance.kind == "flop":
            cell = design.cells[instance.cell]
            root, inversion = clock_root(design, design.pin_net(instance, cell.clock), memo)
            result[instance.name] = root + (" inverted" if inversion else "")
    return result


def bit_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def planned_chains(level):
    text = (ROOT / f"flow/{level}/setup.tcl").read_text()
    return [(scan_in, scan_out, clock) for scan_in, scan_out, clock in
            re.findall(r"\{(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\w+)\}", text)]


def check_structure(level, design, chains, plan, problems):
    clocks = flop_clocks(design)
    owner = {}
    for chain in chains:
        for flop in chain.flops:
            if flop in clocks:
                if flop in owner:
                    problems.add(f"{flop} is in both {owner[flop]} and {chain.scan_in}")
                owner[flop] = chain.scan_in
    unchained = sorted(set(clocks) - set(owner))
    if unchained:
        problems.add(f"{len(unchained)} scan flops of {level} are in no chain, for example {', '.join(unchained[:3])}")

    # Check an even split per clock
    for clock in sorted({item[2] for item in plan}):
        planned = {item[0] for item in plan if item[2] == clock}
        lengths = [chain.length for chain in chains if chain.scan_in in planned]
        count = sum(1 for name in clocks.values() if name == clock)
        say(f"{level}: {count} scan flops on {clock}, {len(lengths)} own chains of {lengths} flops")
        if sum(lengths) != count or max(lengths) - min(lengths) > 1:
            problems.add(f"the own chains of {clock} in {level} hold {lengths} flops, not {count} split evenly")
    for name in sorted(set(clocks.values()) - {item[2] for item in plan}):
        count = sum(1 for value in clocks.values() if value == name)
        problems.add(f"{count} scan flops of {level} are clocked from {name}, which has no chain")


# Simulation

ICG_MODEL = """
module {name} ({output}, {enable}, {test}, {clock});
  output {output};
  input {enable}, {test}, {clock};
  reg enable_latched;

  always_latch begin
    if (!{clock}) begin
      enable_latched = {enable} | {test};
    end
  end

  assign {output} = {clock} & enable_latched;
endmodule
"""


def write_models(work, cells, texts, used):
    library = ["library (scan_shift_models) {"]
    gates = []
    physical = []
    for name in sorted(used):
        cell = cells[name]
        if cell.kind == "gate":
            gates.append(ICG_MODEL.format(name=name, output=cell.output, enable=cell.enable,
                                          test=cell.test, clock=cell.clock))
        elif cell.kind == "physical":
            physical.append(f"module {name} ();\nendmodule\n")
        else:
            library.append(texts[name])
    library.append("}")
    (work / "cells.lib").write_text("\n".join(library) + "\n")
    script = f"read_liberty {work / 'cells.lib'}; write_verilog -noattr {work / 'cells_liberty.v'}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    models = work / "cells.v"
    models.write_text("// Cell models for the scan shift simulation, written by scripts/check_scan_shift.py\n"
                      + (work / "cells_liberty.v").read_text() + "\n".join(gates) + "\n".join(physical))
    return models


def write_bench(work, module, phases, resets):
    lines = ["module scan_shift_tb;"]
    connections = []
    for name in module.ports:
        direction = module.directions[name]
        span = module.ranges.get(name)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if direction == "input":
            lines.append(f"  reg {width}{name} = '0;")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    width = len(module.bits("scan_in"))
    lines.append("  integer cycle;")
    lines.append("  integer out_file;")
    for phase in phases:
        lines.append(f"  reg [{width - 1}:0] pattern_{phase['clock']} [0:{phase['cycles'] - 1}];")
    lines.append(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    out_file = $fopen("shift_out.txt", "w");')
    lines.append("    scan_en = 1'b1;")
    lines.append("    scan_mode = 1'b1;")
    for name in RESETS:
        if name in module.directions:
            lines.append(f"    {name} = 1'b{resets};")
    lines.append("    #1000;")
    for phase in phases:
        clock = phase["clock"]
        half = PERIODS[clock] // 2
        lines += [
            f'    $readmemh("pattern_{clock}.hex", pattern_{clock});',
            f'    $display("shifting on {clock} for {phase["cycles"]} cycles, other clocks stopped");',
            f"    for (cycle = 0; cycle < {phase['cycles']}; cycle = cycle + 1) begin",
            f"      scan_in = pattern_{clock}[cycle];",
            f"      #{half - 100};",
            f'      $fwrite(out_file, "{clock} %0d %h\\n", cycle, scan_out);',
            "      #100;",
            f"      {clock} = 1'b1;",
            f"      #{half};",
            f"      {clock} = 1'b0;",
            "      if (cycle % 2000 == 1999) begin",
            f'        $display("  {clock} cycle %0d", cycle + 1);',
            "      end",
            "    end",
        ]
    lines += ["    $fclose(out_file);", '    $display("SHIFT DONE");', "    $finish;", "  end", "", "endmodule"]
    (work / "scan_shift_tb.sv").write_text("// Scan shift bench, written by scripts/check_scan_shift.py\n\n"
                                           + "\n".join(lines) + "\n")


def verilog_name(bit):
    if bit.startswith("const"):
        return "1'bx" if bit == "constx" else f"1'b{bit[-1]}"
    return f"{bit} " if bit.startswith("\\") else bit


def join_block_pins(netlist, module, blocks, work):
    # Join the bit pins of block instances into buses
    # A netlist written from the LEF of a block alone names each bus bit as a separate pin.
    split = [instance for instance in module.instances
             if instance.cell in blocks and any("[" in pin for pin in instance.pins)]
    if not split:
        return netlist
    text = netlist.read_text()
    pieces = []
    position = 0
    open_bits = 0
    for instance in split:
        block = blocks[instance.cell]
        match = re.compile(rf"(?<=\s){re.escape(instance.cell)}\s+{re.escape(verilog_name(instance.name))}\s*\(")
        found = match.search(text, position)
        if found is None:
            finish(False, f"cannot find the instance {instance.name} in {netlist}")
        end = text.index(";", found.end())
        connections = []
        for port in block.ports:
            if port in instance.pins:
                bits = instance.pins[port]
            else:
                bits = [instance.pins.get(bit, [None])[0] for bit in block.bits(port)]
            if all(bit is None for bit in bits):
                continue
            names = []
            for bit in bits:
                # Tie an open bit to a new implicit net
                if bit is None:
                    open_bits += 1
                    bit = f"scan_shift_open_{open_bits}"
                names.append(verilog_name(bit))
            names = ", ".join(names)
            connections.append(f".{port}({{{names}}})" if len(bits) > 1 else f".{port}({names})")
        pieces.append(text[position:found.end()] + ",\n    ".join(connections) + ")")
        position = end
    pieces.append(text[position:])
    joined = work / netlist.name
    joined.write_text("".join(pieces))
    say(f"{len(split)} block instances have a pin for each bus bit, joined into buses in {joined}")
    return joined


def run_logged(command, log, timeout, cwd=None, echo=False):
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                                   start_new_session=True)
        expired = threading.Event()

        # Kill the whole process group
        def stop():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        watchdog = threading.Timer(timeout, stop)
        watchdog.start()
        output = []
        try:
            for line in process.stdout:
                log_file.write(line)
                output.append(line.rstrip("\n"))
                if echo:
                    print(f"  {line}", end="", flush=True)
            process.wait()
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
        finally:
            watchdog.cancel()
    return process.returncode, expired.is_set(), output


def find_lag(sent, seen, shortest):
    for lag in range(0, len(seen) - shortest + 1):
        tail = seen[lag:]
        head = sent[:len(tail)]
        if tail == head:
            return lag, 0
        if tail == head.translate(str.maketrans("01", "10")):
            return lag, 1
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist (Verilator)")
    parser.add_argument("--level", choices=(TILE, "cpr_top"), required=True)
    parser.add_argument("--netlist", help="netlist of the level; default: its final netlist")
    parser.add_argument("--tile-netlist", help="netlist of cpr_tile, for cpr_top; default: its final netlist")
    parser.add_argument("--work", help="directory for the models, bench and logs; "
                                           "default: build/checks/scan_shift/LEVEL")
    parser.add_argument("--extra", type=int, default=256, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--resets", choices=("0", "1"), default="1", help="level of rst_n and apb_presetn")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool")
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.monotonic()
    problems = Problems()

    # Find the tools and inputs
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            finish(False, f"{tool} is not installed")
    netlist = Path(args.netlist or RESULTS.format(args.level))
    inputs = [netlist]
    tile_netlist = None
    if args.level != TILE:
        tile_netlist = Path(args.tile_netlist or RESULTS.format(TILE))
        inputs += [tile_netlist, ROOT / SRAM_MODEL]
    for path in inputs:
        if not path.is_file():
            finish(False, f"missing file {path}")
    work = Path(args.work or f"build/checks/scan_shift/{args.level}")
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlists
    say(f"reading {netlist}")
    modules = read_netlist(netlist)
    if args.level not in modules:
        finish(False, f"{netlist} has no module {args.level}")
    top = modules[args.level]
    blocks = {}
    if tile_netlist:
        say(f"reading {tile_netlist}")
        tile_modules = read_netlist(tile_netlist)
        if TILE not in tile_modules:
            finish(False, f"{tile_netlist} has no module {TILE}")
        blocks[TILE] = tile_modules[TILE]
    levels = [blocks[TILE], top] if blocks else [top]
    used = set()
    for module in levels:
        used |= {instance.cell for instance in module.instances}
        say(f"{module.name}: {len(module.instances)} instances of {len({i.cell for i in module.instances})} cells")
    used -= set(blocks)
    macros = {name for name in used if name.startswith("fakeram")}
    used -= macros

    # Read the cells from Liberty
    say(f"reading Liberty for {len(used)} cells")
    groups, texts = read_liberty(liberty_files(), used)
    macro_groups, _ = read_liberty(sorted((PLATFORM / "lib/NLDM").glob("fakeram*.lib")), macros)
    cells = {}
    for name in sorted(used | macros):
        group = groups.get(name) or macro_groups.get(name)
        if group is None:
            if PHYSICAL.match(name):
                cells[name] = Cell(name, "physical")
                texts[name] = None
                continue
            finish(False, f"no Liberty cell {name}")
        if name in macros:
            cells[name] = Cell(name, "macro")
            cells[name].directions = liberty_directions(group)
        else:
            cells[name] = classify(name, group)
    unknown = [cell for cell in cells.values() if cell.kind in ("unknown", "plain flop")]
    for cell in unknown:
        say(f"cell {cell.name} cannot be modelled: {cell.reason or 'a flop without scan'}")
    if unknown:
        finish(False, f"{len(unknown)} cells cannot be modelled")
    counts = {}
    for cell in cells.values():
        counts[cell.kind] = counts.get(cell.kind, 0) + 1
    say("cell kinds: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    # Trace the chains of each level, the tile first
    traced = {}
    for module in levels:
        design = Design(module, cells, blocks)
        own = planned_chains(module.name)
        plan = list(own)
        if module.name != TILE:
            plan += [(f"scan_in[{TILE_CHAINS * tile + part}]", f"scan_out[{TILE_CHAINS * tile + part}]", "clk")
                     for tile in range(TILE_COUNT) for part in range(TILE_CHAINS)]
        plan.sort(key=lambda item: bit_index(item[0]))
        chains = []
        for scan_in, scan_out, clock in plan:
            chain = trace(design, scan_in, clock, traced.get(TILE, {}), "clk")
            chain.expected_out = scan_out
            chains.append(chain)
            say(f"{module.name} {scan_in} -> {chain.scan_out}: {chain.length} flops, "
                f"{chain.buffers} buffers, {chain.inverters} inverters, "
                f"{'inverting' if chain.parity else 'not inverting'}, clocks {', '.join(sorted(chain.clocks))}")
            if chain.error:
                problems.add(f"{module.name} {scan_in}: {chain.error}")
            elif chain.scan_out != scan_out:
                problems.add(f"{module.name} {scan_in}: reaches {chain.scan_out}, not {scan_out}")
            if chain.clocks and chain.clocks != {clock}:
                problems.add(f"{module.name} {scan_in}: flops on {', '.join(sorted(chain.clocks))}, planned {clock}")

            # Check each tile chain stays in its tile
            if module.name != TILE and (scan_in, scan_out, clock) not in own:
                tile, part = divmod(bit_index(scan_in), TILE_CHAINS)
                planned = [f"{TILE_INSTANCE.format(tile)}/scan_in[{part}]"]
                if not chain.error and chain.blocks != planned:
                    problems.add(f"{module.name} {scan_in}: runs through {chain.blocks or 'no tile'}, planned {planned}")
            elif chain.blocks:
                problems.add(f"{module.name} {scan_in}: runs through {chain.blocks}, planned through no tile")
        check_structure(module.name, design, chains, own, problems)
        traced[module.name] = {chain.scan_in: chain for chain in chains}
    chains = list(traced[top.name].values())

    # Write the models and the bench
    say("writing cell models with yosys read_liberty")
    models = write_models(work, cells, texts, used)
    if models is None:
        finish(False, "yosys could not read the cell Liberty")
    rng = random.Random(args.seed)
    width = len(top.bits("scan_in"))
    phases = []
    for clock in sorted({chain.clock for chain in chains}, key=lambda name: (name != "clk", name)):
        longest = max(chain.length for chain in chains if chain.clock == clock)
        cycles = longest + args.extra
        pattern = [rng.getrandbits(width) for _ in range(cycles)]
        digits = (width + 3) // 4
        (work / f"pattern_{clock}.hex").write_text("".join(f"{word:0{digits}x}\n" for word in pattern))
        phases.append({"clock": clock, "cycles": cycles, "pattern": pattern})
    write_bench(work, top, phases, args.resets)

    # Compile with Verilator
    sources = [work / "scan_shift_tb.sv", models]
    if tile_netlist:
        # Keep the tile a separate module to avoid compiling it eight times inside the top.
        (work / "scan_shift.vlt").write_text(f'`verilator_config\nno_inline -module "{TILE}"\n')
        sources += [work / "scan_shift.vlt", ROOT / SRAM_MODEL, tile_netlist]
    sources.append(join_block_pins(netlist, top, blocks, work) if blocks else netlist)
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "-Mdir", str(build), "-o", "scan_shift_sim"] + [str(path) for path in sources]
    say(f"compiling {len(sources)} sources with verilator, {args.threads} threads")
    step = time.monotonic()
    status, expired, output = run_logged(command, work / "compile.log", args.timeout)
    warnings = sum(1 for line in output if line.startswith("%Warning"))
    say(f"compiled in {time.monotonic() - step:.0f} s with {warnings} warnings, log in {work / 'compile.log'}")
    binary = build / "scan_shift_sim"
    if expired or status != 0 or not binary.exists():
        for line in [line for line in output if line.startswith("%Error")][:20]:
            print(line)
        finish(False, "verilator timed out" if expired else f"verilator failed (exit {status})")

    # Simulate from a random state
    say(f"simulating from a random state, resets at {args.resets}, scan_en and scan_mode at 1")
    step = time.monotonic()
    status, expired, output = run_logged([str(binary.resolve()), "+verilator+rand+reset+2",
                                          f"+verilator+seed+{args.seed}"], work / "simulate.log",
                                         args.timeout, cwd=work, echo=True)
    say(f"simulated in {time.monotonic() - step:.0f} s")
    if expired or status != 0 or "SHIFT DONE" not in output:
        finish(False, "simulation timed out" if expired else f"simulation failed (exit {status})")

    # Compare chain outputs with inputs
    seen = {phase["clock"]: [] for phase in phases}
    for line in (work / "shift_out.txt").read_text().splitlines():
        clock, _, value = line.split()
        seen[clock].append(int(value, 16) if re.fullmatch(r"[0-9a-fA-F]+", value) else None)
    rows = []
    for chain in sorted(chains, key=lambda item: bit_index(item.scan_in)):
        index = bit_index(chain.scan_in)
        out_index = bit_index(chain.expected_out)
        phase = next(phase for phase in phases if phase["clock"] == chain.clock)
        words = seen[chain.clock]
        if len(words) != phase["cycles"] or None in words:
            problems.add(f"{chain.scan_in}: the bench wrote {len(words)} samples of {phase['cycles']}, or unknowns")
            rows.append((chain, "no output", "FAIL"))
            continue
        sent = "".join(str((word >> index) & 1) for word in phase["pattern"])
        got = "".join(str((word >> out_index) & 1) for word in words)
        lag, polarity = find_lag(sent, got, args.extra)
        if lag is None:
            result = "does not flush"
        else:
            result = f"flushes after {lag}, {'inverted' if polarity else 'true'}"
        passed = lag == chain.length and polarity == chain.parity and not chain.error \
            and chain.scan_out == chain.expected_out and chain.clocks == {chain.clock}
        if lag is not None and (lag != chain.length or polarity != chain.parity):
            problems.add(f"{chain.scan_in}: traced {chain.length} flops "
                         f"{'inverting' if chain.parity else 'not inverting'}, simulated {result}")
        elif lag is None:
            problems.add(f"{chain.scan_in}: {result} within {phase['cycles']} cycles")

            # Look for the pattern at the other outputs of the clock
            for other in chains:
                other_index = bit_index(other.expected_out)
                if other.clock != chain.clock or other_index == out_index:
                    continue
                other_lag, other_polarity = find_lag(sent, "".join(str((word >> other_index) & 1) for word in words),
                                                     args.extra)
                if other_lag is not None:
                    say(f"{chain.scan_in}: its pattern leaves at {other.expected_out} after {other_lag} cycles, "
                        f"{'inverted' if other_polarity else 'true'}")
        rows.append((chain, result, "pass" if passed else "FAIL"))

    # Print the chain table
    print()
    header = f"{'chain':<12} {'scan_out':<12} {'clock':<9} {'length':>7} {'polarity':<9} {'simulation':<28} result"
    print(header)
    print("-" * len(header))
    for chain, result, verdict in rows:
        polarity = "inverted" if chain.parity else "true"
        print(f"{chain.scan_in:<12} {str(chain.scan_out):<12} {chain.clock:<9} {chain.length:>7} "
              f"{polarity:<9} {result:<28} {verdict}")
    print()
    elapsed = time.monotonic() - started
    if problems.items:
        finish(False, f"{len(problems.items)} problems in {args.level}, {elapsed:.0f} s in all")
    finish(True, f"every chain of {args.level} flushes with its traced length and polarity, {elapsed:.0f} s in all")


if __name__ == "__main__":
    main()
