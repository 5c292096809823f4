#!/usr/bin/env python3
"""Share of SLVT cells in each level's netlist and in the whole chip."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class InputError(Exception):
    pass


# Liberty

class CellView:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.is_flop = False
        self.is_clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def passes_clock(self):
        """The input pin of a buffer or inverter, else None."""
        outputs = self.outputs()
        inputs = self.inputs()
        if self.is_flop or self.is_clock_gate or len(outputs) != 1 or len(inputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
            return inputs[0]
        return None


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        found = 0
        try:
            with open_text(path) as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match:
                        cell = cells.setdefault(match.group(1), CellView(match.group(1)))
                        pin = None
                        found += 1
                        continue
                    if cell is None:
                        continue
                    match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(2)
                        continue
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                    if match and pin is not None:
                        cell.pins[pin] = match.group(1)
                        continue
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and pin is not None:
                        cell.functions[pin] = match.group(1)
                        continue
                    if re.match(r"\s*clock\s*:\s*true", line) and pin is not None:
                        cell.clock_pins.add(pin)
                        continue
                    if re.match(r"\s*ff\s*\(", line):
                        cell.is_flop = True
                    elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                        cell.is_clock_gate = True
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read {path}: {error}")
        if not found:
            raise InputError(f"no cells in Liberty file {path}")
    return cells


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
    return tokens


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.widths = {}
        self.instances = []
        self.aliases = []

    def expand(self, name, width=None):
        if width is None:
            width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        near = " ".join(value for _, value in self.tokens[self.index:self.index + 8])
        raise InputError(f"{self.path}: {message} near '{near}'")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, value=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.index -= 1
            self.fail("expected a name")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.index -= 1
            self.fail("expected a number")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            if self.peek()[1] != "module":
                self.fail("expected 'module'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take()[1], header=True)
                    continue
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule" and kind == "name":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri") and kind == "name":
                self.take()
                self.declaration(module, value)
            elif value == "assign" and kind == "name":
                self.take()
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail("unexpected statement")

    def declaration(self, module, kind, header=False):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        width = self.range()
        while True:
            name = self.identifier()
            if width is not None:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
                module.port_bits[name] = module.expand(name, width)
            if self.peek()[1] == ",":
                self.take(",")
                if header and self.peek()[1] in ("input", "output", "inout"):
                    return
                continue
            break
        if header:
            return
        self.take(";")

    def expression(self, module):
        """A connection as a list of bits, most significant first; None for a constant bit."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        if kind == "number":
            self.take()
            return [None]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return module.expand(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return module.expand(name)

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths")
        module.aliases.extend(zip(left, right))

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.fail("parameterized instances are not expected in a netlist")
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"cannot read netlist {path}: {error}")
        found = Parser(tokenize(text, path), path).modules()
        if not found:
            raise InputError(f"no module in {path}")
        for name, module in found.items():
            if name in modules:
                raise InputError(f"module {name} is defined twice")
            module.path = path
            modules[name] = module
    return modules


def check_masters(modules, cells, top):
    if top not in modules:
        raise InputError(f"top module {top} is not in the netlists (found {', '.join(sorted(modules))})")
    missing = Counter()
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in cells and instance.master not in modules \
                    and not PHYSICAL_CELLS.match(instance.master):
                missing[instance.master] += 1
    if missing:
        names = ", ".join(f"{name} ({count})" for name, count in missing.most_common(8))
        raise InputError(f"cells without a Liberty view or module: {names}")


def hierarchy_copies(modules, top):
    """How many times each module is placed in the chip."""
    copies = Counter({top: 1})
    order = [top]
    for name in order:
        for instance in modules[name].instances:
            if instance.master in modules:
                if instance.master not in copies:
                    order.append(instance.master)
                copies[instance.master] += copies[name]
    return copies, order


def common_arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--netlist", nargs="+", required=True, help="Verilog netlists, one module each or more")
    parser.add_argument("--top", required=True, help="module of the whole chip")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--report", help="write the figures here as well")
    return parser


def write_report(lines, path):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if path:
        with open(path, "w") as handle:
            handle.write(text)


def main():
    parser = common_arguments(__doc__)
    parser.add_argument("--max-pct", type=float, default=35.0, help="largest SLVT share allowed, in percent")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        modules = read_netlists(arguments.netlist)
        check_masters(modules, cells, arguments.top)
    except InputError as error:
        print(f"slvt_share: {error}", file=sys.stderr)
        return 2

    copies, order = hierarchy_copies(modules, arguments.top)
    counts = {}
    for name in order:
        flavours = Counter()
        for instance in modules[name].instances:
            flavour = STANDARD_CELL.search(instance.master)
            if flavour and instance.master in cells:
                flavours[flavour.group(1)] += 1
        counts[name] = flavours

    lines = ["level      copies  cells     SLVT   SLVT_pct  LVT     RVT"]
    failures = []
    chip = Counter()
    for name in order:
        flavours = counts[name]
        total = sum(flavours.values())
        if total == 0:
            print(f"slvt_share: {name} has no standard cells", file=sys.stderr)
            return 2
        share = 100.0 * flavours["SL"] / total
        lines.append(f"{name:10s} {copies[name]:6d}  {total:8d}  {flavours['SL']:6d}  {share:7.1f}   "
                     f"{flavours['L']:6d}  {flavours['R']:6d}")
        if share > arguments.max_pct:
            failures.append(f"{name}: SLVT {share:.1f}% of cells, above {arguments.max_pct:.0f}%")
        for flavour, count in flavours.items():
            chip[flavour] += count * copies[name]
    total = sum(chip.values())
    share = 100.0 * chip["SL"] / total
    lines.append(f"{'chip':10s} {'':6s}  {total:8d}  {chip['SL']:6d}  {share:7.1f}   {chip['L']:6d}  {chip['R']:6d}")
    if share > arguments.max_pct:
        failures.append(f"chip: SLVT {share:.1f}% of cells, above {arguments.max_pct:.0f}%")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"slvt_share: {'FAIL' if failures else 'PASS'} (limit {arguments.max_pct:.0f}% of cells with a Liberty view)")
    write_report(lines, arguments.report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
