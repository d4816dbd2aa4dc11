"""Reader for the structural Verilog that the layout tool writes."""

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, name):
        """The bits of a declared name, most significant first."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def strip_name(token):
    """A name as SystemVerilog writes it: an escaped name keeps its backslash and ends in a space."""
    return token + " " if token.startswith("\\") else token


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def parse_expression(module, tokens):
    """Bits of a connection: a name, a bit or part select, a constant or a concatenation."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        constant = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "").lower()
            if constant.group(2) in "bB":
                value = digits.rjust(width, "0")[-width:]
            elif set(digits) <= set("0123456789abcdef"):
                value = format(int(digits, 16 if constant.group(2) in "hH" else 10), f"0{width}b")[-width:]
            else:
                raise ValueError(f"unknown digits in constant {token}")
            bits.extend(f"1'b{digit}" for digit in value)
            position += 1
            continue
        name = strip_name(token)
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            select = "".join(tokens[position + 2:close])
            position = close + 1
            if ":" in select:
                high, low = (int(part) for part in select.split(":"))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(f"{name}[{int(select)}]")
            continue
        bits.extend(module.bits(name))
        position += 1
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "module":
                module = Module(strip_name(tokens[1]))
                modules[module.name] = module
                module.ports = [strip_name(token) for token in tokens[2:] if token not in "(),"]
                continue
            if keyword in ("endmodule",):
                if len(tokens) > 1:
                    raise ValueError(f"{path}: unparsed text after endmodule: {' '.join(tokens[1:8])}")
                continue
            if keyword in ("input", "output", "inout", "wire"):
                position = 1
                width = None
                if tokens[1] == "[":
                    close = tokens.index("]")
                    high, low = (int(part) for part in "".join(tokens[2:close]).split(":"))
                    width = (high, low)
                    position = close + 1
                for token in tokens[position:]:
                    if token == ",":
                        continue
                    name = strip_name(token)
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.directions[name] = keyword
                continue
            if keyword == "assign":
                equals = tokens.index("=")
                left = parse_expression(module, tokens[1:equals])
                right = parse_expression(module, tokens[equals + 1:])
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns.update(zip(left, right))
                continue
            if len(tokens) >= 3 and tokens[2] == "(":
                cell = strip_name(tokens[0])
                name = strip_name(tokens[1])
                pins = {}
                position = 3
                while position < len(tokens):
                    if tokens[position] == "." and position + 1 < len(tokens):
                        pin = tokens[position + 1]
                        depth = 0
                        start = position + 3
                        end = start
                        while end < len(tokens):
                            if tokens[end] == "(":
                                depth += 1
                            elif tokens[end] == ")":
                                if depth == 0:
                                    break
                                depth -= 1
                            end += 1
                        pins[pin] = parse_expression(module, tokens[start:end])
                        position = end + 1
                    else:
                        position += 1
                module.instances[name] = (cell, pins)
                continue
            raise ValueError(f"{path}: unparsed statement in {module.name}: {' '.join(tokens[:8])}")
    return modules


def drivers(module, modules):
    """Map of each net bit to what drives it: ('port', bit), ('assign', bit) or ('pin', instance, pin, index)."""
    driven = {}
    for name, direction in module.directions.items():
        if direction == "input":
            for bit in module.bits(name):
                driven[bit] = ("port", bit)
    for bit, source in module.assigns.items():
        driven[bit] = ("assign", source)
    for instance, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        for pin, bits in pins.items():
            if child is not None:
                output = child.directions.get(pin) == "output"
            else:
                output = pin in OUTPUT_PINS
            if not output:
                continue
            for index, bit in enumerate(bits):
                driven[bit] = ("pin", instance, pin, index)
    return driven
