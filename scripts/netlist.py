import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)(?:\s*\[\s*(\d+)\s*\])?|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, index, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name if index is None else f"{name}[{index}]")
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    width, _, value = text.partition("'")
    base, digits = value.lstrip("sS")[0].lower(), value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit.lower() * 4 for digit in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"<{bit.lower()}>" for bit in bits]


def read(path):
    """Modules of a structural netlist as written by OpenROAD: ports, instances with their pins' nets, assigns."""
    with open(path) as text:
        stream = list(tokens(text.read()))
    modules = {}
    position = 0
    module = None

    def expression(position):
        kind, value = stream[position]
        if kind == "sym" and value == "{":
            bits = []
            position += 1
            while stream[position] != ("sym", "}"):
                if stream[position] == ("sym", ","):
                    position += 1
                    continue
                part, position = expression(position)
                bits += part
            return bits, position + 1
        if kind == "const":
            return constant_bits(value), position + 1
        if kind == "id":
            return module.bits(value), position + 1
        raise SystemExit(f"netlist: {path}: unexpected {value} in a connection")

    while position < len(stream):
        kind, value = stream[position]
        if value == "module":
            module = Module(stream[position + 1][1])
            modules[module.name] = module
            while stream[position] != ("sym", ";"):
                position += 1
            position += 1
        elif value == "endmodule":
            module = None
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if stream[position] == ("sym", "["):
                bounds = (int(stream[position + 1][1]), int(stream[position + 3][1]))
                position += 5
            while stream[position] != ("sym", ";"):
                kind, name = stream[position]
                if kind == "id":
                    if bounds:
                        module.ranges[name] = bounds
                    if value != "wire":
                        module.ports.append(name)
                        module.directions[name] = value
                position += 1
            position += 1
        elif value == "assign":
            left, position = expression(position + 1)
            position += 1
            right, position = expression(position)
            module.assigns.append((left, right))
            position += 1
        elif kind == "id" and module is not None:
            cell, name = value, stream[position + 1][1]
            position += 3
            pins = {}
            while stream[position] != ("sym", ")"):
                if stream[position] == ("sym", "."):
                    pin = stream[position + 1][1]
                    position += 3
                    bits = []
                    if stream[position] != ("sym", ")"):
                        bits, position = expression(position)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            module.instances.append((cell, name, pins))
            position += 2
        else:
            position += 1
    return modules
