import argparse
import itertools
import os
import re
import sys
from collections import deque
from pathlib import Path

STDCELL_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM_CORNER = "typ_1p20V_25C"
MACRO_CELL = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MACRO_SCOPE = "u_walk_table"
RESET_PORTS = ("rst_n", "presetn")
CASE_PORTS = ("scan_en=0", "test_mode=0")


class CheckError(Exception):
    pass


# liberty reader
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<other>.)
""", re.X | re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"{path}:{line}: unexpected character {value!r}")
        if kind in ("newline", "punct", "word"):
            yield kind, value, line
        elif kind == "string":
            yield kind, value[1:-1].replace("\\\n", "").replace("\\\r\n", ""), line
        line += value.count("\n")


def read_liberty(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
    tokens = list(liberty_tokens(text, path))
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise CheckError(f"{path}:{line}: {message}")

    def skip_newlines():
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "newline":
            position += 1

    def body(group, closed):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(tokens):
                if closed:
                    fail(f"group {group.kind} is not closed")
                return
            kind, value, _ = tokens[position]
            if kind == "punct" and value == "}":
                if not closed:
                    fail("unmatched '}'")
                position += 1
                return
            if kind == "punct" and value == ";":
                position += 1
                continue
            if kind not in ("word", "string"):
                fail(f"unexpected {value!r}")
            name = value
            position += 1
            skip_newlines()
            if position >= len(tokens):
                fail(f"statement {name} is cut short")
            kind, value, _ = tokens[position]
            if value == ":" and kind == "punct":
                position += 1
                words = []
                while position < len(tokens) and tokens[position][0] in ("word", "string", "punct") \
                        and tokens[position][1] not in (";", "}"):
                    words.append(tokens[position][1])
                    position += 1
                if position < len(tokens) and tokens[position][1] == ";":
                    position += 1
                group.attributes[name] = " ".join(words)
            elif value == "(" and kind == "punct":
                position += 1
                args = []
                current = []
                while True:
                    if position >= len(tokens):
                        fail(f"arguments of {name} are not closed")
                    kind, value, _ = tokens[position]
                    position += 1
                    if kind == "punct" and value == ")":
                        break
                    if kind == "punct" and value == ",":
                        args.append(" ".join(current).replace(" : ", ":"))
                        current = []
                    elif kind in ("word", "string") or value == ":":
                        current.append(value)
                    elif kind != "newline":
                        fail(f"unexpected {value!r} in the arguments of {name}")
                if current or args:
                    args.append(" ".join(current).replace(" : ", ":"))
                skip_newlines()
                if position < len(tokens) and tokens[position][1] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child, True)
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position][1] == ";":
                        position += 1
                    group.attributes.setdefault(name, args)
            else:
                fail(f"statement {name} has neither ':' nor '('")

    root = Group("file", [])
    body(root, False)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


# boolean functions
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|([!'&*|+^()]))")
OPERATORS = {"'", "&", "*", "|", "+", "^", ")"}


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"cannot parse function {text!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    names = set()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and token not in OPERATORS

    def either():
        terms = [both()]
        while peek() in ("|", "+"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while peek() in ("&", "*") or starts_operand(peek()):
            if peek() in ("&", "*"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            result = f"(1 - {unary()})"
        else:
            result = primary()
        while peek() == "'":
            take()
            result = f"(1 - {result})"
        return result

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            result = either()
            if peek() != ")":
                raise CheckError(f"unbalanced parentheses in function {text!r}")
            take()
            return result
        if token in ("0", "1"):
            return token
        if token is None or token in OPERATORS or token == "!":
            raise CheckError(f"cannot parse function {text!r}")
        names.add(token)
        return f"values[{token!r}]"

    expression = either()
    if index != len(tokens):
        raise CheckError(f"cannot parse function {text!r}")
    return Function(eval("lambda values: " + expression), sorted(names))


class Function:
    def __init__(self, evaluate, names):
        self.evaluate = evaluate
        self.names = names
        self.cache = {}

    def free(self, constants):
        return [name for name in self.names if name not in constants]

    def constant(self, constants):
        # value with the given pins fixed, or None when it still depends on the others
        key = ("constant", tuple(sorted(constants.items())))
        if key not in self.cache:
            free = self.free(constants)
            seen = set()
            for values in itertools.product((0, 1), repeat=len(free)):
                seen.add(self.evaluate({**constants, **dict(zip(free, values))}))
                if len(seen) > 1:
                    break
            self.cache[key] = seen.pop() if len(seen) == 1 else None
        return self.cache[key]

    def sensitive(self, constants):
        key = ("sensitive", tuple(sorted(constants.items())))
        if key not in self.cache:
            free = self.free(constants)
            result = []
            for name in free:
                others = [other for other in free if other != name]
                for values in itertools.product((0, 1), repeat=len(others)):
                    fixed = {**constants, **dict(zip(others, values))}
                    if self.evaluate({**fixed, name: 0}) != self.evaluate({**fixed, name: 1}):
                        result.append(name)
                        break
            self.cache[key] = result
        return self.cache[key]


# kit cells
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.three_state = {}
        self.clock_pins = []
        self.through_pins = []
        self.asynchronous = []
        self.gate_enables = []


def bus_bits(bus, types, path):
    type_name = bus.attributes.get("bus_type", "").strip()
    bus_type = types.get(type_name)
    if bus_type is None:
        raise CheckError(f"{path}: bus {bus.args[0]} has unknown bus_type {type_name!r}")
    first = int(float(bus_type.attributes["bit_from"]))
    last = int(float(bus_type.attributes["bit_to"]))
    step = -1 if last < first else 1
    return [f"{bus.args[0]}[{index}]" for index in range(first, last + step, step)]


def read_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        types = {group.args[0]: group for group in library.find("type") if group.args}
        for group in library.find("cell"):
            cell = make_cell(group, types, path)
            cells[cell.name] = cell
    return cells


def make_cell(group, types, path):
    cell = Cell(group.args[0])
    pins = {}
    for pin in group.find("pin"):
        for name in pin.args:
            pins[name] = pin
    for bus in group.find("bus"):
        types_here = {child.args[0]: child for child in group.find("type") if child.args}
        bits = bus_bits(bus, {**types, **types_here}, path)
        cell.buses[bus.args[0]] = bits
        direction = bus.attributes.get("direction", "").strip()
        for bit in bits:
            cell.directions[bit] = direction
        if bus.attributes.get("clock", "").strip() == "true":
            cell.clock_pins.extend(bits)
    for name, pin in pins.items():
        direction = pin.attributes.get("direction", "").strip()
        cell.directions[name] = direction
        if "function" in pin.attributes and direction in ("output", "inout"):
            cell.functions[name] = pin.attributes["function"]
        if "three_state" in pin.attributes:
            cell.three_state[name] = parse_function(pin.attributes["three_state"])
        if pin.attributes.get("clock", "").strip() == "true" and direction == "input":
            cell.clock_pins.append(name)
        if pin.attributes.get("clock_gate_enable_pin", "").strip() == "true":
            cell.gate_enables.append(name)
        if pin.attributes.get("clock_gate_test_pin", "").strip() == "true":
            cell.gate_enables.append(name)

    sequential = group.find("ff") + group.find("latch")
    if "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "gate"
        clocks = [name for name, pin in pins.items()
                  if pin.attributes.get("clock_gate_clock_pin", "").strip() == "true"]
        if len(clocks) != 1 or not cell.gate_enables:
            raise CheckError(f"{path}: clock gate {cell.name} lacks its clock or enable pin attributes")
        cell.clock_pins = clocks
    elif sequential:
        cell.kind = "sequential"
        cell.clock_pins = []
        for state in sequential:
            for attribute in ("clocked_on", "clocked_on_also", "enable"):
                if attribute in state.attributes:
                    cell.clock_pins.extend(parse_function(state.attributes[attribute]).names)
            if state.kind == "latch" and "data_in" in state.attributes:
                cell.through_pins.extend(parse_function(state.attributes["data_in"]).names)
            for attribute in ("clear", "preset"):
                if attribute in state.attributes:
                    cell.asynchronous.append((attribute, parse_function(state.attributes[attribute])))
    elif group.find("memory"):
        cell.kind = "memory"
    elif group.find("statetable"):
        raise CheckError(f"{path}: cell {cell.name} has a state table but is neither a flop, a latch "
                         f"nor a clock gate")
    elif cell.functions:
        cell.kind = "combinational"
    elif any(direction == "output" for direction in cell.directions.values()):
        cell.kind = "unknown"
    else:
        cell.kind = "passive"

    # outputs of flops, gates and macros are not looked through
    if cell.kind != "combinational":
        cell.functions = {}
    for name, text in cell.functions.items():
        function = parse_function(text)
        unknown = [pin for pin in function.names if cell.directions.get(pin) not in ("input", "inout")]
        if unknown:
            raise CheckError(f"{path}: function of {cell.name}/{name} names {', '.join(unknown)}")
        cell.functions[name] = function
    return cell


# netlist reader
NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<literal>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = ("input", "output", "inout", "wire")
CONSTANT_NETS = 2


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.net_ids = {}
        self.net_names = ["1'b0", "1'b1"]
        self.parent = [0, 1]
        self.instances = []
        self.assigns = []

    def net(self, key):
        if key not in self.net_ids:
            self.net_ids[key] = len(self.net_names)
            self.net_names.append(key[0] if key[1] is None else f"{key[0]}[{key[1]}]")
            self.parent.append(len(self.parent))
        return self.net_ids[key]

    def root(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first == second:
            return
        if first < CONSTANT_NETS and second < CONSTANT_NETS:
            raise CheckError("an assign joins 1'b0 and 1'b1")
        if second < CONSTANT_NETS:
            first, second = second, first
        self.parent[second] = first


class NetlistParser:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error.strerror}")
        self.tokens = []
        line = 1
        for match in NETLIST_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "other":
                raise CheckError(f"{path}:{line}: cannot parse {value!r}")
            if kind == "escaped":
                self.tokens.append((kind, value[1:], line))
            elif kind not in ("space", "comment"):
                self.tokens.append((kind, value, line))
            line += value.count("\n")
        self.position = 0
        self.netlist = Netlist()

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        found = "name" if token[0] == "escaped" else token[0]
        if (value is not None and token[1] != value) or (kind is not None and found != kind):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def number(self):
        return int(self.take(kind="number"))

    def parse(self):
        netlist = self.netlist
        ended = False
        while self.peek()[0] is not None:
            kind, value, _ = self.peek()
            if kind == "name" and value == "module":
                if netlist.module is not None:
                    self.fail("a second module; the check reads flat netlists only")
                self.module_header()
            elif netlist.module is None:
                self.fail(f"statement outside a module: {value!r}")
            elif kind == "name" and value == "endmodule":
                self.take()
                ended = True
                if self.peek()[0] is not None:
                    self.fail("text after endmodule")
            elif kind == "name" and value in DECLARATIONS:
                self.declaration()
            elif kind == "name" and value == "assign":
                self.assign()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail(f"cannot parse {value!r}")
        if netlist.module is None:
            raise CheckError(f"{self.path} holds no module")
        if not ended:
            raise CheckError(f"{self.path} ends without endmodule")
        return netlist

    def module_header(self):
        self.take("module")
        self.netlist.module = self.take(kind="name")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take(kind="name")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

    def declaration(self):
        direction = self.take()
        declared = None
        if self.peek()[1] == "[":
            self.take("[")
            first = self.number()
            self.take(":")
            last = self.number()
            self.take("]")
            declared = (first, last)
        while True:
            name = self.take(kind="name")
            if declared:
                self.netlist.ranges[name] = declared
            if direction != "wire":
                self.netlist.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                bits = self.concatenation()
                self.take("}")
                return bits * count
            return self.concatenation()
        if kind == "literal":
            self.take()
            return self.literal(value)
        if kind in ("name", "escaped"):
            return self.reference()
        self.fail(f"cannot parse expression at {value!r}")

    def concatenation(self):
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take("}")
            return bits

    def literal(self, text):
        match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            self.fail(f"undefined constant {text}")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return [(value >> index) & 1 for index in range(width - 1, -1, -1)]

    def reference(self):
        netlist = self.netlist
        name = self.take(kind="name")
        declared = netlist.ranges.get(name)
        if self.peek()[1] == "[":
            self.take("[")
            first = self.number()
            last = first
            if self.peek()[1] == ":":
                self.take(":")
                last = self.number()
            self.take("]")
        elif declared:
            first, last = declared
        else:
            return [netlist.net((name, None))]
        step = -1 if last < first else 1
        return [netlist.net((name, index)) for index in range(first, last + step, step)]

    def assign(self):
        self.take("assign")
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(target) != len(source):
                self.fail(f"assign of {len(source)} bits to {len(target)} bits")
            if any(net < CONSTANT_NETS for net in target):
                self.fail("assign to a constant")
            self.netlist.assigns.extend(zip(target, source))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        cell = self.take(kind="name")
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {cell}")
        name = self.take(kind="name")
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"connection by position on {name}")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connections.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.instances.append(Instance(name, cell, connections))


class Instance:
    def __init__(self, name, cell, connections):
        self.name = name
        self.cell = cell
        self.connections = connections
        self.pins = {}


def read_netlist(path):
    return NetlistParser(path).parse()


# connectivity
def connect(netlist, cells):
    for net, source in netlist.assigns:
        netlist.join(net, source)

    unknown = sorted({instance.cell for instance in netlist.instances if instance.cell not in cells})
    if unknown:
        raise CheckError(f"cells not in the Liberty files: {', '.join(unknown[:10])}")

    drivers = {}

    def drive(net, driver):
        drivers.setdefault(netlist.root(net), []).append(driver)

    for constant in range(CONSTANT_NETS):
        drive(constant, ("literal", constant))
    for name, direction in netlist.ports.items():
        if direction == "output":
            continue
        declared = netlist.ranges.get(name)
        if declared:
            first, last = declared
            step = -1 if last < first else 1
            keys = [(name, index) for index in range(first, last + step, step)]
        else:
            keys = [(name, None)]
        for key in keys:
            drive(netlist.net(key), ("port", name))

    for index, instance in enumerate(netlist.instances):
        cell = cells[instance.cell]
        for pin, bits in instance.connections:
            if not bits:
                continue
            if pin in cell.buses:
                names = cell.buses[pin]
            elif pin in cell.directions:
                names = [pin]
            else:
                raise CheckError(f"{instance.name}: cell {cell.name} has no pin {pin}")
            if len(names) != len(bits):
                raise CheckError(f"{instance.name}/{pin}: {len(bits)} bits on a pin of {len(names)}")
            for name, net in zip(names, bits):
                instance.pins[name] = net
                if cell.directions[name] == "output" or (
                        cell.directions[name] == "inout" and name in cell.functions):
                    drive(net, ("pin", index, name))
    return drivers


def propagate_constants(netlist, cells, cases):
    constants = {0: 0, 1: 1}
    for port, value in cases.items():
        if netlist.ports.get(port) == "input" and port not in netlist.ranges:
            constants[netlist.root(netlist.net((port, None)))] = value

    loads = {}
    combinational = []
    for index, instance in enumerate(netlist.instances):
        cell = cells[instance.cell]
        if cell.kind != "combinational":
            continue
        combinational.append(index)
        for name, net in instance.pins.items():
            if cell.directions[name] == "input":
                loads.setdefault(netlist.root(net), []).append(index)

    pending = deque(combinational)
    queued = set(combinational)
    while pending:
        index = pending.popleft()
        queued.discard(index)
        instance = netlist.instances[index]
        cell = cells[instance.cell]
        known = pin_constants(netlist, instance, cell, constants)
        for output, function in cell.functions.items():
            if output in cell.three_state or output not in instance.pins:
                continue
            value = function.constant({name: known[name] for name in function.names if name in known})
            net = netlist.root(instance.pins[output])
            if value is None or constants.get(net) == value:
                continue
            if net in constants:
                raise CheckError(f"{instance.name}/{output} drives {1 - value} and {value} on one net")
            constants[net] = value
            for load in loads.get(net, []):
                if load not in queued:
                    queued.add(load)
                    pending.append(load)
    return constants


def pin_constants(netlist, instance, cell, constants):
    known = {}
    for name, net in instance.pins.items():
        if cell.directions[name] in ("input", "inout"):
            value = constants.get(netlist.root(net))
            if value is not None:
                known[name] = value
    return known


# trace
class Trace:
    def __init__(self, netlist, cells, drivers, constants, reset_ports):
        self.netlist = netlist
        self.cells = cells
        self.drivers = drivers
        self.constants = constants
        self.reset_ports = reset_ports
        self.reached = {}
        self.queue = deque()
        self.flops = {}
        self.gates = set()
        self.memories = set()
        self.ports = {}
        self.violations = []

    def name(self, net):
        return self.netlist.net_names[net]

    def visit(self, net, parent, hop):
        root = self.netlist.root(net)
        if root not in self.reached:
            self.reached[root] = (parent, hop)
            self.queue.append(root)

    def input_pin(self, index, pin, parent):
        instance = self.netlist.instances[index]
        if pin not in instance.pins:
            raise CheckError(f"{instance.name}/{pin} is unconnected on a traced path")
        self.visit(instance.pins[pin], parent, f"{instance.name}/{pin}")

    def path(self, root, first):
        hops = [first]
        while root is not None:
            parent, hop = self.reached[root]
            hops.append(hop)
            root = parent
        return " > ".join(hops)

    def run(self):
        while self.queue:
            root = self.queue.popleft()
            if root in self.constants:
                continue
            drivers = self.drivers.get(root, [])
            if not drivers:
                raise CheckError(f"net {self.name(root)} has no driver")
            if len(drivers) > 1:
                raise CheckError(f"net {self.name(root)} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver[0] == "port":
                self.port(root, driver[1], self.name(root))
            else:
                self.cell_output(root, driver[1], driver[2])

    def port(self, root, name, bit):
        self.ports[name] = self.ports.get(name, 0) + 1
        if name in self.reset_ports:
            self.violations.append(f"reset port {bit} reaches a macro combinationally\n"
                                   f"    path: {self.path(root, bit)}")

    def cell_output(self, root, index, output):
        instance = self.netlist.instances[index]
        cell = self.cells[instance.cell]
        if cell.kind == "combinational":
            known = pin_constants(self.netlist, instance, cell, self.constants)
            function = cell.functions[output]
            pins = function.sensitive({name: known[name] for name in function.names if name in known})
            if output in cell.three_state:
                pins = list(dict.fromkeys(pins + cell.three_state[output].names))
            for pin in pins:
                self.input_pin(index, pin, root)
        elif cell.kind == "sequential":
            if index not in self.flops:
                self.flops[index] = root
                self.asynchronous(index, root, output)
            for pin in cell.clock_pins + cell.through_pins:
                self.input_pin(index, pin, root)
        elif cell.kind == "gate":
            self.gates.add(index)
            for pin in cell.gate_enables + cell.clock_pins:
                self.input_pin(index, pin, root)
        elif cell.kind == "memory":
            self.memories.add(index)
            for pin in cell.clock_pins:
                self.input_pin(index, pin, root)
        else:
            raise CheckError(f"{instance.name}/{output}: cell {cell.name} gives no function for the output")

    def asynchronous(self, index, root, output):
        instance = self.netlist.instances[index]
        cell = self.cells[instance.cell]
        known = pin_constants(self.netlist, instance, cell, self.constants)
        for label, function in cell.asynchronous:
            if function.constant({name: known[name] for name in function.names if name in known}) == 0:
                continue
            nets = ", ".join(f"{pin} on {self.pin_net(instance, pin)}" for pin in function.names)
            self.violations.append(f"{instance.name} ({cell.name}) {label} {nets}\n"
                                   f"    path: {self.path(root, f'{instance.name}/{output}')}")

    def pin_net(self, instance, pin):
        if pin not in instance.pins:
            return "nothing"
        return self.name(self.netlist.root(instance.pins[pin]))


def default_liberty(netlist_cells):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set, so the kit's Liberty files cannot be found")
    paths = [Path(pdk_root) / STDCELL_LIB]
    for cell in sorted(netlist_cells):
        if cell.startswith("RM_IHPSG13_"):
            paths.append(Path(pdk_root) / SRAM_LIB_DIR / f"{cell}_{SRAM_CORNER}.lib")
    return paths


def case_values(texts):
    cases = {}
    for text in texts:
        port, _, value = text.partition("=")
        if value not in ("0", "1") or not port:
            raise CheckError(f"case analysis {text!r} is not PORT=0 or PORT=1")
        cases[port] = int(value)
    return cases


def check(args):
    cases = case_values(args.case or CASE_PORTS)
    netlist = read_netlist(args.netlist)
    used = {instance.cell for instance in netlist.instances}
    liberty = args.liberty or default_liberty(used)
    cells = read_cells(liberty)
    drivers = connect(netlist, cells)
    constants = propagate_constants(netlist, cells, cases)

    print(f"netlist {args.netlist}: module {netlist.module}, {len(netlist.instances)} instances")
    print(f"liberty: {', '.join(Path(path).name for path in liberty)}")
    present = [f"{port}={value}" for port, value in cases.items() if netlist.ports.get(port) == "input"]
    absent = [port for port in cases if netlist.ports.get(port) != "input"]
    print(f"case analysis (functional mode): {', '.join(present) or 'none'}"
          + (f", not in the netlist: {', '.join(absent)}" if absent else ""))

    macros = [index for index, instance in enumerate(netlist.instances)
              if instance.cell == args.macro_cell and args.scope in instance.name]
    others = [instance.name for instance in netlist.instances
              if instance.cell == args.macro_cell and args.scope not in instance.name]
    if not macros:
        raise CheckError(f"no instance of {args.macro_cell} under {args.scope}")
    print(f"macros: {len(macros)} of {args.macro_cell} under {args.scope}")
    for index in macros:
        print(f"  {netlist.instances[index].name}")
    if others:
        print(f"  not checked, outside {args.scope}: {', '.join(others)}")

    trace = Trace(netlist, cells, drivers, constants, set(args.reset_port or RESET_PORTS))
    pins = 0
    for index in macros:
        instance = netlist.instances[index]
        cell = cells[instance.cell]
        for pin, direction in cell.directions.items():
            if direction not in ("input", "inout"):
                continue
            if pin not in instance.pins:
                raise CheckError(f"{instance.name}/{pin} is unconnected")
            trace.visit(instance.pins[pin], None, f"{instance.name}/{pin}")
            pins += 1
    trace.run()

    ports = [name if bits == 1 else f"{name} ({bits} bits)" for name, bits in sorted(trace.ports.items())]
    print(f"macro input pins traced: {pins}")
    print(f"reached: {len(trace.flops)} flops or latches, {len(trace.gates)} clock gates, "
          f"{len(trace.memories)} macro outputs")
    print(f"ports reached: {', '.join(ports) or 'none'}")
    print(f"violations: {len(trace.violations)}")
    for violation in trace.violations:
        print(f"  {violation}")
    return trace.violations


def main():
    parser = argparse.ArgumentParser(
        description="Fail if an asynchronous reset or set of a flop can change an input of a walk SRAM "
                    "macro or the enable of its clock gate.")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file (default: the kit's typical standard cells and the typical "
                             "Liberty of every SRAM macro in the netlist)")
    parser.add_argument("--macro-cell", default=MACRO_CELL)
    parser.add_argument("--scope", default=MACRO_SCOPE, help="part of the macro instance names")
    parser.add_argument("--reset-port", action="append",
                        help=f"port that must not reach a macro pin (default: {', '.join(RESET_PORTS)})")
    parser.add_argument("--case", action="append",
                        help=f"port held at a constant in functional mode, as PORT=VALUE "
                             f"(default: {', '.join(CASE_PORTS)})")
    args = parser.parse_args()

    try:
        violations = check(args)
    except CheckError as error:
        print(f"error: {error}")
        print("MACRO RESET FAIL: the check did not run")
        return 1
    if violations:
        print(f"MACRO RESET FAIL: {len(violations)} violation{'s' if len(violations) > 1 else ''}")
        return 1
    print("MACRO RESET PASS: no asynchronous reset or set reaches a walk SRAM macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
