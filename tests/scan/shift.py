#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import itertools
import json
import os
import random
import re
import sys


class Failure(Exception):
    pass


# liberty

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise Failure(f"unbalanced liberty function: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Failure(f"unexpected '{token}' in liberty function: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise Failure(f"trailing text in liberty function: {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


LIBERTY_TOKEN = re.compile(
    r'(?P<open>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<complex>\w+)\s*\((?:[^;"]|"[^"]*")*\)\s*;'
    r'|(?P<name>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.power_pins = []
        self.functions = {}
        self.storage = None
        self.clock_gate = None
        self.gate_pins = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def parse_cell(name, text):
    cell = Cell(name)
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            stack.append((match.group("open"), match.group("args").strip().strip('"')))
            group, args = stack[-1]
            if len(stack) == 2 and group in ("ff", "latch"):
                cell.storage = {"kind": group, "variables": [a.strip() for a in args.split(",")]}
            elif len(stack) == 2 and group == "pg_pin":
                cell.power_pins.append(args)
        elif match.group("close"):
            stack.pop()
            if not stack:
                break
        elif match.group("name") and stack:
            attribute = match.group("name")
            value = match.group("value").strip().strip('"')
            group, args = stack[-1]
            if len(stack) == 1 and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = value
            elif len(stack) == 2 and group == "pin":
                if attribute == "direction":
                    cell.pins[args] = value
                elif attribute in ("function", "state_function"):
                    cell.functions[args] = parse_expression(value)
                elif attribute.startswith("clock_gate_") and value == "true":
                    cell.gate_pins[attribute] = args
            elif len(stack) == 2 and group in ("ff", "latch"):
                cell.storage[attribute] = value
    return cell


def read_liberty(wanted):
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = sorted(glob.glob(os.path.join(library, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    if not paths:
        raise Failure(f"no ASAP7 liberty files under {library}")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = parse_cell(name, text[start:end])
    return cells


# netlist

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S)", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    return [m.group(1) for m in NETLIST_TOKEN.finditer(text) if m.group(1)]


def identifier(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if PLAIN_NAME.match(body) else token
    return token


def instance_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{b.lower()}" for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise Failure(f"{path}: expected '{value}' near token {position} ('{tokens[position]}')")
        position += 1

    def parse_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            position += 5
        else:
            lsb = msb
            position += 3
        return msb, lsb

    def parse_bits(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += parse_bits(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = identifier(token)
        position += 1
        selected = parse_range()
        if selected is None:
            return module.bits(name)
        msb, lsb = selected
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    while position < len(tokens):
        expect("module")
        module = Module(identifier(tokens[position]))
        position += 1
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(identifier(tokens[position]))
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                while tokens[position] in ("wire", "reg", "logic", "signed"):
                    position += 1
                declared = parse_range()
                while True:
                    name = identifier(tokens[position])
                    position += 1
                    if declared is not None:
                        module.ranges[name] = declared
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                left = parse_bits(module)
                expect("=")
                right = parse_bits(module)
                expect(";")
                if len(left) != len(right):
                    raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = identifier(keyword)
                position += 1
                if tokens[position] == "#":
                    raise Failure(f"{path}: parameterized instance of {cell} is not supported")
                name = instance_name(tokens[position])
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = instance_name(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else parse_bits(module)
                    expect(")")
                expect(")")
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


# flattened view of the level

class Design:
    def __init__(self, modules, top, cells):
        self.modules = modules
        self.top = modules[top]
        self.cells = cells
        self.instances = {}
        self.owners = {}
        self.placements = {top: [""]}
        self.drivers = {}
        self.unknown = set()
        for port in self.top.ports:
            if self.top.directions[port] == "input":
                for bit in self.top.bits(port):
                    self.drivers[bit] = ("port", bit)
        self.flatten(self.top, "", {})

    def flatten(self, module, prefix, mapping):
        def resolve(bit):
            if bit.startswith("'"):
                return bit
            return mapping.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.drivers[resolve(left)] = ("assign", resolve(right))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_map = {}
                for pin, bits in pins.items():
                    target = self.port_bits(child, pin)
                    if len(target) != len(bits):
                        raise Failure(f"{prefix}{name}: pin {pin} has {len(bits)} bits, {cell} wants {len(target)}")
                    for child_bit, bit in zip(target, bits):
                        child_map[child_bit] = resolve(bit)
                self.placements.setdefault(cell, []).append(f"{prefix}{name}/")
                self.flatten(child, f"{prefix}{name}/", child_map)
                continue
            full = prefix + name
            connections = {pin: [resolve(b) for b in bits] for pin, bits in pins.items()}
            self.instances[full] = (cell, connections)
            self.owners[full] = (module.name, name)
            library_cell = self.cells.get(cell)
            if library_cell is None:
                self.unknown.add(cell)
                continue
            for pin in library_cell.outputs:
                for bit in connections.get(pin, []):
                    self.drivers[bit] = ("cell", full, pin)

    @staticmethod
    def port_bits(module, pin):
        if pin in module.directions:
            return module.bits(pin)
        match = re.match(r"(.+)\[(\d+)\]$", pin)
        if match and match.group(1) in module.ranges:
            return [pin]
        raise Failure(f"{module.name} has no port {pin}")

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if bits else None


def scan_parity(cell):
    # output value for scan in 0 and 1 with scan enable high, whatever D holds
    storage = cell.storage
    state, inverse = storage["variables"]
    next_state = parse_expression(storage["next_state"])
    output = cell.outputs[0]
    results = []
    for scan_in in (0, 1):
        seen = set()
        for data in (0, 1):
            value = evaluate(next_state, {"D": data, "SE": 1, "SI": scan_in})
            seen.add(evaluate(cell.functions[output], {state: value, inverse: 1 - value}))
        if len(seen) != 1:
            raise Failure(f"{cell.name} does not shift from SI with SE high")
        results.append(seen.pop())
    if results == [0, 1]:
        return output, 0
    if results == [1, 0]:
        return output, 1
    raise Failure(f"{cell.name} output does not follow SI")


def is_scan_flop(cell):
    return cell is not None and cell.storage is not None and cell.storage["kind"] == "ff" \
        and {"SI", "SE"} <= set(cell.inputs)


def transfer(cell, output, pin):
    # buffer, inverter, or an AND or OR type gate that passes the input for some value of the others
    function = cell.functions[output]
    others = sorted(variables(function) - {pin})
    low, high = [], []
    for values in itertools.product((0, 1), repeat=len(others)):
        assignment = dict(zip(others, values))
        low.append(evaluate(function, {**assignment, pin: 0}))
        high.append(evaluate(function, {**assignment, pin: 1}))
    if all(h == 1 for h in high) and all(v == 0 for v in low):
        return "buffer", 0
    if all(h == 0 for h in high) and all(v == 1 for v in low):
        return "inverter", 1
    if others and any(h != v for h, v in zip(high, low)):
        if all(v == 0 for v in low) or all(h == 1 for h in high):
            return "gate", 0
        if all(v == 1 for v in low) or all(h == 0 for h in high):
            return "gate", 1
    return None, None


def trace_chains(design, width):
    lib = design.cells

    def step_back(net):
        driver = design.drivers.get(net)
        if driver is None:
            return None, "undriven" if not net.startswith("'") else f"tied to {net[1:]}"
        return driver, None

    def plain_driver(net, limit=64):
        # the first driver behind a net that is not a buffer, an inverter or an assign
        for _ in range(limit):
            driver, _ = step_back(net)
            if driver is None or driver[0] == "port":
                return driver
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = lib.get(design.instances[driver[1]][0])
            if cell is None or cell.storage or cell.clock_gate or len(cell.inputs) != 1:
                return driver
            net = design.pin_net(driver[1], cell.inputs[0])
        return None

    def plain_upstream(net):
        # the first scan flop or scan_in port behind a net, through buffers and inverters only
        driver = plain_driver(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver if driver[1].startswith("scan_in[") else None
        return driver if is_scan_flop(lib.get(design.instances[driver[1]][0])) else None

    def plain_port(net):
        # the port behind a net, through buffers and inverters only
        driver = plain_driver(net)
        return driver[1] if driver is not None and driver[0] == "port" else None

    chains = []
    for chain in range(width):
        flops, gates, parity = [], [], 0
        counts = {"buffer": 0, "inverter": 0}
        net = f"scan_out[{chain}]"
        problem = None
        seen = set()
        start = None
        while problem is None:
            if net in seen:
                problem = f"loop at net {net}"
                break
            seen.add(net)
            driver, problem = step_back(net)
            if driver is None:
                problem = f"net {net} is {problem}"
                break
            if driver[0] == "port":
                start = driver[1]
                if start != f"scan_in[{chain}]":
                    problem = f"starts at port {start}"
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell_name = design.instances[instance][0]
            cell = lib.get(cell_name)
            if cell is None:
                problem = f"net {net} is driven by {instance} ({cell_name}), which has no liberty view"
            elif is_scan_flop(cell):
                output, inverts = scan_parity(cell)
                if pin != output:
                    problem = f"net {net} is driven by pin {pin} of scan flop {instance}"
                    break
                flops.append(instance)
                parity ^= inverts
                net = design.pin_net(instance, "SI")
                if net is None:
                    problem = f"scan input of {instance} is open"
            elif cell.storage or cell.clock_gate:
                problem = f"net {net} is driven by sequential cell {instance} ({cell_name})"
            elif not cell.inputs:
                problem = f"net {net} is tied by {instance} ({cell_name})"
            else:
                followed = []
                for candidate in cell.inputs:
                    kind, inverts = transfer(cell, pin, candidate)
                    if kind is None:
                        continue
                    upstream = design.pin_net(instance, candidate)
                    if kind != "gate" or len(cell.inputs) == 1 or plain_upstream(upstream) is not None:
                        followed.append((candidate, kind, inverts, upstream))
                if not followed:
                    # a gate opened by scan_mode alone (the scan-mode gate after a clamp): follow its other input
                    for candidate in cell.inputs:
                        kind, inverts = transfer(cell, pin, candidate)
                        sides = [p for p in cell.inputs if p != candidate]
                        if kind == "gate" and all(plain_port(design.pin_net(instance, p)) == "scan_mode"
                                                  for p in sides):
                            followed.append((candidate, kind, inverts, design.pin_net(instance, candidate)))
                if len(followed) == 1:
                    candidate, kind, inverts, upstream = followed[0]
                    parity ^= inverts
                    if kind == "gate":
                        sides = ", ".join(f"{p} on {design.pin_net(instance, p)}" for p in cell.inputs
                                          if p != candidate)
                        gates.append(f"{instance} ({cell_name}, {sides})")
                    else:
                        counts[kind] += 1
                    net = upstream
                    if net is None:
                        problem = f"pin {candidate} of {instance} is open"
                else:
                    problem = f"net {net} is driven by {instance} ({cell_name}), not a path a chain can take"
        flops.reverse()
        source = int(start[len("scan_in["):-1]) if start and start.startswith("scan_in[") else None
        chains.append({"chain": chain, "source": source, "flops": flops, "length": len(flops), "parity": parity,
                       "gates": gates, "buffers": counts["buffer"], "inverters": counts["inverter"],
                       "problem": problem})
    return chains


def trace_clocks(design):
    lib = design.cells
    roots = {}
    clock_of = {}
    problems = []
    gates = set()
    for instance, (cell_name, _) in design.instances.items():
        cell = lib.get(cell_name)
        if not is_scan_flop(cell):
            continue
        clocked_on = cell.storage["clocked_on"].strip()
        inverted = 1 if clocked_on.startswith("!") else 0
        net = design.pin_net(instance, clocked_on.lstrip("!").strip())
        for _ in range(256):
            driver = design.drivers.get(net) if net else None
            if driver is None:
                problems.append(f"clock of {instance} is undriven at {net}")
                break
            if driver[0] == "port":
                roots.setdefault((driver[1], inverted), 0)
                roots[(driver[1], inverted)] += 1
                clock_of[instance] = f"{'falling' if inverted else 'rising'} {driver[1]}"
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            driver_cell = lib.get(design.instances[driver[1]][0])
            if driver_cell is not None and driver_cell.clock_gate:
                gates.add(driver[1])
                net = design.pin_net(driver[1], driver_cell.gate_pins["clock_gate_clock_pin"])
                continue
            if driver_cell is not None and len(driver_cell.inputs) == 1 and not driver_cell.storage:
                kind, inverts = transfer(driver_cell, driver[2], driver_cell.inputs[0])
                if kind in ("buffer", "inverter"):
                    inverted ^= inverts
                    net = design.pin_net(driver[1], driver_cell.inputs[0])
                    continue
            problems.append(f"clock of {instance} comes from {driver[1]} ({design.instances[driver[1]][0]})")
            break
        else:
            problems.append(f"clock of {instance} is deeper than 256 cells")
    return roots, clock_of, gates, problems


# listing written by the stitch

def read_listing(path, prefix):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) clock (\S+) flops (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = []
            elif line.startswith(" ") and current is not None:
                chains[current].append(prefix + line.strip().replace("\\", ""))
            else:
                raise Failure(f"{path}: unexpected line: {line.rstrip()}")
    return chains


# model and testbench generation

def write_models(path, design, used_pins):
    lines = ["`timescale 1ns/1ps", "",
             "// Q changes a little after the clock edge, so that a zero-delay clock tree cannot race the data",
             "`ifndef SCAN_Q_DELAY", "`define SCAN_Q_DELAY #0.01", "`endif", ""]
    for name in sorted(used_pins):
        cell = design.cells[name]
        pins = [pin for pin in cell.pins if cell.pins[pin] in ("input", "output")]
        extra = sorted(used_pins[name] - set(pins))
        for pin in extra:
            if pin not in cell.power_pins:
                raise Failure(f"netlist uses pin {pin} of {name}, which its liberty view lacks")
        ports = ", ".join(pins + extra)
        lines.append(f"module {name} ({ports});")
        for pin in pins:
            lines.append(f"  {cell.pins[pin]} {pin};")
        for pin in extra:
            lines.append(f"  inout {pin};")
        if cell.clock_gate:
            if cell.clock_gate != "latch_posedge_precontrol":
                raise Failure(f"{name}: clock gate type {cell.clock_gate} is not modelled")
            clock = cell.gate_pins["clock_gate_clock_pin"]
            enables = " | ".join(cell.gate_pins[k] for k in ("clock_gate_enable_pin", "clock_gate_test_pin")
                                 if k in cell.gate_pins)
            output = cell.gate_pins["clock_gate_out_pin"]
            lines += ["  reg IQ;",
                      f"  always @(*) if (!{clock}) IQ = {enables};",
                      f"  assign {output} = {clock} & IQ;"]
        elif cell.storage:
            storage = cell.storage
            state, inverse = storage["variables"]
            if any(k in storage for k in ("clear", "preset")):
                raise Failure(f"{name}: flops with set or reset are not modelled")
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
            if storage["kind"] == "ff":
                clock = parse_expression(storage["clocked_on"])
                edge = "negedge" if clock[0] == "not" else "posedge"
                clock_pin = to_verilog(clock[1] if clock[0] == "not" else clock)
                next_state = to_verilog(parse_expression(storage["next_state"]))
                lines.append(f"  always @({edge} {clock_pin}) {state} <= `SCAN_Q_DELAY {next_state};")
            else:
                enable = to_verilog(parse_expression(storage["enable"]))
                data = to_verilog(parse_expression(storage["data_in"]))
                lines.append(f"  always @(*) if ({enable}) {state} <= `SCAN_Q_DELAY {data};")
            for pin in cell.outputs:
                lines.append(f"  assign {pin} = {to_verilog(cell.functions[pin])};")
        else:
            for pin in cell.outputs:
                if pin not in cell.functions:
                    raise Failure(f"{name}: output {pin} has no function")
                lines.append(f"  assign {pin} = {to_verilog(cell.functions[pin])};")
        lines += ["endmodule", ""]
    for name in design.physical:
        lines += [f"module {name};", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def make_stimulus(width, longest):
    flush = longest + 16
    cycles = 3 * longest + 32
    streams = []
    for chain in range(width):
        generator = random.Random(0x5CA9 + chain)
        stream = [(cycle // 2) % 2 for cycle in range(flush)]
        stream += [generator.getrandbits(1) for _ in range(cycles - flush)]
        if chain % 2:
            stream[:flush] = [1 - bit for bit in stream[:flush]]
        streams.append(stream)
    return streams


def write_testbench(path, top, clocks, width, cycles, stimulus_path, output_path):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for port in top.ports:
        direction = top.directions[port]
        declared = top.ranges.get(port)
        size = f"[{declared[0]}:{declared[1]}] " if declared else ""
        if direction == "input":
            value = 1 if port in ("scan_en", "scan_mode") else 0
            lines.append(f"  reg {size}{identifier_text(port)} = {value};")
        else:
            lines.append(f"  wire {size}{identifier_text(port)};")
    connections = ",\n".join(f"    .{identifier_text(p)}({identifier_text(p)})" for p in top.ports)
    lines += [f"  {top.name} dut (", connections, "  );", "",
              f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
              "  integer cycle;", "  integer log;", "",
              "  initial begin",
              f"    $readmemb(\"{stimulus_path}\", stimulus);",
              f"    log = $fopen(\"{output_path}\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stimulus[cycle];",
              "      #4;",
              "      $fdisplay(log, \"%b\", scan_out);",
              "      #1;"]
    lines += [f"      {identifier_text(c)} = 1;" for c in clocks]
    lines.append("      #5;")
    lines += [f"      {identifier_text(c)} = 0;" for c in clocks]
    lines += ["    end", "    $fclose(log);", "    $display(\"shift done\");", "    $finish;", "  end",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def identifier_text(name):
    return f"{name} " if name.startswith("\\") else name


def load(args):
    modules = {}
    for path in args.netlist:
        for name, module in parse_netlist(path).items():
            if name in modules:
                raise Failure(f"module {name} is defined twice")
            modules[name] = module
    if args.level not in modules:
        raise Failure(f"no module {args.level} in {', '.join(args.netlist)}")

    used = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell not in modules:
                used.setdefault(cell, set()).update(pins)
    cells = read_liberty(set(used))
    design = Design(modules, args.level, cells)

    models = {}
    for path in args.model:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                models[name] = path
    # cells without a pin, such as fill left in a netlist, get an empty module
    physical = sorted(c for c in design.unknown if c not in models and not used[c])
    missing = sorted(c for c in design.unknown if c not in models and used[c])
    if missing:
        raise Failure(f"cells with neither a liberty view nor a model: {', '.join(missing)}")
    macro_models = sorted({models[c] for c in design.unknown if c in models})

    top = modules[args.level]
    for port in ("scan_en", "scan_mode", "scan_in", "scan_out"):
        if port not in top.directions:
            raise Failure(f"{args.level} has no port {port}")
    width = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != width:
        raise Failure("scan_in and scan_out differ in width")

    design.physical = physical
    return modules, used, cells, design, macro_models, width, trace_chains(design, width)


def prepare(args):
    modules, used, cells, design, macro_models, width, chains = load(args)
    top = modules[args.level]
    roots, clock_of, clock_gates, clock_problems = trace_clocks(design)
    for chain in chains:
        chain["clocks"] = sorted({clock_of.get(flop, "no clock") for flop in chain["flops"]})
    scan_flops = {i for i, (c, _) in design.instances.items() if is_scan_flop(cells.get(c))}
    other_sequential = sorted(i for i, (c, _) in design.instances.items()
                              if cells.get(c) is not None and cells[c].storage and i not in scan_flops)
    chained = [f for chain in chains for f in chain["flops"]]
    repeated = sorted(f for f, count in collections.Counter(chained).items() if count > 1)
    unchained = sorted(scan_flops - set(chained))

    problems = []
    for chain in chains:
        if chain["problem"]:
            problems.append(f"chain {chain['chain']}: {chain['problem']} "
                            f"({chain['length']} flops traced back from scan_out)")
    problems += clock_problems
    for chain in chains:
        if len(chain["clocks"]) > 1:
            problems.append(f"chain {chain['chain']}: flops on {' and '.join(chain['clocks'])}")
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    if repeated:
        problems.append(f"{len(repeated)} scan flops are on more than one chain, first {repeated[0]}")
    if other_sequential:
        problems.append(f"{len(other_sequential)} flops or latches without scan, first {other_sequential[0]}")
    for (port, inverted), count in sorted(roots.items()):
        if inverted:
            problems.append(f"{count} scan flops capture on the falling edge of {port}")

    listing = {}
    for entry in args.listing:
        module, _, path = entry.partition("=")
        if len(design.placements.get(module, [])) != 1:
            raise Failure(f"the listing {path} is for {module}, which is placed "
                          f"{len(design.placements.get(module, []))} times in {args.level}")
        for chain, names in read_listing(path, design.placements[module][0]).items():
            if chain in listing:
                raise Failure(f"chain {chain} is listed twice")
            listing[chain] = names
    for chain in chains:
        expected = listing.get(chain["chain"])
        if expected is None:
            problems.append(f"chain {chain['chain']}: not in the stitch listing")
        elif not chain["problem"] and expected != chain["flops"]:
            first = next((i for i, (a, b) in enumerate(zip(expected, chain["flops"])) if a != b),
                         min(len(expected), len(chain["flops"])))
            problems.append(f"chain {chain['chain']}: netlist order differs from the stitch listing at flop {first} "
                            f"({len(chain['flops'])} flops in the netlist, {len(expected)} listed)")
    for chain in sorted(set(listing) - {c["chain"] for c in chains}):
        problems.append(f"chain {chain} is listed but the level has no scan_in[{chain}]")

    longest = max(c["length"] for c in chains)
    streams = make_stimulus(width, longest)
    cycles = len(streams[0])
    os.makedirs(args.out, exist_ok=True)
    stimulus_path = os.path.join(args.out, "stimulus.txt")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[c][cycle]) for c in reversed(range(width))) + "\n")

    used_cells = {name: pins for name, pins in used.items() if name in cells}
    write_models(os.path.join(args.out, "cells.v"), design, used_cells)
    clocks = sorted({port for port, _ in roots})
    write_testbench(os.path.join(args.out, "scan_tb.v"), top, clocks, width, cycles,
                    os.path.abspath(stimulus_path), os.path.abspath(os.path.join(args.out, "scan_out.txt")))

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        sources = [os.path.join(args.out, "scan_tb.v"), os.path.join(args.out, "cells.v")]
        handle.write("\n".join(os.path.abspath(p) for p in sources + macro_models + args.netlist) + "\n")

    summary = {"level": args.level, "width": width, "cycles": cycles, "clocks": clocks,
               "clock_gates": len(clock_gates), "scan_flops": len(scan_flops), "cells": len(design.instances),
               "chains": chains, "streams": streams, "problems": problems, "macro_models": macro_models}
    with open(os.path.join(args.out, "trace.json"), "w") as handle:
        json.dump(summary, handle)

    clocking = ", ".join(f"{count} on {'falling' if inverted else 'rising'} {port}"
                         for (port, inverted), count in sorted(roots.items()))
    print(f"{args.level}: {len(design.instances)} cells, {len(scan_flops)} scan flops ({clocking}), "
          f"{len(clock_gates)} clock gates")
    for chain in chains:
        note = f"  {len(chain['gates'])} gates" if chain["gates"] else ""
        state = f"  BROKEN: {chain['problem']}" if chain["problem"] else ""
        clock = " and ".join(chain["clocks"]) or "no flops"
        print(f"chain {chain['chain']:2d}  {chain['length']:5d} flops  {clock:12s}  parity {chain['parity']}  "
              f"{chain['buffers']:4d} buffers  {chain['inverters']:3d} inverters{note}{state}")
    for chain in chains:
        for gate in chain["gates"]:
            print(f"  chain {chain['chain']} passes {gate}")


def check(args):
    with open(os.path.join(args.out, "trace.json")) as handle:
        summary = json.load(handle)
    problems = list(summary["problems"])
    width = summary["width"]
    path = os.path.join(args.out, "scan_out.txt")
    with open(path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != summary["cycles"] or any(len(row) != width for row in rows):
        raise Failure(f"{path}: {len(rows)} rows of the expected {summary['cycles']}, or rows of the wrong width")

    for chain in summary["chains"]:
        index = chain["chain"]
        observed = "".join(row[width - 1 - index] for row in rows)
        # A chain that starts at another scan_in is still shifted and compared, from the port it starts at.
        source = chain["source"]
        if source is None:
            print(f"chain {index:2d}  not checked, {chain['problem']}")
            continue
        stream = "".join(str(b) for b in summary["streams"][source])
        origin = f" from scan_in[{source}]" if source != index else ""
        length, parity = chain["length"], chain["parity"]
        expected = stream if not parity else stream.translate(str.maketrans("01", "10"))
        window = observed[length:]
        wanted = expected[:len(window)]
        if window == wanted:
            verdict = "shifts as traced" if chain["problem"] else "pass"
            print(f"chain {index:2d}  {verdict}  {length} flops{origin}, parity {parity}, {len(window)} bits compared")
            continue
        first = next(i for i, (a, b) in enumerate(zip(window, wanted)) if a != b)
        wrong = sum(a != b for a, b in zip(window, wanted))
        unknown = sum(a not in "01" for a in window)
        explanation = "no other length and parity explains it"
        for other in range(0, len(observed) // 2):
            for flip in (0, 1):
                candidate = stream if not flip else stream.translate(str.maketrans("01", "10"))
                tail = observed[other:]
                if tail == candidate[:len(tail)]:
                    explanation = f"it behaves as {other} flops with parity {flip}"
                    break
            else:
                continue
            break
        message = (f"chain {index}: scan_out differs in {wrong} of {len(window)} cycles ({unknown} unknown) "
                   f"from cycle {length + first}, {explanation}")
        print(f"chain {index:2d}  FAIL  {message}")
        problems.append(message)

    for problem in summary["problems"]:
        print(f"FAIL  {problem}")
    if problems:
        print(f"scan shift {summary['level']}: FAIL, {len(problems)} problems")
        return 1
    lengths = [c["length"] for c in summary["chains"]]
    print(f"scan shift {summary['level']}: PASS, {width} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{summary['cycles']} shift cycles")
    return 0


def damage(args):
    # Breaks a copy of the level's own netlist: two scan inputs swapped between chains, one scan input cut,
    # or one scan enable tied low.
    _, _, _, design, _, _, chains = load(args)
    own = [c for c in chains if c["flops"] and all(design.owners[f][0] == args.level for f in c["flops"])]
    if len(own) < 2 or any(c["problem"] for c in own):
        raise Failure(f"{args.level} has fewer than two intact chains of its own to break")
    first, second = own[0], own[1]
    with open(args.netlist[0]) as handle:
        text = handle.read()

    def statement(instance):
        local = design.owners[instance][1]
        token = local if PLAIN_NAME.match(local) else "\\" + local + " "
        match = re.search(r"(?m)^\s*\S+\s+" + re.escape(token) + r"\s*\(", text)
        if match is None:
            raise Failure(f"instance {local} not found in {args.netlist[0]}")
        return match.start(), text.index(");", match.end()) + 2

    def pin_text(instance, pin):
        start, end = statement(instance)
        match = re.compile(r"\.%s\((\s*\\\S+\s*|[^()]*)\)" % pin).search(text, start, end)
        if match is None:
            raise Failure(f"pin {pin} of {instance} not found")
        return match

    if args.kind == "swap":
        flop_a = first["flops"][len(first["flops"]) // 3]
        flop_b = second["flops"][len(second["flops"]) // 2]
        pin_a, pin_b = pin_text(flop_a, "SI"), pin_text(flop_b, "SI")
        edits = [(pin_a, f".SI({pin_b.group(1)})"), (pin_b, f".SI({pin_a.group(1)})")]
        note = f"scan inputs of {flop_a} (chain {first['chain']}) and {flop_b} (chain {second['chain']}) swapped"
    elif args.kind == "cut":
        flop = first["flops"][len(first["flops"]) // 2]
        edits = [(pin_text(flop, "SI"), ".SI()")]
        note = f"scan input of {flop} (chain {first['chain']}) cut"
    else:
        flop = second["flops"][len(second["flops"]) // 2]
        edits = [(pin_text(flop, "SE"), ".SE(1'b0)")]
        note = f"scan enable of {flop} (chain {second['chain']}) tied low"
    for match, replacement in sorted(edits, key=lambda e: -e[0].start()):
        text = text[:match.start()] + replacement + text[match.end():]
    with open(args.write, "w") as handle:
        handle.write(text)
    print(f"broken copy {args.write}: {note}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--listing", action="append", default=[], help="MODULE=PATH, the stitch listing of a module")
    setup.add_argument("--out", required=True)
    broken = commands.add_parser("damage")
    broken.add_argument("--level", required=True)
    broken.add_argument("--netlist", action="append", required=True)
    broken.add_argument("--model", action="append", default=[])
    broken.add_argument("--kind", choices=("swap", "cut", "enable"), required=True)
    broken.add_argument("--write", required=True)
    result = commands.add_parser("check")
    result.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        if args.command == "damage":
            damage(args)
            return 0
        return check(args)
    except Failure as error:
        print(f"scan shift: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
