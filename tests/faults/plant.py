#!/usr/bin/env python3
"""Plant a deliberate fault in a copy of a built netlist, DEF or activity file."""

import argparse
import os
import re
import sys

FLOP = re.compile(r"^(SDF|DFF)")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
STATEMENT = re.compile(r"^ (\S+) (\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class PlantError(Exception):
    pass


def read(path):
    with open(path) as handle:
        return handle.read()


# Written beside the file and renamed over it, so that a copy whose files are
# links to the originals never changes those.
def write(path, text):
    temporary = f"{path}.planting"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


# Netlists

def plain(name):
    return name[1:] if name.startswith("\\") else name


def instances(text):
    found = {}
    for match in STATEMENT.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        found[name] = (master, match)
    return found


def pins(match):
    return {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}


def reconnect(text, match, pin, net):
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", match.group(3))
    if count != 1:
        raise PlantError(f"{plain(match.group(2))} has no single pin {pin}")
    return text[:match.start(3)] + body + text[match.end(3):]


def edit_instances(text, changes):
    """Apply (match, pin, net) changes from the end of the file backwards, so spans stay valid."""
    for match, pin, net in sorted(changes, key=lambda change: change[0].start(), reverse=True):
        text = reconnect(text, match, pin, net)
    return text


def scan_skip(arguments):
    chains = []
    for line in read(arguments.report).splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line.startswith("  ") and chains:
            chains[-1].append(line.strip().replace("\\", ""))
    if arguments.chain >= len(chains) or not 0 < arguments.position < len(chains[arguments.chain]):
        raise PlantError(f"no flop {arguments.position} in chain {arguments.chain} of {arguments.report}")
    text = read(arguments.netlist)
    found = instances(text)
    skipped = chains[arguments.chain][arguments.position - 1]
    flop = chains[arguments.chain][arguments.position]
    for name in (skipped, flop):
        if name not in found:
            raise PlantError(f"{name} is not in {arguments.netlist}")
    source = pins(found[skipped][1]).get("SI")
    if not source:
        raise PlantError(f"{skipped} has no scan input")
    write(arguments.netlist, reconnect(text, found[flop][1], "SI", source))
    print(f"plant: {flop} takes its scan input from {source}, so chain {arguments.chain} skips {skipped}")


def slvt(arguments):
    text, count = re.subn(r"^( \w+_ASAP7_75t_)R ", r"\1SL ", read(arguments.netlist), flags=re.M)
    if not count:
        raise PlantError(f"no RVT cell in {arguments.netlist}")
    write(arguments.netlist, text)
    print(f"plant: {count} RVT cells of {arguments.netlist} swapped to SLVT")


def free_clock(arguments):
    text = read(arguments.netlist)
    found = instances(text)
    changes = []
    for gate in arguments.gate:
        if gate not in found:
            raise PlantError(f"clock gate {gate} is not in {arguments.netlist}")
        gate_pins = pins(found[gate][1])
        if "GCLK" not in gate_pins or "CLK" not in gate_pins:
            raise PlantError(f"{gate} is not a clock gate")
        tree = {gate_pins["GCLK"]}
        grown = True
        while grown:
            grown = False
            for master, match in found.values():
                if TREE_CELL.match(master):
                    cell_pins = pins(match)
                    if cell_pins.get("A") in tree and cell_pins.get("Y") not in tree:
                        tree.add(cell_pins["Y"])
                        grown = True
        moved = [(match, "CLK", gate_pins["CLK"]) for master, match in found.values()
                 if FLOP.match(master) and pins(match).get("CLK") in tree]
        if not moved:
            raise PlantError(f"no flop below {gate}")
        changes += moved
        print(f"plant: {len(moved)} flops below {gate} moved to its input clock {gate_pins['CLK']}")
    write(arguments.netlist, edit_instances(text, changes))


def delay_chain(arguments):
    text = read(arguments.netlist)
    found = instances(text)
    if arguments.flop not in found:
        raise PlantError(f"{arguments.flop} is not in {arguments.netlist}")
    match = found[arguments.flop][1]
    data = pins(match).get("D")
    if not data:
        raise PlantError(f"{arguments.flop} has no D pin")
    nets = [data] + [f"delay_chain_net_{index}" for index in range(arguments.cells)]
    cells = "".join(f" {arguments.cell} delay_chain_{index} (.A({nets[index]}),\n    .Y({nets[index + 1]}));\n"
                    for index in range(arguments.cells))
    wires = "".join(f" wire {net};\n" for net in nets[1:])
    text = reconnect(text, match, "D", nets[-1])
    end = text.rfind("endmodule")
    first_wire = text.find("\n wire ")
    if end < 0 or first_wire < 0:
        raise PlantError(f"cannot place the chain in {arguments.netlist}")
    text = text[:end] + cells + text[end:]
    text = text[:first_wire + 1] + wires + text[first_wire + 1:]
    write(arguments.netlist, text)
    print(f"plant: {arguments.cells} {arguments.cell} cells in front of {arguments.flop}/D")


# DEF

def pin_edge(arguments):
    text = read(arguments.def_file)
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    x1, y1, x2, y2 = map(int, re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                        text).groups())
    pattern = re.compile(rf"^(\s*- {re.escape(arguments.pin)} \+ NET .*?\+ LAYER )(\w+) \(\s*(-?\d+)\s+(-?\d+)\s*\) "
                         rf"\(\s*(-?\d+)\s+(-?\d+)\s*\)(\s*\+ (?:PLACED|FIXED) )\(\s*-?\d+\s+-?\d+\s*\) (\w+) ;",
                         re.M | re.S)
    match = pattern.search(text)
    if not match or "\n    - " in match.group(0).strip():
        raise PlantError(f"no single-shape pin {arguments.pin} in {arguments.def_file}")
    bx1, by1, bx2, by2 = (int(match.group(index)) for index in range(3, 7))
    half_along = max(bx2 - bx1, by2 - by1) // 2
    half_across = min(bx2 - bx1, by2 - by1) // 2
    at = round(arguments.at_um * scale)
    if arguments.edge in ("north", "south"):
        box = (-half_across, -half_along, half_across, half_along)
        place = (at, y2 - half_along if arguments.edge == "north" else y1 + half_along)
    else:
        box = (-half_along, -half_across, half_along, half_across)
        place = (x2 - half_along if arguments.edge == "east" else x1 + half_along, at)
    moved = (f"{match.group(1)}{arguments.layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"
             f"{match.group(7)}( {place[0]} {place[1]} ) N ;")
    write(arguments.def_file, text[:match.start()] + moved + text[match.end():])
    print(f"plant: pin {arguments.pin} moved to the {arguments.edge} edge at ({place[0] / scale:g}, {place[1] / scale:g}) um")


# Activity

def open_gates(arguments):
    text = read(arguments.saif)
    clock = re.search(r"^\(clk (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)", text, re.M)
    if not clock:
        raise PlantError(f"no clk activity in {arguments.saif}")
    text, count = re.subn(r"(\(INSTANCE [^\n]*u_icg\n\(NET\n\(GCLK )\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\)\)",
                          lambda match: f"{match.group(1)}{clock.group(1)})", text)
    if not count:
        raise PlantError(f"no clock gate output in {arguments.saif}")

    # The SRAMs' clock pins are annotated as well, behind gates of their own.
    text, macros = re.subn(r"(\(INSTANCE [^\n]*u_macro\n\(NET\n(?:\([^\n]*\n)*?)\(clk \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\)\)",
                           lambda match: f"{match.group(1)}(clk {clock.group(1)})", text)
    write(arguments.saif, text)
    print(f"plant: {count} clock gates and {macros} SRAM clock pins of {arguments.saif} toggle with clk {clock.group(1)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("scan-skip", help="one flop of a chain bypassed on the scan path")
    step.add_argument("--netlist", required=True)
    step.add_argument("--report", required=True, help="the stitch report that lists each chain's flops")
    step.add_argument("--chain", type=int, required=True)
    step.add_argument("--position", type=int, required=True, help="the flop, counted from 0, whose predecessor is skipped")
    step.set_defaults(plant=scan_skip)

    step = steps.add_parser("slvt", help="every RVT cell swapped to its SLVT twin")
    step.add_argument("--netlist", required=True)
    step.set_defaults(plant=slvt)

    step = steps.add_parser("free-clock", help="the flops below clock gates moved to the gates' input clock")
    step.add_argument("--netlist", required=True)
    step.add_argument("--gate", nargs="+", required=True)
    step.set_defaults(plant=free_clock)

    step = steps.add_parser("delay-chain", help="a chain of delay cells in front of a flop's D pin")
    step.add_argument("--netlist", required=True)
    step.add_argument("--flop", required=True)
    step.add_argument("--cell", default="HB4xp67_ASAP7_75t_R")
    step.add_argument("--cells", type=int, default=12)
    step.set_defaults(plant=delay_chain)

    step = steps.add_parser("pin-edge", help="a pin moved to another edge of the die")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--pin", required=True)
    step.add_argument("--edge", choices=("north", "south", "east", "west"), required=True)
    step.add_argument("--at-um", type=float, required=True, help="position along the new edge")
    step.add_argument("--layer", required=True)
    step.set_defaults(plant=pin_edge)

    step = steps.add_parser("open-gates", help="every clock gate output toggling with clk for the whole window")
    step.add_argument("--saif", required=True)
    step.set_defaults(plant=open_gates)

    arguments = parser.parse_args()
    try:
        arguments.plant(arguments)
    except (OSError, PlantError, AttributeError) as error:
        print(f"plant: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
