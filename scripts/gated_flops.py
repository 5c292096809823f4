#!/usr/bin/env python3
"""Share of flops whose clock comes from a clock gate, by level and for the whole chip."""

import sys
from collections import Counter

from slvt_share import InputError, common_arguments, check_masters, hierarchy_copies, read_liberty, \
    read_netlists, write_report


class Nets:
    """Drivers of one module's nets, with assigned nets joined."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            if left is not None and right is not None:
                self.parent[self.find(left)] = self.find(right)
        self.drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.port_bits[port]:
                    self.drivers[self.find(bit)] = ("port", bit)
        for instance in module.instances:
            outputs = output_pins(instance.master, modules, cells)
            for pin in outputs:
                for position, bit in enumerate(instance.connections.get(pin, [])):
                    if bit is not None:
                        self.drivers[self.find(bit)] = ("cell", instance, pin, position)

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        return root

    def trace(self, net, cells):
        """Where a clock net comes from: ('gate', name), ('port', bit) or ('logic', description)."""
        seen = set()
        while True:
            if net is None:
                return ("logic", "a constant")
            net = self.find(net)
            if net in seen:
                return ("logic", "a loop")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return ("logic", "an undriven net")
            if driver[0] == "port":
                return driver
            _, instance, pin, _ = driver
            view = cells.get(instance.master)
            if view is None:
                return ("logic", f"block {instance.master}")
            if view.is_clock_gate:
                return ("gate", instance.name)
            through = view.passes_clock()
            if through is None:
                return ("logic", f"{instance.master} {instance.name}")
            bits = instance.connections.get(through, [])
            if len(bits) != 1:
                return ("logic", f"{instance.master} {instance.name} with no input")
            net = bits[0]


def output_pins(master, modules, cells):
    if master in modules:
        return [port for port, direction in modules[master].ports.items() if direction == "output"]
    view = cells.get(master)
    return view.outputs() if view else []


def clock_pin(view, instance):
    pins = [pin for pin in view.clock_pins if pin in instance.connections]
    if len(pins) != 1:
        raise InputError(f"flop {instance.name} ({instance.master}) has no single clock pin")
    bits = instance.connections[pins[0]]
    if len(bits) != 1:
        raise InputError(f"flop {instance.name} has its clock pin unconnected")
    return bits[0]


def group(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0] if len(parts) > 1 else "(top)"


class Summary:
    def __init__(self):
        self.gated = 0
        self.ungated = Counter()
        self.ports = Counter()

    def flops(self):
        return self.gated + sum(self.ungated.values()) + sum(self.ports.values())


def own_flops(module, nets, cells):
    summary = Summary()
    where = Counter()
    for instance in module.instances:
        view = cells.get(instance.master)
        if view is None or not view.is_flop:
            continue
        kind, source = nets.trace(clock_pin(view, instance), cells)
        if kind == "gate":
            summary.gated += 1
        elif kind == "port":
            summary.ports[source] += 1
            where[(f"port {source}", group(instance.name))] += 1
        else:
            summary.ungated[source] += 1
            where[(source, group(instance.name))] += 1
    return summary, where


def chip_flops(name, modules, cells, nets, cache):
    if name in cache:
        return cache[name]
    module = modules[name]
    summary, _ = own_flops(module, nets[name], cells)
    for instance in module.instances:
        if instance.master not in modules:
            continue
        child = chip_flops(instance.master, modules, cells, nets, cache)
        summary.gated += child.gated
        summary.ungated.update(child.ungated)
        bits = {}
        for port, port_bits in modules[instance.master].port_bits.items():
            connected = instance.connections.get(port, [])
            if connected and len(connected) != len(port_bits):
                raise InputError(f"{instance.name}: port {port} has {len(connected)} bits, "
                                 f"{instance.master} declares {len(port_bits)}")
            bits.update(zip(port_bits, connected))
        for port_bit, count in child.ports.items():
            if port_bit not in bits:
                summary.ungated[f"{instance.name}/{port_bit} unconnected"] += count
                continue
            kind, source = nets[name].trace(bits[port_bit], cells)
            if kind == "gate":
                summary.gated += count
            elif kind == "port":
                summary.ports[source] += count
            else:
                summary.ungated[source] += count
    cache[name] = summary
    return summary


def main():
    parser = common_arguments(__doc__)
    parser.add_argument("--min-pct", type=float, default=90.0, help="least share of flops behind a gate, in percent")
    parser.add_argument("--detail", type=int, default=12, help="groups of ungated flops listed per level")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        if not any(view.is_clock_gate for view in cells.values()):
            raise InputError("no clock gate cell in the Liberty files")
        modules = read_netlists(arguments.netlist)
        check_masters(modules, cells, arguments.top)
        copies, order = hierarchy_copies(modules, arguments.top)
        nets = {name: Nets(modules[name], modules, cells) for name in order}
        levels = {name: own_flops(modules[name], nets[name], cells) for name in order}
        chip = chip_flops(arguments.top, modules, cells, nets, {})
    except InputError as error:
        print(f"gated_flops: {error}", file=sys.stderr)
        return 2

    lines = ["level      copies  flops    gated    gated_pct"]
    failures = []
    for name in order:
        summary, _ = levels[name]
        if summary.flops() == 0:
            print(f"gated_flops: {name} has no flops", file=sys.stderr)
            return 2
        share = 100.0 * summary.gated / summary.flops()
        lines.append(f"{name:10s} {copies[name]:6d}  {summary.flops():7d}  {summary.gated:7d}  {share:7.1f}")
        if share < arguments.min_pct:
            failures.append(f"{name}: {share:.1f}% of its own flops behind a gate, below {arguments.min_pct:.0f}%")
    share = 100.0 * chip.gated / chip.flops()
    lines.append(f"{'chip':10s} {'':6s}  {chip.flops():7d}  {chip.gated:7d}  {share:7.1f}")
    if share < arguments.min_pct:
        failures.append(f"chip: {share:.1f}% of flops behind a gate, below {arguments.min_pct:.0f}%")

    for name in order:
        _, where = levels[name]
        if not where:
            continue
        lines.append("")
        lines.append(f"{name}: flops without a gate, by clock source and instance group")
        for (source, place), count in where.most_common(arguments.detail):
            lines.append(f"  {count:6d}  {place:40s} {source}")
        if len(where) > arguments.detail:
            lines.append(f"  {sum(where.values()) - sum(c for _, c in where.most_common(arguments.detail)):6d}  "
                         f"in {len(where) - arguments.detail} more groups")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"gated_flops: {'FAIL' if failures else 'PASS'} (at least {arguments.min_pct:.0f}% of flops, "
                 "traced through buffers and inverters to a clock gate's output)")
    write_report(lines, arguments.report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
