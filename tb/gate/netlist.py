# =============================================================================
# netlist.py : reader of flat gate-level Verilog netlists
# =============================================================================

import re
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([()\[\]{}.,;:#=])",
    re.S,
)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


def verilog_name(name):
    """Name as written in Verilog source, escaped where it must be."""
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped[1:])
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        elif symbol is not None:
            yield ("sym", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb)
        self.instances = {}   # name -> (cell, {pin: [bit nets, msb first]})

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{item[1]}' at token {self.at}")
        self.at += 1
        return item

    def range_(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def bits(self, module):
        """Bit nets of one connection expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while self.peek()[1] != "}":
                result += self.bits(module)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return result
        if kind == "num":
            self.take()
            return [f"const:{value}"]
        if value == ")":
            return []
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        if value in module.ports and module.ports[value][1] is not None:
            return module.port_bits(value)
        return [value]

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        while self.take()[1] != ";":
            pass
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                msb, lsb = self.range_()
                names = [self.take()[1]]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.take()[1])
                self.take(";")
                if word != "wire":
                    for name in names:
                        module.ports[name] = (word, msb, lsb)
                continue
            if word == "assign":
                raise ValueError("netlist: assign statements are not handled")
            cell = self.take()[1]
            name = self.take()[1]
            pins = {}
            self.take("(")
            while self.peek()[1] != ")":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = self.bits(module)
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances[name] = (cell, pins)


def read_modules(path):
    parser = Parser(Path(path).read_text())
    modules = {}
    while parser.peek()[0] != "end":
        kind, word = parser.peek()
        if word == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


def model_paths(paths):
    """Model files, where a name ending in .f is a list of them, one a line."""
    result = []
    for path in paths:
        if path.endswith(".f"):
            result += [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
        else:
            result.append(path)
    return result


def cell_outputs(model_files):
    """Output pin names of every module in the given model files."""
    outputs = {}
    model_files = model_paths(model_files)
    module = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
    declaration = re.compile(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)")
    for path in model_files:
        for match in module.finditer(Path(path).read_text()):
            names = set()
            for text in (match.group(2), match.group(3)):
                for group in declaration.findall(text):
                    names.update(name.strip() for name in group.split(","))
            outputs[match.group(1)] = names
    return outputs
