#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed points, from the patched design's netlist.

Reads the synthesized netlist of the patched RTL and the list of changed points
and new registers, walks back from each changed pin and each new register's D
to registers, clock gates, blocks and ports, and writes the cells to copy as a
Tcl file that the layout's ECO stage reads. Nets on the cones' edge are named by
what drives them, so that the stage finds them in the database.
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*$", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(message):
    print(f"eco cones: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(liberty_files):
    """cell -> {pin: direction} and cell -> {output pin: function} from the Liberty files."""
    directions = {}
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return directions, functions


def compile_function(text, inputs):
    """A Liberty function as a Python function of the input values (bit vectors)."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "0", expression))
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b" + name + r"\b", f"v[{name!r}]", expression)
    if re.search(r"\b(?!v\b|mask\b)[A-Za-z_]\w*\b", re.sub(r"v\[[^]]*\]", "", expression)):
        return None
    return eval(f"lambda v, mask: ({expression}) & mask")


# Signatures
# Every net of both netlists gets its value over 12,288 random
# patterns on the shared edge (registers by name, ports, block and memory
# pins), so that a net of the patched netlist can be found in the layout as a
# net that computes the same function. Nets that are nearly constant under
# random patterns are never matched.
# A third of the patterns are even, a third lean to ones and a third to zeros
# (each bit 1 with probability 31/32 or 1/32), so that wide conditions such
# as a counter at all ones are met on many patterns.
PART = 4096
WIDTH = 3 * PART
MASK = (1 << WIDTH) - 1
PART_MASK = (1 << PART) - 1


def edge_value(key):
    generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
    even = generator.getrandbits(PART)
    ones = ~generator.getrandbits(PART) | ~generator.getrandbits(PART) | ~generator.getrandbits(PART) \
        | ~generator.getrandbits(PART) | ~generator.getrandbits(PART)
    zeros = generator.getrandbits(PART) & generator.getrandbits(PART) & generator.getrandbits(PART) \
        & generator.getrandbits(PART) & generator.getrandbits(PART)
    return even | ((ones & PART_MASK) << PART) | (zeros << (2 * PART))


class Signatures:
    def __init__(self, instances, inputs, directions, functions, constants):
        self.instances = instances
        self.inputs = inputs
        self.constants = constants
        self.driver = {}
        self.compiled = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "output" and net:
                    self.driver[net] = (name, pin)
            if master not in self.compiled:
                cell_inputs = [pin for pin, d in directions.get(master, {}).items() if d == "input"]
                self.compiled[master] = {pin: compile_function(text, cell_inputs)
                                         for pin, text in functions.get(master, {}).items()}
        self.values = {}
        self.levels = {}

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return (MASK if net.endswith("1") else 0), 0
        if net not in self.driver:
            if net in self.constants:
                return (MASK if self.constants[net] else 0), 0
            return edge_value(("port", net)), 0
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if SEQUENTIAL.match(master):
            return edge_value(("register", name.split("$")[0], pin)), 0
        function = self.compiled.get(master, {}).get(pin)
        if function is None:
            return edge_value(("pin", name, pin)), 0
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current], self.levels[current] = leaf
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if self.compiled[master].get(p) is None}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.compiled[master][pin]({p: self.values[n] for p, n in inputs.items()}, MASK)
            self.levels[current] = 1 + max((self.levels[n] for n in inputs.values()), default=0)
            stack.pop()
        return self.values[net]


def layout_index(signatures):
    """Signature -> the layout nets of that function, deepest first."""
    index = {}
    for net in list(signatures.driver):
        value = signatures.value(net)
        ones = bin(value & PART_MASK).count("1")
        if ones < PART // 50 or ones > PART - PART // 50:
            continue
        index.setdefault(value, []).append((signatures.levels[net], net))
    return {value: [net for level, net in sorted(nets, reverse=True)] for value, nets in index.items()}


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    inputs = set()
    for statement in text.split(";"):
        port = PORT.match(statement)
        if port:
            kind, high, low, name = port.groups()
            name = name.lstrip("\\")
            if kind == "input":
                if high is None:
                    inputs.add(name)
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        inputs.add(f"{name}[{bit}]")
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "wire", "assign", "inout"):
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--points", required=True, help="changed points and new registers (JSON)")
    parser.add_argument("--layout-netlist", help="netlist of the layout, whose nets a cone may reuse")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="Tcl file for the layout's ECO stage")
    parser.add_argument("--summary", required=True, help="JSON summary")
    args = parser.parse_args()

    directions, functions = read_liberty(args.liberty)
    instances, inputs = read_netlist(args.netlist)
    points = json.loads(Path(args.points).read_text())
    new_registers = points["new_registers"]

    # Registers of the netlist go by their name before the '$', as in the layout
    by_base = {}
    for name, (master, _) in instances.items():
        if SEQUENTIAL.match(master):
            by_base[name.split("$")[0]] = name

    # Drivers
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"no Liberty cell {master} for {name}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output" and net:
                driver[net] = (name, pin)

    new_set = {by_base.get(name.split("$")[0], name) for name in new_registers}

    reuse = {}
    patched = None
    layout_by_base = {}
    layout_instances = {}
    layout_loads = {}
    if args.layout_netlist:
        layout_instances, layout_inputs = read_netlist(args.layout_netlist)
        layout = Signatures(layout_instances, layout_inputs, directions, functions, {"scan_en": 0})
        reuse = layout_index(layout)

        # Nets of the layout's old cones in front of the changed pins compute
        # the old functions, which may differ from the new ones on patterns so
        # rare that random ones never meet them (the decode of 0x038, say).
        # They are never reused.
        layout_by_base = {}
        for name, (master, pins) in layout_instances.items():
            layout_by_base.setdefault(name.split("$")[0], name)
        stale = set()
        stack = []
        for point in points["changed_points"]:
            instance, _, kind = point.rpartition(":")
            layout_name = layout_by_base.get(instance.split("$")[0])
            if layout_name is None:
                fail(f"point {point} names no instance of the layout's netlist")
            master, pins = layout_instances[layout_name]
            stack.append(pins["D"] if SEQUENTIAL.match(master) else pins["ENA"])
        while stack:
            net = stack.pop()
            if net in stale or net not in layout.driver:
                continue
            driver_name, _ = layout.driver[net]
            driver_master, driver_pins = layout_instances[driver_name]
            if SEQUENTIAL.match(driver_master) or CLOCK_GATE.match(driver_master) or \
                    not driver_master.endswith(("_R", "_L", "_SL")):
                continue
            stale.add(net)
            stack.extend(n for p, n in driver_pins.items() if directions[driver_master].get(p) == "input")
        for value in list(reuse):
            reuse[value] = [net for net in reuse[value] if net not in stale]
            if not reuse[value]:
                del reuse[value]
        print(f"eco cones: {len(stale)} nets of the old cones are not reused")
        layout_loads = {}
        for load_name, (master, pins) in layout_instances.items():
            for load_pin, net in pins.items():
                if directions.get(master, {}).get(load_pin) == "input":
                    layout_loads.setdefault(net, []).append((load_name, load_pin))
        patched = Signatures(instances, inputs, directions, functions, {"scan_en": 0})
        print(f"eco cones: {len(reuse)} distinct functions among the layout's nets")
    reused = {}

    def tree_copies(base, pin):
        """Nets that a layout register's pin reaches through buffers and inverters, with their sense."""
        if not args.layout_netlist:
            return []
        name = layout_by_base.get(base)
        if name is None:
            return []
        start = layout_instances[name][1].get(pin)
        found = []
        queue = [(start, 0)]
        seen = {start}
        while queue and len(found) < 64:
            net, inverted = queue.pop(0)
            for load_name, load_pin in layout_loads.get(net, []):
                master, pins = layout_instances[load_name]
                if not re.match(r"^(BUF|INV|HB)", master):
                    continue
                for out_pin, out_net in pins.items():
                    if directions[master].get(out_pin) == "output" and out_net and out_net not in seen:
                        seen.add(out_net)
                        sense = inverted ^ (1 if master.startswith("INV") else 0)
                        found.append((out_net, sense))
                        queue.append((out_net, sense))
        return found

    def edge(net):
        """How the stage finds a net that lies on a cone's edge, or None to copy its driver."""
        if net in ("1'b0", "1'b1"):
            return f"const {net[-1]}"
        if net in inputs and net not in driver:
            return f"port {{{net}}}"
        if net not in driver:
            fail(f"net {net} has no driver")
        name, pin = driver[net]
        master = instances[name][0]
        if SEQUENTIAL.match(master):
            if name in new_set:
                return f"new_register {{{name.split('$')[0]}}} {pin}"
            # Copies of a register's output in the layout through buffers and
            # inverters alone, such as a reset tree's branches, from which the
            # stage takes the nearest. Only the tree's own cells count: a net
            # of the same function on random patterns may still differ.
            listed = " ".join(f"{{{copy} {inverted}}}" for copy, inverted in tree_copies(name.split("$")[0], pin))
            return f"register {{{name.split('$')[0]}}} {pin} {{{listed}}}"
        if CLOCK_GATE.match(master) or master not in directions or not master.endswith(("_R", "_L", "_SL")):
            return f"pin {{{name}}} {pin}"
        return None

    copied = {}
    nets = {}
    order = []

    def net_ref(net):
        ref = edge(net)
        if ref is not None:
            return ref
        if patched is not None and net not in nets:
            matches = reuse.get(patched.value(net))
            if matches:
                reused[net] = matches[0]
                return f"layout_net {{{matches[0]}}}"
        if net not in nets:
            nets[net] = f"{args.prefix}n{len(nets)}"
            copy(driver[net][0])
        return f"net {nets[net]}"

    def copy(name):
        if name in copied:
            return
        master, pins = instances[name]
        copied[name] = f"{args.prefix}{name.strip('_')}"
        connections = []
        for pin, net in sorted(pins.items()):
            direction = directions[master].get(pin)
            if direction == "output":
                if net not in nets:
                    nets[net] = f"{args.prefix}n{len(nets)}"
                connections.append(f"{pin} {{net {nets[net]}}}")
            else:
                connections.append(f"{pin} {{{net_ref(net)}}}")
        order.append(f"{{{copied[name]} {master} {{{' '.join(connections)}}}}}")

    # Changed pins of registers and clock gates
    reconnect = []
    for point in points["changed_points"]:
        instance, _, kind = point.rpartition(":")
        synth_name = by_base.get(instance.split("$")[0], instance)
        if synth_name not in instances:
            fail(f"point {point} names no instance of the netlist")
        master, pins = instances[synth_name]
        if kind == "data" and SEQUENTIAL.match(master):
            pin = "D"
        elif kind in ("data", "input") and CLOCK_GATE.match(master):
            pin = "ENA"
        else:
            fail(f"no rule for point {point}")
        kind_word = "register" if pin == "D" else "instance"
        entry = f"{{{kind_word} {{{instance.split('$')[0]}}} {pin} {{{net_ref(pins[pin])}}}}}"
        if entry not in reconnect:
            reconnect.append(entry)

    # New registers, with the clock gate that drives them in the netlist
    registers = []
    for name in new_registers:
        synth_name = by_base.get(name.split("$")[0], name)
        master, pins = instances[synth_name]
        clock_net = pins["CLK"]
        gate_name, gate_pin = driver.get(clock_net, (None, None))
        if gate_name is None or not CLOCK_GATE.match(instances[gate_name][0]):
            fail(f"new register {name} is not clocked by a clock gate")
        registers.append(f"{{{{{name.split('$')[0]}}} {{{synth_name}}} {master} {{{net_ref(pins['D'])}}} {{{gate_name}}}}}")

    lines = [
        f"# Generated by scripts/eco_cones.py from {Path(args.netlist).name} and {Path(args.points).name}; do not edit",
        "set eco_cells {",
        *[f"  {entry}" for entry in order],
        "}",
        "set eco_reconnect {",
        *[f"  {entry}" for entry in reconnect],
        "}",
        "set eco_registers {",
        *[f"  {entry}" for entry in registers],
        "}",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")

    masters = {}
    for name in copied:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    Path(args.summary).write_text(json.dumps({
        "cells_copied": len(copied),
        "nets_new": len(nets),
        "points_reconnected": len(reconnect),
        "layout_nets_reused": len(set(reused.values())),
        "registers_new": len(registers),
        "masters": dict(sorted(masters.items())),
    }, indent=1) + "\n")
    print(f"eco cones: {len(set(reused.values()))} layout nets reused, {len(copied)} cells copied, {len(reconnect)} pins reconnected, {len(registers)} new registers")


if __name__ == "__main__":
    main()
