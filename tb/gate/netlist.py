"""Reader for structural Verilog netlists, with hierarchy kept."""

import re
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[(){}\[\]:;,.=\#])
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")

# a bit is (name, index), index None for a scalar; a constant bit is ("'", "0") or ("'", "1")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin name -> raw expression tokens
        self.start = start        # character span of the statement in its file
        self.end = end


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, match.start(), match.end()


def constant_bits(text, width=None):
    if "'" not in text:
        value = int(text)
        size = width or 32
        return [("'", str((value >> i) & 1)) for i in reversed(range(size))]
    size, rest = text.split("'", 1)
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per = {"b": 1, "o": 3, "h": 4}.get(base)
    if per is None:
        value = format(int(digits), "b")
    else:
        value = "".join(format(int(d, 16), "0%db" % per) if d not in "xz?" else d * per for d in digits)
    size = int(size) if size else len(value)
    value = value[-size:].rjust(size, "0")
    return [("'", c.replace("?", "z")) for c in value]


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        self.texts = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        self.texts[path] = text
        stream = list(tokens(text))
        position = 0
        while position < len(stream):
            if stream[position][1] == "module":
                position = self.read_module(stream, position + 1, path)
            else:
                position += 1

    def read_module(self, stream, position, path):
        module = Module(stream[position][1], path)
        if module.name in self.modules:
            raise NetlistError("module %s defined twice" % module.name)
        self.modules[module.name] = module
        position += 1
        statement = []
        while True:
            if position >= len(stream):
                raise NetlistError("%s: module %s has no endmodule" % (path, module.name))
            token = stream[position]
            if token[1] == "endmodule" and not statement:
                return position + 1
            statement.append(token)
            position += 1
            if token[1] == ";":
                self.read_statement(module, statement)
                statement = []

    def read_statement(self, module, statement):
        words = [t[1] for t in statement]
        head = words[0]
        if head == "(" and not module.port_order:
            module.port_order = [w for t, w in zip(statement, words) if t[0] == "name"]
            return
        if head in DIRECTIONS or head in ("wire", "logic", "reg", "tri", "supply0", "supply1"):
            rest = words[1:-1]
            while rest and rest[0] in ("wire", "logic", "reg", "signed"):
                rest = rest[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                names = [w for w in rest[close + 1:] if w != ","]
                for name in names:
                    module.ranges[name] = (msb, lsb)
            else:
                names = [w for w in rest if w != ","]
            if head in DIRECTIONS:
                for name in names:
                    module.directions[name] = head
                if not module.port_order:
                    module.port_order.extend(names)
            return
        if head == "assign":
            equal = words.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:-1]))
            return
        if head in ("timeunit", "timeprecision", "`timescale"):
            return
        # an instance: CELL [#(...)] NAME ( .PIN(expr), ... );
        cell = head
        position = 1
        if words[position] == "#":
            depth = 0
            position += 1
            while True:
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = words[position]
        if words[position + 1] != "(":
            raise NetlistError("%s: cannot read statement at '%s'" % (module.name, " ".join(words[:8])))
        pins = {}
        position += 2
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise NetlistError("%s: instance %s connects by order, which is not read" % (module.name, name))
            pin = words[position + 1]
            depth = 0
            position += 2
            expression = []
            while True:
                word = words[position]
                if word == "(":
                    depth += 1
                    if depth > 1:
                        expression.append(statement[position])
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                    expression.append(statement[position])
                else:
                    expression.append(statement[position])
                position += 1
            pins[pin] = expression
            position += 1
        module.instances.append(Instance(cell, name, pins, statement[0][2], statement[-1][3]))

    def expand(self, module, expression, width=None):
        """Bits of an expression, most significant first."""
        words = [t[1] for t in expression]
        kinds = [t[0] for t in expression]
        bits = []
        position = 0

        def primary(position):
            word = words[position]
            if kinds[position] == "number":
                return constant_bits(word), position + 1
            if position + 1 < len(words) and words[position + 1] == "[":
                close = words.index("]", position)
                inner = words[position + 2:close]
                if ":" in inner:
                    msb, lsb = int(inner[0]), int(inner[2])
                    step = -1 if msb >= lsb else 1
                    return [(word, i) for i in range(msb, lsb + step, step)], close + 1
                return [(word, int(inner[0]))], close + 1
            return module.bits(word), position + 1

        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            if kinds[position] == "number" and position + 1 < len(words) and words[position + 1] == "{":
                count = int(word)
                close = words.index("}", position + 2)
                inner = self.expand(module, expression[position + 2:close])
                bits.extend(inner * count)
                position = close + 2
                continue
            part, position = primary(position)
            bits.extend(part)
        if width is not None and len(bits) != width:
            if len(expression) == 1 and kinds[0] == "number":
                return constant_bits(words[0], width)
            raise NetlistError("%s: expression %s has %d bits, the port %d" % (module.name, " ".join(words), len(bits), width))
        return bits


class Index:
    """Drivers and loads of every bit of one module, with assigns and hierarchy resolved locally."""

    def __init__(self, netlist, module, outputs):
        self.netlist = netlist
        self.module = module
        self.parent = {}
        for lhs, rhs in module.assigns:
            left = netlist.expand(module, lhs)
            right = netlist.expand(module, rhs, len(left))
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = defaultdict(list)     # bit -> [(instance, pin, position in pin)]
        self.drivers = defaultdict(list)
        for instance in module.instances:
            child = netlist.modules.get(instance.cell)
            for pin, expression in instance.pins.items():
                if child is not None:
                    width = len(child.bits(pin))
                    direction = child.directions.get(pin)
                else:
                    width = None
                    direction = "output" if pin in outputs.get(cell_key(instance.cell), ()) else "input"
                bits = netlist.expand(module, expression, width) if expression else []
                for offset, bit in enumerate(bits):
                    target = self.drivers if direction == "output" else self.loads
                    target[self.find(bit)].append((instance, pin, offset))

        self.ports = defaultdict(list)      # bit -> [(port, position in port)]
        for name in module.port_order:
            for offset, bit in enumerate(module.bits(name)):
                self.ports[self.find(bit)].append((name, offset))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a[0] == "'":
                a, b = b, a
            self.parent[a] = b

    def port_bits(self, name):
        return [self.find(bit) for bit in self.module.bits(name)]


def cell_key(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def cell_outputs(paths):
    """Output pins of each cell or macro model, keyed without the threshold suffix."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.DOTALL):
            body = match.group(2)
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", body):
                for item in re.sub(r"\[[^\]]*\]", "", declaration.group(1)).split(","):
                    words = re.findall(r"[A-Za-z_]\w*", item)
                    if not words or words[0] in ("input", "inout"):
                        break
                    names.add(words[-1])
            outputs[cell_key(match.group(1))] = names
    return outputs
