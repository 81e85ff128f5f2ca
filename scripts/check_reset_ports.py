#!/usr/bin/env python3
# Reset assertion into output-port registers

import argparse
import gzip
import os
import re
import sys
import time
import traceback
from collections import deque

RESETS = ("rst_tx_n", "rst_orx_n", "rst_ctl_n")
HELD = ("test_mode=0", "scan_en=0")

# Liberty that the flow reads: the kit's families at the WC corner for each threshold flavour, and the SRAMs
FAMILIES = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
            "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
            "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")

START = time.time()


class CheckError(Exception):
    pass


def progress(text):
    print(f"reset_ports: {text} ({time.time() - START:.0f} s)", flush=True)


# Liberty reader

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)
KEPT_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "statetable", "type"}


class Tokens:
    def __init__(self, text, path):
        self.iterator = LIBERTY_TOKEN.finditer(text)
        self.path = path
        self.pending = None

    def next(self):
        if self.pending is not None:
            token, self.pending = self.pending, None
            return token
        for match in self.iterator:
            token = match.group()
            if token.startswith("/*") or token.startswith("\\") and len(token) > 1:
                continue
            if token == "\\":
                raise CheckError(f"{self.path}: stray backslash")
            return token
        return None

    def push(self, token):
        self.pending = token


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", " ").replace("\\\r\n", " ")
    return token


def skip_group(tokens):
    depth = 1
    while depth:
        token = tokens.next()
        if token is None:
            raise CheckError(f"{tokens.path}: file ends inside a group")
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1


def parse_group(tokens, kind, arguments):
    group = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
    while True:
        token = tokens.next()
        if token is None:
            raise CheckError(f"{tokens.path}: file ends inside {kind} group")
        if token == "}":
            return group
        if token == ";":
            continue
        name = token
        token = tokens.next()
        if token == ":":
            # Take one value, since a newline may end the attribute in place of the semicolon
            token = tokens.next()
            if token is None or token in ("{", "}", "(", ")", ";", ":"):
                raise CheckError(f"{tokens.path}: attribute {name} without a value")
            group["attrs"][name] = unquote(token)
            token = tokens.next()
            if token != ";":
                tokens.push(token)
        elif token == "(":
            arguments = []
            while True:
                token = tokens.next()
                if token is None:
                    raise CheckError(f"{tokens.path}: file ends in {name} arguments")
                if token == ")":
                    break
                if token != ",":
                    arguments.append(unquote(token))
            token = tokens.next()
            if token == "{":
                if name in KEPT_GROUPS:
                    group["groups"].append(parse_group(tokens, name, arguments))
                else:
                    skip_group(tokens)
            elif token != ";":
                tokens.push(token)
        else:
            raise CheckError(f"{tokens.path}: cannot parse near '{name} {token}'")


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    tokens = Tokens(text, path)
    token = tokens.next()
    if token != "library" or tokens.next() != "(":
        raise CheckError(f"{path}: no library group")
    while token != ")":
        token = tokens.next()
        if token is None:
            raise CheckError(f"{path}: no library group")
    if tokens.next() != "{":
        raise CheckError(f"{path}: no library group")
    return parse_group(tokens, "library", [])


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'()&*|+^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    state = {"index": 0}

    def peek():
        return tokens[state["index"]] if state["index"] < len(tokens) else None

    def take():
        state["index"] += 1
        return tokens[state["index"] - 1]

    def primary():
        token = peek()
        if token is None:
            raise CheckError(f"unparsed Liberty function '{text}'")
        take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if peek() != ")":
                raise CheckError(f"unparsed Liberty function '{text}'")
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"unparsed Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
                node = ("and", node, exclusive())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f"unparsed Liberty function '{text}'")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Truth table of an expression over its own variables
class Function:
    def __init__(self, text, inputs, cell):
        self.text = text
        tree = parse_function(text)
        unknown = variables(tree) - set(inputs)
        if unknown:
            raise CheckError(f"{cell}: function '{text}' names {' '.join(sorted(unknown))}, not an input")
        self.inputs = sorted(variables(tree))
        self.index = {name: bit for bit, name in enumerate(self.inputs)}
        self.table = []
        for row in range(1 << len(self.inputs)):
            values = {name: (row >> bit) & 1 for name, bit in self.index.items()}
            self.table.append(evaluate(tree, values))
        self.levels = {}
        self.sensitivity = {}

    def rows(self, known):
        mask = value = 0
        for name, level in known.items():
            bit = self.index.get(name)
            if bit is not None and level is not None:
                mask |= 1 << bit
                value |= level << bit
        return [row for row in range(len(self.table)) if row & mask == value]

    def constant(self, known):
        key = tuple(sorted((name, level) for name, level in known.items()
                           if name in self.index and level is not None))
        if key not in self.levels:
            levels = {self.table[row] for row in self.rows(known)}
            self.levels[key] = levels.pop() if len(levels) == 1 else None
        return self.levels[key]

    # Find whether some level of the unknown inputs lets pin change the result
    def sensitive(self, pin, known):
        if pin not in self.index:
            return False
        key = (pin, tuple(sorted((name, level) for name, level in known.items()
                                 if name in self.index and name != pin and level is not None)))
        if key not in self.sensitivity:
            bit = 1 << self.index[pin]
            reduced = {name: level for name, level in known.items() if name != pin}
            self.sensitivity[key] = any(self.table[row] != self.table[row | bit]
                                        for row in self.rows(reduced) if not row & bit)
        return self.sensitivity[key]


class Cell:
    def __init__(self, group, types, macro):
        self.name = group["args"][0]
        self.macro = macro
        self.pins = {}
        self.widths = {}
        self.group = group
        self.classified = False
        for child in group["groups"]:
            if child["kind"] == "pin":
                for name in child["args"]:
                    self.pins[name] = child["attrs"]
            elif child["kind"] == "bus":
                name = child["args"][0]
                bus_type = child["attrs"].get("bus_type")
                if bus_type not in types:
                    raise CheckError(f"{self.name}: bus {name} has no type")
                self.pins[name] = child["attrs"]
                self.widths[name] = types[bus_type]
        self.inputs = [name for name, attrs in self.pins.items() if attrs.get("direction") == "input"]
        self.outputs = [name for name, attrs in self.pins.items() if attrs.get("direction") == "output"]

    # Find the cell's kind and the role of each input pin
    def classify(self):
        if self.classified:
            return
        self.classified = True
        for name, attrs in self.pins.items():
            if attrs.get("direction") not in ("input", "output", "internal"):
                raise CheckError(f"{self.name}: pin {name} has direction '{attrs.get('direction')}'")
        sequential = [child for child in self.group["groups"] if child["kind"] in ("ff", "latch", "statetable")]
        self.functions = {}
        self.asynchronous = {}
        self.data = {}
        self.clocks = {name for name in self.inputs if self.pins[name].get("clock") == "true"}
        if self.macro:
            self.kind = "macro"
            self.data = {name: None for name in self.inputs if name not in self.clocks}
            return
        if not sequential:
            self.kind = "combinational"
            for name in self.outputs:
                text = self.pins[name].get("function")
                if text is None:
                    raise CheckError(f"{self.name}: output {name} has no function")
                self.functions[name] = Function(text, self.inputs, self.name)
            return
        self.kind = "sequential"
        states = set()
        for group in sequential:
            if group["kind"] == "statetable":
                states.update(group["args"][1].split())
                for name in group["args"][0].split():
                    if name not in self.inputs:
                        raise CheckError(f"{self.name}: statetable input {name} is not a pin")
                    if name not in self.clocks:
                        self.data[name] = None
                continue
            states.update(group["args"])
            clocking = "clocked_on" if group["kind"] == "ff" else "enable"
            loading = "next_state" if group["kind"] == "ff" else "data_in"
            for attribute in (clocking, "clocked_on_also"):
                if attribute in group["attrs"]:
                    self.clocks.update(Function(group["attrs"][attribute], self.inputs, self.name).inputs)
            if loading not in group["attrs"]:
                raise CheckError(f"{self.name}: {group['kind']} group without {loading}")
            loaded = Function(group["attrs"][loading], self.inputs, self.name)
            for name in loaded.inputs:
                self.data[name] = loaded
            for attribute in ("clear", "preset"):
                if attribute in group["attrs"]:
                    forcing = Function(group["attrs"][attribute], self.inputs, self.name)
                    for name in forcing.inputs:
                        self.asynchronous.setdefault(name, []).append(forcing)
        for name in self.outputs:
            text = self.pins[name].get("function") or self.pins[name].get("state_function")
            if text is None:
                raise CheckError(f"{self.name}: output {name} has no function")
            Function(text, self.inputs + sorted(states), self.name)


def liberty_files(arguments, flavours):
    if arguments.liberty:
        return arguments.liberty, arguments.macro_liberty or []
    directory = os.path.join(arguments.platform, "lib", "NLDM")
    cells = [os.path.join(directory, "asap7sc7p5t_" + family.format(vt=FLAVOURS[tag], corner=arguments.corner))
             for tag in sorted(flavours) for family in FAMILIES]
    macros = arguments.macro_liberty or [os.path.join(directory, name + ".lib") for name in MACROS]
    return cells, macros


def load_library(paths, macros):
    cells = {}
    for path in list(paths) + list(macros):
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty {path}")
        library = read_liberty(path)
        types = {}
        for group in library["groups"]:
            if group["kind"] == "type":
                try:
                    types[group["args"][0]] = abs(int(group["attrs"]["bit_from"]) - int(group["attrs"]["bit_to"])) + 1
                except (KeyError, ValueError):
                    raise CheckError(f"{path}: type {group['args'][0]} without a bit range")
        count = 0
        for group in library["groups"]:
            if group["kind"] == "cell":
                cell = Cell(group, types, path in macros)
                cells[cell.name] = cell
                count += 1
        progress(f"read {count} cells from {path}")
    return cells


# Netlist reader

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+"
                           r"|[A-Za-z_][\w$]*|\S", re.S)


class Netlist:
    def __init__(self):
        self.ids = {}
        self.names = []
        self.parent = []
        self.constants = {}
        self.ranges = {}
        self.directions = {}
        self.ports = []
        self.instances = []

    def net(self, name, index):
        key = (name, index)
        number = self.ids.get(key)
        if number is None:
            number = len(self.names)
            self.ids[key] = number
            self.names.append(f"{name}[{index}]" if index is not None else name)
            self.parent.append(number)
        return number

    def find(self, number):
        root = number
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[number] != root:
            self.parent[number], number = root, self.parent[number]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [self.net(name, None)]
        high, low = bounds
        step = -1 if high >= low else 1
        return [self.net(name, index) for index in range(high, low + step, step)]


class VerilogParser:
    def __init__(self, text, path):
        self.tokens = [token for token in VERILOG_TOKEN.findall(text)
                       if not token.startswith("//") and not token.startswith("/*") and not token.startswith("(*")]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: file ends early")
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected '{expected}' but found '{token}' (token {self.position})")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"{self.path}: expected a name but found '{token}'")
        return token

    def integer(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"{self.path}: expected a number but found '{token}'")
        return int(token)

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            name = self.name()
            found[name] = self.position
            while True:
                token = self.take()
                if token == "endmodule":
                    break
        return found

    def constant(self, token):
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$", token)
        if not match:
            value, width = int(token), 32
            return [(value >> bit) & 1 for bit in range(width - 1, -1, -1)]
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            if base == 10:
                return [None] * width
            per_digit = {2: 1, 8: 3, 16: 4}[base]
            levels = []
            for digit in digits:
                if digit in "xXzZ?":
                    levels.extend([None] * per_digit)
                else:
                    value = int(digit, base)
                    levels.extend((value >> bit) & 1 for bit in range(per_digit - 1, -1, -1))
            levels = levels[-width:]
            return [levels[0] if levels[0] is None else 0] * (width - len(levels)) + levels
        value = int(digits, base)
        return [(value >> bit) & 1 for bit in range(width - 1, -1, -1)]

    # Return the bits of an expression, most significant first, as net numbers or ("const", level)
    def expression(self, netlist):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression(netlist)
                while self.peek() == ",":
                    self.take(",")
                    inner += self.expression(netlist)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(netlist)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        if token[0].isdigit() or token[0] == "'":
            return [("const", level) for level in self.constant(self.take())]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.integer()
            if self.peek() == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [netlist.net(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [netlist.net(name, high)]
        return netlist.bits(name)

    def declaration(self, netlist, direction):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bounds = self.bounds()
        while True:
            name = self.name()
            if bounds is not None:
                netlist.ranges[name] = bounds
            if direction is not None:
                netlist.directions[name] = direction
            if self.peek() == "=":
                self.take("=")
                self.assign(netlist, netlist.bits(name), self.expression(netlist))
            if self.peek() != ",":
                break
            self.take(",")

    def assign(self, netlist, left, right):
        if len(right) < len(left):
            right = [("const", 0)] * (len(left) - len(right)) + right
        right = right[len(right) - len(left):]
        for target, source in zip(left, right):
            if isinstance(target, tuple):
                raise CheckError(f"{self.path}: assignment to a constant")
            if isinstance(source, tuple):
                if source[1] is not None:
                    netlist.constants.setdefault(target, []).append(source[1])
            else:
                netlist.join(target, source)

    def module(self, netlist, start):
        self.position = start
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameterized top module")
        self.take("(")
        header = []
        direction = None
        while self.peek() != ")":
            token = self.peek()
            if token in ("input", "output", "inout"):
                direction = self.take()
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                bounds = self.bounds()
                name = self.name()
                if bounds is not None:
                    netlist.ranges[name] = bounds
                netlist.directions[name] = direction
                header.append(name)
            elif token == ",":
                self.take(",")
                if direction is not None and self.peek() not in ("input", "output", "inout"):
                    name = self.name()
                    if bounds is not None:
                        netlist.ranges[name] = bounds
                    netlist.directions[name] = direction
                    header.append(name)
            else:
                header.append(self.name())
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                self.declaration(netlist, token)
                self.take(";")
            elif token in ("wire", "tri", "reg", "logic"):
                self.declaration(netlist, None)
                self.take(";")
            elif token in ("supply0", "supply1"):
                bounds = self.bounds()
                while True:
                    name = self.name()
                    if bounds is not None:
                        netlist.ranges[name] = bounds
                    for bit in netlist.bits(name):
                        netlist.constants.setdefault(bit, []).append(int(token == "supply1"))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token == "assign":
                while True:
                    left = self.expression(netlist)
                    self.take("=")
                    self.assign(netlist, left, self.expression(netlist))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif re.match(r"[A-Za-z_\\]", token) and token not in ("parameter", "localparam", "module", "always",
                                                                   "initial", "generate", "function", "task"):
                cell = token[1:] if token.startswith("\\") else token
                if self.peek() == "#":
                    raise CheckError(f"{self.path}: parameters on instance of {cell}")
                instance = self.name()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    if self.peek() != ".":
                        raise CheckError(f"{self.path}: positional connection on {instance}")
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    connections[pin] = self.expression(netlist) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                netlist.instances.append((cell, instance, connections))
            else:
                raise CheckError(f"{self.path}: unexpected '{token}' in the module body")
        for name in header:
            if name not in netlist.directions:
                raise CheckError(f"{self.path}: port {name} has no direction")
            netlist.ports.append(name)


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    parser = VerilogParser(text, path)
    modules = parser.modules()
    if not modules:
        raise CheckError(f"{path}: no module")
    if top is None:
        if len(modules) != 1:
            raise CheckError(f"{path}: {len(modules)} modules, name the top with --top")
        top = next(iter(modules))
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    netlist = Netlist()
    netlist.top = top
    netlist.module_names = set(modules)
    parser.module(netlist, modules[top])
    return netlist


# Checker

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.port_loads = {}
        self.instances = []
        find = netlist.find

        for cell_name, instance, connections in netlist.instances:
            if cell_name in netlist.module_names:
                raise CheckError(f"hierarchical netlist: {instance} is a {cell_name}, flatten it first")
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"unknown cell {cell_name} ({instance})")
            cell.classify()
            pins = {}
            for pin, bits in connections.items():
                if pin not in cell.pins or cell.pins[pin].get("direction") == "internal":
                    raise CheckError(f"{instance}: {cell_name} has no pin {pin}")
                width = cell.widths.get(pin, 1)
                if bits and len(bits) != width:
                    raise CheckError(f"{instance}/{pin}: {len(bits)} bits connected to a {width}-bit pin")
                if width == 1:
                    if bits:
                        pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.instances.append((cell, instance, pins))

        # Connect drivers and loads
        for number, (cell, instance, pins) in enumerate(self.instances):
            for pin, bit in pins.items():
                base = pin.split("[")[0]
                direction = cell.pins[base].get("direction")
                if isinstance(bit, tuple):
                    if direction == "output":
                        raise CheckError(f"{instance}/{pin}: output tied to a constant")
                    continue
                root = find(bit)
                if direction == "output":
                    if root in self.drivers:
                        raise CheckError(f"net {netlist.names[root]} has two drivers, "
                                     f"{self.describe(self.drivers[root])} and {instance}/{pin}")
                    self.drivers[root] = (number, pin)
                else:
                    self.loads.setdefault(root, []).append((number, pin))
        self.port_bits = {}
        for port in netlist.ports:
            direction = netlist.directions[port]
            if direction == "inout":
                raise CheckError(f"inout port {port}")
            bits = netlist.bits(port)
            self.port_bits[port] = bits
            for index, bit in enumerate(bits):
                label = netlist.names[bit]
                root = find(bit)
                if direction == "input":
                    if root in self.drivers:
                        raise CheckError(f"input {label} is also driven by {self.describe(self.drivers[root])}")
                    self.drivers[root] = ("port", label)
                else:
                    self.port_loads.setdefault(root, []).append(label)

        # Gather constant nets from ties, literals and supplies
        self.constant = {}
        for bit, levels in netlist.constants.items():
            root = find(bit)
            for level in levels:
                if self.constant.get(root, level) != level:
                    raise CheckError(f"net {netlist.names[root]} tied to both levels")
                if root in self.drivers:
                    raise CheckError(f"net {netlist.names[root]} is driven and tied")
                self.constant[root] = level

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{self.instances[driver[0]][1]}/{driver[1]}"

    def level(self, bit):
        if isinstance(bit, tuple):
            return bit[1]
        return self.constant.get(self.netlist.find(bit))

    def known(self, number):
        cell, instance, pins = self.instances[number]
        return {pin: self.level(bit) for pin, bit in pins.items() if pin in cell.inputs}

    def hold(self, port, level):
        bits = self.port_bits.get(port)
        if bits is None or self.netlist.directions[port] != "input":
            raise CheckError(f"no input port {port} to hold")
        for bit in bits:
            self.constant[self.netlist.find(bit)] = level

    # Carry constant levels through combinational cells
    def propagate(self):
        queue = deque(number for number, (cell, _, _) in enumerate(self.instances) if cell.kind == "combinational")
        queued = set(queue)
        while queue:
            number = queue.popleft()
            queued.discard(number)
            cell, instance, pins = self.instances[number]
            known = self.known(number)
            for output, function in cell.functions.items():
                bit = pins.get(output)
                if bit is None:
                    continue
                root = self.netlist.find(bit)
                if root in self.constant:
                    continue
                level = function.constant(known)
                if level is None:
                    continue
                self.constant[root] = level
                for load, _ in self.loads.get(root, []):
                    if self.instances[load][0].kind == "combinational" and load not in queued:
                        queue.append(load)
                        queued.add(load)

    # Find the sequential cells whose outputs reach each output port bit through sensitizable logic
    def output_registers(self):
        find = self.netlist.find
        registers = {}
        constant_bits = []
        open_bits = []
        for port in self.netlist.ports:
            if self.netlist.directions[port] != "output":
                continue
            for bit in self.port_bits[port]:
                label = self.netlist.names[bit]
                root = find(bit)
                if root in self.constant:
                    constant_bits.append(label)
                    continue
                found = []
                seen = {root}
                queue = deque([root])
                while queue:
                    net = queue.popleft()
                    driver = self.drivers.get(net)
                    if driver is None or driver[0] == "port":
                        continue
                    number, output = driver
                    cell, instance, pins = self.instances[number]
                    if cell.kind != "combinational":
                        found.append((number, output))
                        continue
                    function = cell.functions[output]
                    known = self.known(number)
                    for pin, source in pins.items():
                        if pin in cell.inputs and not isinstance(source, tuple) and function.sensitive(pin, known):
                            source = find(source)
                            if source not in seen and source not in self.constant:
                                seen.add(source)
                                queue.append(source)
                for number, output in found:
                    registers.setdefault(number, []).append((label, output))
                if not found:
                    open_bits.append(label)
        return registers, constant_bits, open_bits

    # Find the data pins of the output registers that can change what they load
    def targets(self, registers):
        found = {}
        for number, ports in registers.items():
            cell, instance, pins = self.instances[number]
            known = self.known(number)
            for pin, bit in pins.items():
                base = pin.split("[")[0]
                if base not in cell.data or isinstance(bit, tuple):
                    continue
                loaded = cell.data[base]
                if loaded is not None and not loaded.sensitive(pin, known):
                    continue
                found[(number, pin)] = ports
        return found

    # Follow a reset pin forward through logic and through asynchronous clear and preset pins
    def trace(self, reset, targets):
        find = self.netlist.find
        start = find(self.port_bits[reset][0])
        parent = {start: None}
        queue = deque([start])
        counts = {"nets": 0, "asynchronous": 0, "data": 0, "clock": 0, "macro": 0, "ports": 0}
        hits = []
        port_hits = []
        while queue:
            net = queue.popleft()
            counts["nets"] += 1
            for label in self.port_loads.get(net, []):
                counts["ports"] += 1
                port_hits.append((label, net))
            for number, pin in self.loads.get(net, []):
                cell, instance, pins = self.instances[number]
                outputs = []
                if cell.kind == "combinational":
                    known = self.known(number)
                    outputs = [output for output, function in cell.functions.items() if function.sensitive(pin, known)]
                elif cell.kind == "sequential" and pin in cell.asynchronous:
                    known = self.known(number)
                    if any(forcing.sensitive(pin, known) for forcing in cell.asynchronous[pin]):
                        counts["asynchronous"] += 1
                        outputs = list(cell.outputs)
                elif (number, pin) in targets:
                    hits.append((number, pin, net))
                elif pin.split("[")[0] in cell.clocks:
                    counts["clock"] += 1
                else:
                    counts["macro" if cell.kind == "macro" else "data"] += 1
                for output in outputs:
                    bit = pins.get(output)
                    if bit is None or isinstance(bit, tuple):
                        continue
                    root = find(bit)
                    if root in parent or root in self.constant:
                        continue
                    parent[root] = (net, number, pin, output)
                    queue.append(root)
        return hits, port_hits, counts, parent

    # Find the nets driven by registers or ports that a net depends on through sensitizable logic
    def sources(self, start):
        find = self.netlist.find
        found = []
        seen = {start}
        queue = deque([start])
        while queue:
            net = queue.popleft()
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                found.append(net)
                continue
            number, output = driver
            cell, instance, pins = self.instances[number]
            if cell.kind != "combinational":
                found.append(net)
                continue
            function = cell.functions[output]
            known = self.known(number)
            for pin, source in pins.items():
                if pin in cell.inputs and not isinstance(source, tuple) and function.sensitive(pin, known):
                    source = find(source)
                    if source not in seen and source not in self.constant:
                        seen.add(source)
                        queue.append(source)
        return found

    # Tell whether a register and the registers before it hold nothing but a reset: each has an asynchronous clear
    # or preset, and its data pins are constant or copy one register of the same kind
    def reset_chain(self, number, depth=0):
        cell, instance, pins = self.instances[number]
        if cell.kind != "sequential" or not cell.asynchronous or depth > 4:
            return False
        for pin, bit in pins.items():
            if pin.split("[")[0] not in cell.data or isinstance(bit, tuple):
                continue
            root = self.netlist.find(bit)
            if root in self.constant:
                continue
            sources = self.sources(root)
            if len(sources) != 1:
                return False
            driver = self.drivers.get(sources[0])
            if driver is None or driver[0] == "port" or not self.reset_chain(driver[0], depth + 1):
                return False
        return True

    # Tell whether a register holds nothing but the asserted reset: its data pin copies one register that the reset
    # forces through an asynchronous clear or preset and that holds a reset alone. Such a register is a stage of
    # the reset's synchronizer and registers the assertion at a clock edge, and it carries no data that a reset
    # between edges could cut.
    def reset_stage(self, parent, net):
        sources = self.sources(net)
        if len(sources) != 1 or parent.get(sources[0]) is None:
            return False
        _, number, pin, _ = parent[sources[0]]
        cell = self.instances[number][0]
        return cell.kind == "sequential" and pin in cell.asynchronous and self.reset_chain(number)

    def path(self, parent, net, reset):
        steps = []
        while parent[net] is not None:
            net, number, pin, output = parent[net]
            steps.append(f"{self.instances[number][1]}/{pin}>{output}")
        return " > ".join([reset] + list(reversed(steps)))


def group_name(label):
    return label.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description="Fail where a reset pin reaches, through asynchronous clear or "
                                     "preset pins and logic, the D input of a register that drives an output port.")
    parser.add_argument("netlist", help="synthesized gate-level Verilog")
    parser.add_argument("--top", help="top module (default: the only module)")
    parser.add_argument("--reset", action="append", help=f"reset pin (default: {' '.join(RESETS)})")
    parser.add_argument("--hold", action="append", help=f"input held at a level (default: {' '.join(HELD)})")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--liberty", action="append", help="cell Liberty (default: the flow's, for the flavours used)")
    parser.add_argument("--macro-liberty", action="append", help="SRAM Liberty (default: the flow's three)")
    arguments = parser.parse_args()
    resets = arguments.reset or list(RESETS)
    held = arguments.hold or list(HELD)

    try:
        # Read the netlist and the Liberty of the flavours that it uses
        progress(f"reading {arguments.netlist}")
        netlist = read_netlist(arguments.netlist, arguments.top)
        progress(f"module {netlist.top}: {len(netlist.instances)} instances, {len(netlist.ports)} ports")
        flavours = set()
        for cell_name, _, _ in netlist.instances:
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell_name)
            if match:
                flavours.add(match.group(1))
        cell_files, macro_files = liberty_files(arguments, flavours)
        cells = load_library(cell_files, macro_files)
        design = Design(netlist, cells)
        kinds = {}
        for cell, _, _ in design.instances:
            kinds[cell.kind] = kinds.get(cell.kind, 0) + 1
        progress("instances by kind: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

        # Hold the functional mode and carry the constants
        levels = []
        for item in held:
            port, _, level = item.partition("=")
            if level not in ("0", "1"):
                raise CheckError(f"--hold {item}: expected PORT=0 or PORT=1")
            design.hold(port, int(level))
            levels.append(f"{port} = {level}")
        for reset in resets:
            if reset not in design.port_bits or netlist.directions[reset] != "input":
                raise CheckError(f"no input port {reset}")
        design.propagate()
        progress(f"functional mode: {', '.join(levels)}, ties and literals give {len(design.constant)} constant nets")

        # Find the registers behind every output port
        registers, constant_bits, open_bits = design.output_registers()
        if not registers:
            raise CheckError("no output register found")
        by_group = {}
        for number, ports in registers.items():
            for label, _ in ports:
                by_group.setdefault(group_name(label), set()).add(number)
        for port in netlist.ports:
            if netlist.directions[port] != "output":
                continue
            constants = sum(1 for label in constant_bits if group_name(label) == port)
            unregistered = sum(1 for label in open_bits if group_name(label) == port)
            text = f"{len(by_group.get(port, ()))} registers"
            if constants:
                text += f", {constants} of {len(design.port_bits[port])} bits constant"
            if unregistered:
                text += f", {unregistered} bits reached from no register"
            progress(f"output {port}: {text}")
        targets = design.targets(registers)
        progress(f"{len(registers)} output registers, {len(targets)} data pins to guard")

        # Trace each reset pin
        reached = {}
        notes = []
        for reset in resets:
            hits, port_hits, counts, parent = design.trace(reset, targets)
            progress(f"{reset}: reached {counts['nets']} nets, {counts['asynchronous']} asynchronous clear or "
                     f"preset pins, {counts['data']} data pins, {counts['clock']} clock pins, {counts['macro']} "
                     f"macro pins, {len(hits)} output-register data pins")
            for number, pin, net in sorted(hits, key=lambda hit: design.instances[hit[0]][1]):
                instance = design.instances[number][1]
                ports = ", ".join(sorted({label for label, _ in targets[(number, pin)]}))
                if design.reset_stage(parent, net):
                    notes.append(f"note: {reset} reaches {instance}/{pin}, register of {ports}, as a stage of its "
                                 f"synchronizer that holds the reset alone: {design.path(parent, net, reset)} > "
                                 f"{instance}/{pin}")
                    continue
                print(f"FAIL {reset} reaches {instance}/{pin}, register of {ports}: "
                      f"{design.path(parent, net, reset)} > {instance}/{pin}")
                reached.setdefault(reset, {})
                for label, _ in targets[(number, pin)]:
                    reached[reset].setdefault(group_name(label), set()).add((number, pin))
            for label, net in port_hits:
                notes.append(f"note: {reset} reaches output {label} without a clock edge: "
                             f"{design.path(parent, net, reset)} > {label}")
        for note in notes:
            print(note)

        groups = ", ".join(f"{group} {len(numbers)}" for group, numbers in sorted(by_group.items()))
        if reached:
            summary = "; ".join(
                f"{reset} reaches the D pins of {len(set().union(*reached[reset].values()))} output registers ("
                + ", ".join(f"{group} {len(pins)}" for group, pins in sorted(reached[reset].items())) + ")"
                for reset in resets if reset in reached)
            print(f"FAIL reset_ports: {summary}, functional mode {', '.join(levels)}")
            return 1
        sequential = kinds.get("sequential", 0) + kinds.get("macro", 0)
        print(f"PASS reset_ports: no path from {', '.join(resets)} to the {len(targets)} D pins of the "
              f"{len(registers)} output registers ({groups}) among {sequential} sequential cells, functional mode "
              f"{', '.join(levels)}")
        return 0
    except CheckError as error:
        print(f"FAIL reset_ports: cannot check, {error}")
        return 2
    except Exception as error:
        # Report a crash as a check that could not run, never as a verdict on the design
        traceback.print_exc()
        print(f"FAIL reset_ports: cannot check, {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
