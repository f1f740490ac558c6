#!/usr/bin/env python3
"""Share of flip-flops behind a clock gate, by unit, in a flat gate-level netlist.

usage: scripts/gating_share.py NETLIST.v
"""
import re
import sys

TOP_UNIT = "(top)"
BROKEN_OUT = ["u_resume_marker.u_egress_buffer"]
DIVIDER = "u_clock_divider."
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 30].strip()}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.widths = {}
        self.inputs = set()
        self.instances = []
        self.aliases = []
        self.module = None

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends inside a statement")
        return self.tokens[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"line {line}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def take_name(self):
        kind, value, line = self.peek()
        if kind != "name":
            raise NetlistError(f"line {line}: expected a name, found '{value}'")
        self.index += 1
        return value

    def take_integer(self):
        kind, value, line = self.peek()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"line {line}: expected an index, found '{value}'")
        self.index += 1
        return int(value)

    def parse(self):
        while self.index < len(self.tokens):
            kind, value, line = self.peek()
            if value != "module":
                raise NetlistError(f"line {line}: expected 'module', found '{value}'")
            if self.module is not None:
                raise NetlistError(f"line {line}: a second module, the netlist is not flat")
            self.parse_module()
        if self.module is None:
            raise NetlistError("no module in the netlist")

    def parse_module(self):
        self.take("module")
        self.module = self.take_name()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif value == "assign":
                self.parse_assign()
            elif kind == "name":
                self.parse_instance()
            else:
                raise NetlistError(f"line {line}: cannot read a statement that starts with '{value}'")

    def parse_range(self):
        self.take("[")
        high = self.take_integer()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take_integer()
        self.take("]")
        return high, low

    def parse_declaration(self):
        direction = self.take()
        if self.peek()[1] == "wire":
            self.take()
        bits = None
        if self.peek()[1] == "[":
            bits = self.parse_range()
        while True:
            name = self.take_name()
            if name not in self.widths or bits is not None:
                self.widths[name] = bits
            if direction == "input":
                self.inputs.add(name)
            if self.take() == ";":
                return

    def parse_assign(self):
        line = self.peek()[2]
        self.take("assign")
        target = self.parse_expression()
        self.take("=")
        source = self.parse_expression()
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"line {line}: assignment of {len(source)} bits to {len(target)}")
        self.aliases.extend(zip(target, source))

    def parse_instance(self):
        cell = self.take_name()
        line = self.peek()[2]
        if self.peek()[1] == "#":
            raise NetlistError(f"line {line}: parameters on cell {cell} are not expected in a gate netlist")
        name = self.take_name()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins, line))

    def parse_expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return ["'const"] * self.constant_width(value, line)
        name = self.take_name()
        if self.peek()[1] == "[":
            high, low = self.parse_range()
            step = 1 if high <= low else -1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        bits = self.widths.get(name)
        if bits is None:
            return [name]
        high, low = bits
        step = 1 if high <= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    @staticmethod
    def constant_width(value, line):
        if "'" not in value:
            return 1
        width = value.split("'")[0]
        if not width:
            raise NetlistError(f"line {line}: constant '{value}' has no width")
        return int(width)


def unit_of(instance):
    for unit in BROKEN_OUT:
        if instance.startswith(unit + "."):
            return unit
    if "." not in instance:
        return TOP_UNIT
    return instance.split(".", 1)[0]


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF"))


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def count_gating(parser):
    drivers = {}
    for cell, name, pins, line in parser.instances:
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for bit in bits:
                if bit == "'const":
                    continue
                if bit in drivers:
                    raise NetlistError(f"line {line}: net {bit} has a second driver, {name}")
                drivers[bit] = (cell, name, pins, line)
    for target, source in parser.aliases:
        if target in drivers:
            raise NetlistError(f"net {target} is both assigned and driven by {drivers[target][1]}")
        drivers[target] = ("assign", target, {"A": [source]}, 0)

    ports = set()
    for name in parser.inputs:
        bits = parser.widths.get(name)
        if bits is None:
            ports.add(name)
        else:
            high, low = bits
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))

    sources = {}

    def clock_source(net, flop):
        path = []
        while net not in sources:
            if net in path or len(path) > 200:
                raise NetlistError(f"clock of {flop} loops through net {net}")
            path.append(net)
            if net == "'const":
                raise NetlistError(f"clock of {flop} is tied to a constant")
            if net in ports:
                sources[net] = "port"
                break
            if net not in drivers:
                raise NetlistError(f"clock source of {flop} not found: net {net} has no driver")
            cell, name, pins, line = drivers[net]
            if cell.startswith("ICG"):
                clock_source(single(pins, "CLK", name, line), name)
                sources[net] = "divider" if name.startswith(DIVIDER) else "gate"
                break
            if cell == "assign" or cell.startswith(("BUF", "INV", "HB", "CKINV")):
                net = single(pins, "A", name, line)
                continue
            raise NetlistError(f"clock of {flop} passes through {cell} {name} (line {line})")
        for passed in path:
            sources[passed] = sources[net]
        return sources[net]

    rows = {}
    for cell, name, pins, line in parser.instances:
        if not is_flop(cell):
            continue
        source = clock_source(single(pins, "CLK", name, line), name)
        row = rows.setdefault(unit_of(name), [0, 0])
        row[0] += 1
        if source == "gate":
            row[1] += 1
    if not rows:
        raise NetlistError("no flip-flops found")
    return rows


def single(pins, pin, name, line):
    bits = pins.get(pin)
    if not bits:
        raise NetlistError(f"line {line}: {name} has no {pin} connection")
    if len(bits) != 1:
        raise NetlistError(f"line {line}: {name} pin {pin} takes {len(bits)} bits")
    return bits[0]


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"gating_share: cannot read {path}: {error.strerror}", file=sys.stderr)
        return 1

    try:
        parser = Parser(tokenize(text))
        parser.parse()
        rows = count_gating(parser)
    except NetlistError as error:
        print(f"gating_share: {path}: {error}", file=sys.stderr)
        return 1

    print(f"netlist {path}, module {parser.module}")
    print(f"{'unit':<34} {'flops':>7} {'gated':>7} {'share':>7}")
    total_flops = 0
    total_gated = 0
    for unit in sorted(rows):
        flops, gated = rows[unit]
        total_flops += flops
        total_gated += gated
        print(f"{unit:<34} {flops:>7} {gated:>7} {share(gated, flops):>7}")
    print(f"{'total':<34} {total_flops:>7} {total_gated:>7} {share(total_gated, total_flops):>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
