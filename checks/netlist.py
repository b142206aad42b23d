import re

# GATE-LEVEL VERILOG
# Enough of the language for the netlists that Yosys and OpenROAD write:
# port and net declarations, assigns, and instances with named connections.
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<punct>[(){}\[\]:;,.#=])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def expand(self, node):
        kind = node[0]
        if kind == "net":
            return self.bits(node[1])
        if kind == "bit":
            return [(node[1], node[2])]
        if kind == "range":
            msb, lsb = node[2], node[3]
            step = -1 if msb >= lsb else 1
            return [(node[1], index) for index in range(msb, lsb + step, step)]
        if kind == "const":
            return [("'" + value, None) for value in node[1]]
        if kind == "concat":
            result = []
            for part in node[1]:
                result.extend(self.expand(part))
            return result
        if kind == "repeat":
            return self.expand(node[2]) * node[1]
        raise NetlistError(f"{self.path}: unknown expression {node!r}")


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    width = int(size) if size else 32
    if base == "d":
        if digits in ("x", "z"):
            bits = digits * width
        else:
            bits = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = fill * (width - len(bits)) + bits
    return bits[-width:]


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = found.lastgroup
        if kind != "skip":
            value = found.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, found.start(), found.end()))
        position = found.end()
    return tokens


def read_netlist(path, modules):
    text = open(path).read()
    tokens = tokenize(text, path)
    position = 0

    def where():
        offset = tokens[min(position, len(tokens) - 1)][2]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", None, len(text), len(text))

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{where()}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def number():
        token = take()
        if token[0] != "number":
            raise NetlistError(f"{where()}: expected a number, found {token[1]!r}")
        return int(token[1])

    def expression():
        token = peek()
        if token[1] == "{":
            take()
            if peek()[0] == "number" and peek(1)[1] == "{":
                count = number()
                take("{")
                inner = expression()
                take("}")
                take("}")
                return ("repeat", count, inner)
            parts = [expression()]
            while peek()[1] == ",":
                take()
                parts.append(expression())
            take("}")
            return ("concat", parts)
        if token[0] == "based":
            take()
            return ("const", constant_bits(token[1]))
        if token[0] == "number":
            take()
            return ("const", format(int(token[1]), "032b"))
        if token[0] == "name":
            take()
            if peek()[1] == "[":
                take()
                msb = number()
                if peek()[1] == ":":
                    take()
                    lsb = number()
                    take("]")
                    return ("range", token[1], msb, lsb)
                take("]")
                return ("bit", token[1], msb)
            return ("net", token[1])
        raise NetlistError(f"{where()}: unexpected {token[1]!r} in an expression")

    def declaration(module, keyword):
        direction = keyword if keyword in ("input", "output", "inout") else None
        while peek()[1] in ("wire", "reg", "logic", "signed"):
            take()
        bounds = None
        if peek()[1] == "[":
            take()
            msb = number()
            take(":")
            lsb = number()
            take("]")
            bounds = (msb, lsb)
        while True:
            name = take()[1]
            if bounds:
                module.ranges[name] = bounds
            if direction:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if peek()[1] == "=":
                take()
                module.assigns.append((("net", name), expression()))
            if peek()[1] != ",":
                break
            take()
            if peek()[1] in DECLARATIONS:
                return
        if peek()[1] == ";":
            take()

    while peek()[0] != "end":
        if peek()[1] != "module":
            raise NetlistError(f"{where()}: expected a module, found {peek()[1]!r}")
        take()
        module = Module(take()[1], path)
        if module.name in modules:
            raise NetlistError(f"{where()}: module {module.name} defined twice")
        modules[module.name] = module
        if peek()[1] == "(":
            take()
            while peek()[1] != ")":
                if peek()[1] in DECLARATIONS:
                    declaration(module, take()[1])
                    continue
                name = take()[1]
                if name != ",":
                    module.ports.append(name)
            take(")")
        take(";")

        while peek()[1] != "endmodule":
            keyword = peek()[1]
            if peek()[0] == "end":
                raise NetlistError(f"{path}: module {module.name} has no endmodule")
            if keyword in DECLARATIONS:
                take()
                declaration(module, keyword)
            elif keyword == "assign":
                take()
                while True:
                    target = expression()
                    take("=")
                    module.assigns.append((target, expression()))
                    if peek()[1] != ",":
                        break
                    take()
                take(";")
            elif peek()[0] == "name":
                statement_start = peek()[2]
                cell = take()[1]
                if peek()[1] == "#":
                    take()
                    take("(")
                    depth = 1
                    while depth:
                        value = take()[1]
                        depth += {"(": 1, ")": -1}.get(value, 0)
                name = take()[1]
                take("(")
                connections = {}
                while peek()[1] != ")":
                    if peek()[1] == ",":
                        take()
                        continue
                    if peek()[1] != ".":
                        raise NetlistError(f"{where()}: instance {name} uses positional connections")
                    take(".")
                    pin = take()[1]
                    take("(")
                    start = peek()[2]
                    node = None
                    if peek()[1] != ")":
                        node = expression()
                    end = peek()[2]
                    take(")")
                    connections[pin] = (node, start, end)
                take(")")
                statement_end = take(";")[3]
                module.instances.append((cell, name, connections, statement_start, statement_end))
            else:
                raise NetlistError(f"{where()}: cannot read statement starting {keyword!r}")
        take("endmodule")
    return text
