# Gate-level netlist reader

import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"[^"]*")
  | (?P<mark>[()\[\]{}.,;:=\#])
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")

KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

FLAVOURS = ("_R", "_L", "_SL")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    line = 1
    result = []
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            result.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return result


def plain(value):
    # Keep the backslash only where the escaped name is no simple identifier, so that \a[3] stays apart from bit 3 of a
    if value.startswith("\\"):
        bare = value[1:]
        return bare if SIMPLE_NAME.match(bare) else value
    return value


def constant_bits(value):
    size_text, _, rest = value.partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if c == "x" else "zzzz" if c == "z" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join("xxx" if c == "x" else "zzz" if c == "z" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    size = int(size_text) if size_text else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for name in self.ports:
            if direction is None or self.direction[name] == direction:
                result.extend(self.bits_of(name))
        return result


class Instance:
    __slots__ = ("name", "cell", "pins", "line")

    def __init__(self, name, cell, pins, line):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.line = line


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.at = 0
        self.source = source

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else ("end", "", -1)

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.source}: file ends early")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.source}:{item[2]}: expected {expected!r}, found {item[1]!r}")
        self.at += 1
        return item

    def name(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.source}:{line}: expected a name, found {value!r}")
        return plain(value)

    def integer(self):
        kind, value, line = self.take()
        if kind != "number":
            raise NetlistError(f"{self.source}:{line}: expected a number, found {value!r}")
        return int(value)

    def skip_to(self, mark):
        while self.take()[1] != mark:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            kind, value, line = self.take()
            if value == "module":
                found.append(self.module())
            elif kind == "name":
                continue
            else:
                raise NetlistError(f"{self.source}:{line}: unexpected {value!r} outside a module")
        return found

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take()[1], header=True)
                    continue
                if self.peek()[1] == ",":
                    self.take()
                    continue
                module.ports.append(self.name())
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(module, value)
            elif value in ("wire", "tri", "supply0", "supply1", "wand", "wor"):
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}:{line}: unexpected {value!r} in module {module.name}")

    def declaration(self, module, direction, header=False):
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        bus = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.name()
            if bus is not None:
                module.ranges[name] = bus
            if direction is not None:
                module.direction[name] = direction
                if header:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                raise NetlistError(f"{self.source}:{self.peek()[2]}: net declaration with an assignment")
            if self.peek()[1] != ",":
                break
            if header and self.peek(1)[1] in ("input", "output", "inout"):
                break
            self.take(",")
        if not header:
            self.take(";")

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = self.integer()
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return ["'" + bit for bit in format(int(value), "032b")]
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits_of(name)

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                if len(right) > len(left):
                    right = right[-len(left):]
                else:
                    right = ["'0"] * (len(left) - len(right)) + right
            module.assigns.extend(zip(left, right))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            self.take()
            self.skip_group("(", ")")
        name_item = self.peek()
        name = self.name()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.source}:{self.peek()[2]}: connection by position at {name}")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(name, cell, pins, name_item[2]))


class Netlist:
    """The top module of a flat netlist, with nets joined across assignments."""

    def __init__(self, path, top=None):
        if not os.path.isfile(path):
            raise NetlistError(f"{path}: no such file")
        with open(path, errors="replace") as handle:
            text = handle.read()
        modules = Parser(tokens(text, path), path).modules()
        if not modules:
            raise NetlistError(f"{path}: no module")
        by_name = {module.name: module for module in modules}
        if top is None:
            used = {instance.cell for module in modules for instance in module.instances}
            tops = [module for module in modules if module.name not in used]
            if len(tops) != 1:
                raise NetlistError(f"{path}: {len(tops)} top modules, name one")
            self.module = tops[0]
        elif top in by_name:
            self.module = by_name[top]
        else:
            raise NetlistError(f"{path}: no module {top}")
        inner = [instance.name for instance in self.module.instances if instance.cell in by_name]
        if inner:
            raise NetlistError(f"{path}: hierarchical netlist, {len(inner)} module instances such as {inner[0]}")
        self.path = path
        self.instances = self.module.instances
        self.parent = {}
        for left, right in self.module.assigns:
            self.join(left, right)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            following = self.parent[net]
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Keep constants and ports as the names that stand for a joined net
        if second.startswith("'") or self.is_port_bit(second):
            first, second = second, first
        self.parent[second] = first

    def is_port_bit(self, bit):
        name = bit.split("[", 1)[0] if not bit.startswith("\\") else bit
        return name in self.module.direction

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError(f"{self.path}: {instance.name}/{pin} holds {len(bits)} bits")
        return self.find(bits[0])


def flavour(cell):
    for suffix in ("_SL", "_L", "_R"):
        if cell.endswith(suffix):
            return suffix
    return None


def rvt_name(cell):
    suffix = flavour(cell)
    return cell[: -len(suffix)] + "_R" if suffix else cell


def kit_model_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "verilog", "stdcell")
    missing = [name for name in KIT_MODEL_FILES if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        raise NetlistError(f"{folder}: missing {', '.join(missing)}")
    return folder


def kit_cells():
    """Port order and directions of every RVT cell model in the kit."""
    folder = kit_model_dir()
    cells = {}
    for name in KIT_MODEL_FILES:
        path = os.path.join(folder, name)
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            cell = match.group(1)
            order = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            direction = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]*);", match.group(4), re.M):
                for port in declaration.group(2).split(","):
                    direction[port.strip()] = declaration.group(1)
            if cell not in cells:
                cells[cell] = (order, direction)
    if not cells:
        raise NetlistError(f"{folder}: no cell models read")
    return cells
