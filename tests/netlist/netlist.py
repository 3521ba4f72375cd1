"""Structural netlist reader."""

import re

# Output pins of the kit's cells; every other pin is an input
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
PAD_OUTPUT_PINS = {
    "sg13g2_IOPadIn": {"p2c"},
    "sg13g2_IOPadOut4mA": {"pad"},
    "sg13g2_IOPadOut16mA": {"pad"},
    "sg13g2_IOPadOut30mA": {"pad"},
}

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|//[^\n]*|/\*.*?\*/"
    r"|[^\s]",
    re.S,
)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, master, pins, start, end):
        self.name = name
        self.master = master
        self.pins = pins
        self.start = start
        self.end = end

    def is_output(self, pin):
        if self.master in PAD_OUTPUT_PINS:
            return pin in PAD_OUTPUT_PINS[self.master]
        if self.master == "assign":
            return pin == "X"
        return pin in OUTPUT_PINS


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                self.text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}") from error
        self.module = None
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self._parse()
        self._connect()

    # Read the first module statement by statement
    def _parse(self):
        statement = []
        for match in TOKEN.finditer(self.text):
            token = match.group(0)
            if token.startswith("//") or token.startswith("/*"):
                continue
            if self.module is None:
                if token == "module":
                    statement = [match]
                elif statement:
                    statement.append(match)
                    if token == ";":
                        self.module = clean(statement[1].group(0))
                        statement = []
                continue
            if token == "endmodule":
                return
            statement.append(match)
            if token == ";":
                self._statement(statement)
                statement = []
        if self.module is None:
            raise NetlistError(f"{self.path}: no module")
        raise NetlistError(f"{self.path}: module {self.module} has no endmodule")

    def _statement(self, matches):
        tokens = [match.group(0) for match in matches]
        start = matches[0].start()
        end = matches[-1].end()
        if tokens[0] in DECLARATIONS:
            if tokens[0] in ("input", "output", "inout"):
                self._ports(tokens)
            return
        if tokens[0] == "assign":
            if "=" not in tokens:
                raise NetlistError(f"{self.path}: cannot read an assign at offset {start}")
            split = tokens.index("=")
            name = f"assign_{start}"
            pins = {"X": join(tokens[1:split]), "A": join(tokens[split + 1 : -1])}
            self.instances[name] = Instance(name, "assign", pins, start, end)
            return
        if len(tokens) < 4 or tokens[2] != "(":
            raise NetlistError(f"{self.path}: cannot read the statement at offset {start}: {' '.join(tokens[:6])}")
        master = tokens[0]
        name = clean(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens) - 2:
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            expression = []
            index += 2
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
                index += 1
            if expression and expression[0] == "{":
                pins[pin] = None
            else:
                pins[pin] = join(expression) if expression else None
            index += 1
        self.instances[name] = Instance(name, master, pins, start, end)

    def _ports(self, tokens):
        names = []
        width = None
        index = 1
        while index < len(tokens) - 1:
            token = tokens[index]
            if token == "[":
                close = tokens.index("]", index)
                high, low = (int(value) for value in "".join(tokens[index + 1 : close]).split(":"))
                width = (min(high, low), max(high, low))
                index = close + 1
                continue
            if token not in (",", "wire", "reg", "logic"):
                names.append(clean(token))
            index += 1
        for name in names:
            if width is None:
                self.ports[name] = tokens[0]
            else:
                for bit in range(width[0], width[1] + 1):
                    self.ports[f"{name}[{bit}]"] = tokens[0]

    # Map each net to its driver and loads
    def _connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if net is None or "'" in net:
                    continue
                if inst.is_output(pin):
                    self.drivers[net] = (inst.name, pin)
                else:
                    self.loads.setdefault(net, []).append((inst.name, pin))

    def driver(self, net):
        return self.drivers.get(net)

    def loads_of(self, net):
        return self.loads.get(net, [])

    def find(self, name):
        inst = self.instances.get(name)
        if inst is None:
            raise NetlistError(f"{self.path}: no instance {name}")
        return inst

    # Text of the netlist with one pin of one instance connected anew
    def with_pin(self, name, pin, expression):
        inst = self.find(name)
        statement = self.text[inst.start : inst.end]
        pattern = re.compile(r"(\.%s\s*\()(\s*(?:\\\S+\s|[^()\\])*?)(\))" % re.escape(pin))
        changed, count = pattern.subn(lambda match: match.group(1) + expression + match.group(3), statement, count=1)
        if count != 1:
            raise NetlistError(f"{self.path}: {name} has no pin {pin}")
        return self.text[: inst.start] + changed + self.text[inst.end :]


def clean(token):
    """Name of an identifier without the escape of an escaped one."""
    return token[1:] if token.startswith("\\") else token


def join(tokens):
    """Net name of a connection, escaped names keeping their backslash."""
    return "".join(tokens)
