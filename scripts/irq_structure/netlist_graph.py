"""A flat structural netlist joined to its cells' Liberty views."""

import gzip
import itertools
import pathlib
import re


class ReadError(Exception):
    pass


# boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[()!'+|*&^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ReadError(f"unparsed function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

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
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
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
                raise ReadError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ReadError(f"unparsed function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if peek() is not None:
        raise ReadError(f"unparsed function '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


_sense_cache = {}


def sense(node, constants):
    """The variables that the function depends on with the given ones fixed, and its
    value where it is constant (else None)."""
    key = (id(node), tuple(sorted(constants.items())))
    if key in _sense_cache:
        return _sense_cache[key][0]
    free = sorted(variables(node) - constants.keys())
    if len(free) > 12:
        raise ReadError(f"function of {len(free)} free inputs")
    sensitive = set()
    seen_values = set()
    values = dict(constants)
    for combination in itertools.product((False, True), repeat=len(free)):
        values.update(zip(free, combination))
        base = evaluate(node, values)
        seen_values.add(base)
        for name in free:
            if name in sensitive:
                continue
            values[name] = not values[name]
            if evaluate(node, values) != base:
                sensitive.add(name)
            values[name] = not values[name]
    result = (sensitive, next(iter(seen_values)) if len(seen_values) == 1 else None)
    # the node is kept with its result, so that its id is not reused
    _sense_cache[key] = (result, node)
    return result


# Liberty

LIB_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
LIB_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIB_TABLE = re.compile(r"\b(?:values|index_[1-3])\s*\([^)]*\)\s*;?")
LIB_CELL = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
LIB_TYPE = re.compile(r'\btype\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{([^}]*)\}')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_groups(text):
    tokens = LIB_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < count else None
        if token == "}":
            if len(stack) > 1:
                stack.pop()
            index += 1
        elif token in (";", ","):
            index += 1
        elif following == ":":
            # one token a value; some kit cells leave out the semicolon
            if index + 2 >= count:
                raise ReadError(f"attribute {token} without a value")
            stack[-1].attrs[token] = unquote(tokens[index + 2])
            index += 3
        elif following == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                end += 1
            args = [unquote(item) for item in tokens[index + 2:end] if item != ","]
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attrs.setdefault(token, args)
                index = end
        else:
            raise ReadError(f"unparsed Liberty near '{' '.join(tokens[index:index + 6])}'")
    return root


class Pin:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.function = None
        self.clock = False
        self.gate_clock = False
        self.arcs = []


class Cell:
    """kind: comb, flop (with state groups), gate (integrated clock gate), macro (timing arcs only)."""

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.power_pins = set()
        self.states = {}
        self.gate = False

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ("output", "inout")]


def bus_bits(name, types, type_name):
    if type_name not in types:
        raise ReadError(f"bus {name} of unknown type {type_name}")
    first, last = types[type_name]
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def add_arcs(pin, group):
    for timing in group.find("timing"):
        related = timing.attrs.get("related_pin", "").split()
        pin.arcs.append((related, timing.attrs.get("timing_type", "combinational")))


def build_cell(group, types):
    cell = Cell(group.args[0])
    cell.gate = "clock_gating_integrated_cell" in group.attrs
    for item in group.find("pg_pin"):
        cell.power_pins.add(item.args[0])

    def fill(pin, source):
        if "function" in source.attrs:
            pin.function = parse_function(source.attrs["function"])
        if source.attrs.get("clock") == "true":
            pin.clock = True
        if source.attrs.get("clock_gate_clock_pin") == "true":
            pin.gate_clock = True
        add_arcs(pin, source)

    for item in group.find("pin"):
        for name in item.args:
            pin = Pin(name, item.attrs.get("direction", ""))
            fill(pin, item)
            cell.pins[name] = pin
    for bus in group.find("bus"):
        name = bus.args[0]
        bits = bus_bits(name, types, bus.attrs.get("bus_type", ""))
        cell.buses[name] = bits
        for bit in bits:
            pin = Pin(bit, bus.attrs.get("direction", ""))
            fill(pin, bus)
            cell.pins[bit] = pin
        for item in bus.find("pin"):
            for bit_name in item.args:
                match = re.fullmatch(r"(.*)\[(\d+)(?::(\d+))?\]", bit_name)
                if not match:
                    raise ReadError(f"{cell.name}: bus pin {bit_name}")
                low, high = sorted((int(match.group(2)), int(match.group(3) or match.group(2))))
                for bit in range(low, high + 1):
                    pin = cell.pins.get(f"{name}[{bit}]")
                    if pin is None:
                        raise ReadError(f"{cell.name}: {name}[{bit}] outside its bus")
                    if "direction" in item.attrs:
                        pin.direction = item.attrs["direction"]
                    fill(pin, item)
    for kind in ("ff", "latch"):
        for item in group.find(kind):
            if kind == "ff":
                clock = item.attrs.get("clocked_on")
                data = item.attrs.get("next_state")
            else:
                clock = item.attrs.get("enable")
                data = item.attrs.get("data_in")
            if not clock or not data:
                raise ReadError(f"{cell.name}: {kind} without clock or data")
            state = (parse_function(clock), parse_function(data))
            for name in item.args:
                cell.states[name] = state
    if group.find("statetable") and not cell.gate:
        raise ReadError(f"{cell.name}: a state table outside a clock gate")
    return cell


def open_text(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise ReadError(f"missing or empty {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def read_liberty(paths, wanted):
    """Cells named in wanted, from the first file that holds each."""
    cells = {}
    for path in paths:
        text = LIB_COMMENT.sub("", open_text(path)).replace("\\\n", " ")
        types = {}
        for match in LIB_TYPE.finditer(text):
            body = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            try:
                types[match.group(1)] = (int(body["bit_from"]), int(body["bit_to"]))
            except (KeyError, ValueError):
                raise ReadError(f"{path}: type {match.group(1)} without bit_from and bit_to")
        starts = list(LIB_CELL.finditer(text))
        for number, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            chunk = LIB_TABLE.sub("", text[match.start():end])
            groups = parse_groups(chunk).find("cell")
            if not groups:
                raise ReadError(f"{path}: unparsed cell {name}")
            cells[name] = build_cell(groups[0], types)
    return cells


# structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        width, value = 32, int(token)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        if base != 2:
            raise ReadError(f"unknown bits in constant {token}")
        bits = ["1'bx" if digit in "xXzZ?" else f"1'b{digit}" for digit in digits]
    else:
        value = int(digits, base)
        bits = [f"1'b{(value >> bit) & 1}" for bit in reversed(range(len(format(value, 'b'))))]
    bits = bits[-width:] if len(bits) >= width else ["1'b0"] * (width - len(bits)) + bits
    return bits


class Netlist:
    def __init__(self, path):
        text = VERILOG_COMMENT.sub(" ", open_text(path))
        self.tokens = VERILOG_TOKEN.findall(text)
        self.index = 0
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ReadError("the netlist ends inside a module")
        if expected is not None and token != expected:
            raise ReadError(f"expected '{expected}' near token {self.index}: {' '.join(self.tokens[self.index:self.index + 8])}")
        self.index += 1
        return token

    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.take() != "module":
                raise ReadError("text outside a module")
            modules += 1
            if modules > 1:
                raise ReadError("more than one module: the check reads a flat netlist")
            self.name = self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if token in ("input", "output", "inout"):
                    raise ReadError("ports declared in the module header are not read")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if not modules:
            raise ReadError("no module")

    def declared_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        first = int(self.take())
        self.take(":")
        last = int(self.take())
        self.take("]")
        return first, last

    def statement(self):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            if self.peek() in ("wire", "reg", "logic", "signed"):
                self.take()
            bits = self.declared_range()
            while True:
                name = self.name_of(self.take())
                if bits is not None:
                    self.ranges[name] = bits
                if keyword in ("input", "output", "inout"):
                    self.directions[name] = keyword
                if keyword in ("supply0", "supply1"):
                    self.aliases.append((name, "1'b0" if keyword == "supply0" else "1'b1"))
                if self.peek() == "=":
                    self.take()
                    right = self.expression()
                    for left_bit, right_bit in zip(self.bits(name, None), right):
                        self.aliases.append((left_bit, right_bit))
                if self.take() == ";":
                    break
            return
        if keyword == "assign":
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                if len(left) != len(right):
                    raise ReadError(f"assign of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
                if self.take() == ";":
                    break
            return
        if keyword in ("reg", "always", "initial", "function", "task", "generate"):
            raise ReadError(f"'{keyword}' in a structural netlist")
        cell = keyword
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take(), 0)
        name = self.name_of(self.take())
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise ReadError(f"positional connection at {name}")
            pin = self.name_of(self.take())
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise ReadError(f"instance {name} twice")
        self.instances[name] = (cell, connections)

    @staticmethod
    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, name, select):
        if select is not None:
            first, last = select
            step = -1 if first > last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression()
                self.take("}")
                self.take("}")
                return inner * count
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token or re.fullmatch(r"\d+", token):
            return constant_bits(token)
        name = self.name_of(token)
        select = None
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            last = first
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
            self.take("]")
            select = (first, last)
        return self.bits(name, select)

    def port_bits(self, name):
        return self.bits(name, None)


class Graph:
    """Nets as bit names; each net's driver, each instance's pins."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        parent = {}

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            parent[bit] = root
            return root

        for left, right in netlist.aliases:
            left_root, right_root = find(left), find(right)
            if left_root != right_root:
                # a constant stands for its whole alias class
                if left_root.startswith("1'b"):
                    left_root, right_root = right_root, left_root
                parent[left_root] = right_root
        self.net = find

        self.drivers = {}
        self.pins = {}
        for name, direction in netlist.directions.items():
            if direction == "input":
                for bit in netlist.port_bits(name):
                    self.drive(find(bit), ("port", bit))
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if any(connections.values()):
                    raise ReadError(f"no Liberty view of {cell_name} ({name})")
                continue
            pins = {}
            for pin_name, bits in connections.items():
                if pin_name in cell.power_pins or not bits:
                    continue
                if pin_name in cell.pins:
                    names = [pin_name]
                elif pin_name in cell.buses:
                    names = cell.buses[pin_name]
                else:
                    raise ReadError(f"{cell_name} has no pin {pin_name} ({name})")
                if len(names) != len(bits):
                    raise ReadError(f"{name}/{pin_name}: {len(bits)} bits on a pin of {len(names)}")
                for bit_pin, bit in zip(names, bits):
                    net = find(bit)
                    pins[bit_pin] = net
                    if cell.pins[bit_pin].direction in ("output", "inout"):
                        self.drive(net, (name, bit_pin))
            self.pins[name] = (cell, pins)

        # constant nets: literals, the given ports, and the logic that they fix
        self.constants = {"1'b0": False, "1'b1": True}
        for bit, value in constants.items():
            if find(bit) in self.drivers and self.drivers[find(bit)] == ("port", bit):
                self.constants[find(bit)] = value
            else:
                raise ReadError(f"no input port {bit} to hold at {int(value)}")
        self.loads = {}
        for name, (cell, pins) in self.pins.items():
            for pin_name, net in pins.items():
                if cell.pins[pin_name].direction == "input":
                    self.loads.setdefault(net, []).append(name)
        self.propagate()
        self.roles = {}

    def drive(self, net, driver):
        if net.startswith("1'b"):
            raise ReadError(f"{driver} drives a constant")
        if net in self.drivers and self.drivers[net] != driver:
            raise ReadError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def pin_constants(self, name):
        cell, pins = self.pins[name]
        return {pin: self.constants[net] for pin, net in pins.items() if net in self.constants}

    def propagate(self):
        pending = list(self.constants)
        for name, (cell, pins) in self.pins.items():
            if not cell.inputs():
                self.evaluate(name, pending)
        while pending:
            net = pending.pop()
            for name in self.loads.get(net, ()):
                self.evaluate(name, pending)

    def evaluate(self, name, pending):
        cell, pins = self.pins[name]
        if cell.states or cell.gate:
            return
        fixed = self.pin_constants(name)
        for pin in cell.outputs():
            if pin.function is None or pin.name not in pins or pins[pin.name] in self.constants:
                continue
            _, value = sense(pin.function, {key: fixed[key] for key in variables(pin.function) if key in fixed})
            if value is not None:
                self.constants[pins[pin.name]] = value
                pending.append(pins[pin.name])

    def source(self, net):
        """What drives a net: ('const', value), ('port', name), ('pin', instance, pin) or ('open', net)."""
        if net in self.constants:
            return ("const", self.constants[net])
        driver = self.drivers.get(net)
        if driver is None:
            return ("open", net)
        if driver[0] == "port":
            return ("port", driver[1])
        return ("pin", driver[0], driver[1])

    def role(self, name, pin_name):
        """How an output pin passes data: ('comb', input pins), ('register', clock pins, data pins),
        ('gate', clock pin) or ('unknown', reason)."""
        key = (name, pin_name)
        if key not in self.roles:
            self.roles[key] = self.find_role(name, pin_name)
        return self.roles[key]

    def find_role(self, name, pin_name):
        cell, pins = self.pins[name]
        pin = cell.pins[pin_name]
        fixed = self.pin_constants(name)
        if cell.gate:
            clocks = [item.name for item in cell.inputs() if item.gate_clock]
            return ("gate", clocks)
        if pin.function is not None:
            used = variables(pin.function)
            states = used & set(cell.states)
            if not states:
                sensitive, _ = sense(pin.function, {key: fixed[key] for key in used if key in fixed})
                return ("comb", sorted(sensitive))
            clocks = set()
            data = set()
            for state in states:
                clock, next_state = cell.states[state]
                clocks |= variables(clock)
                inputs = variables(next_state) - set(cell.states)
                sensitive, _ = sense(next_state, {key: fixed[key] for key in inputs if key in fixed})
                data |= sensitive - set(cell.states)
            return ("register", sorted(clocks), sorted(data))
        edges = [related for related, kind in pin.arcs if kind in ("rising_edge", "falling_edge")]
        through = [related for related, kind in pin.arcs if kind.startswith("combinational") or kind.startswith("three_state")]
        if edges and not through:
            clocks = sorted(set(itertools.chain(*edges)))
            data = set()
            for item in cell.inputs():
                for related, kind in item.arcs:
                    if (kind.startswith("setup") or kind.startswith("hold")) and set(related) & set(clocks):
                        data.add(item.name)
            data -= set(fixed)
            return ("register", clocks, sorted(data))
        if through and not edges:
            return ("comb", sorted(set(itertools.chain(*through)) - set(fixed)))
        return ("unknown", f"{cell.name}/{pin_name} has no function and no single kind of timing arc")
