#!/usr/bin/env python3
"""Hold the placed dwh_tile and dwh_top, and the flow's settings, to the floorplan and scan rules."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TILE_UTILIZATION_PCT = 70.0
TILE_UTILIZATION_TOLERANCE = 3.0
CHANNEL_LIMIT_UM = 12.0
TILE_CHAINS = 4
TOP_CHAINS = 16
CLOCK_CHAINS = 15
CHAIN_SPREAD_PCT = 5.0
TILE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
KEEPOUT_LAYERS = {f"M{n}" for n in range(1, 8)}
UPRIGHT = {"N", "FN"}
STAGE_FLOPS_PER_TILE = 249
STAGE_REACH_UM = 8.0


class InputError(Exception):
    pass


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


# LEF: macro sizes and sites

def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError("no macro sizes in the LEF files")
    return sizes, sites


# DEF

class Def:
    def __init__(self, path):
        self.path = path
        self.scale = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.net_layers = defaultdict(set)
        self.net_wires = defaultdict(list)
        self.special_wires = []
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read DEF {path}: {error}")
        try:
            self._parse(text)
        except (ValueError, IndexError, KeyError) as error:
            raise InputError(f"cannot parse DEF {path}: {error}")
        if self.scale is None or self.die is None:
            raise InputError(f"{path} has no UNITS or DIEAREA")
        if not self.components:
            raise InputError(f"{path} has no components")

    def um(self, value):
        return int(value) / self.scale

    def _statements(self, text, section):
        match = re.search(rf"^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
        if not match:
            raise ValueError(f"no complete {section} section")
        statements = [s.split() for s in re.split(r";\s*(?=-\s|\Z)", match.group(2)) if s.strip()]
        if len(statements) != int(match.group(1)):
            raise ValueError(f"{section} declares {match.group(1)} and holds {len(statements)}")
        return statements

    def _parse(self, text):
        if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
            raise ValueError("no END DESIGN")
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if units:
            self.scale = int(units.group(1))
        die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
        if die and self.scale:
            points = [(self.um(x), self.um(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        for site, x, y, orient, count, step in re.findall(
                r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
            self.rows.append((site, self.um(x), self.um(y), int(count), self.um(step)))

        for words in self._statements(text, "COMPONENTS"):
            if words[0] != "-":
                raise ValueError(f"component statement {' '.join(words[:4])}")
            name, master = words[1], words[2]
            status = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
            self.components[name] = (master, status)

        for words in self._statements(text, "PINS"):
            name = words[1]
            pin = {"net": None, "use": "SIGNAL", "direction": None, "shapes": [], "place": None}
            ports = []
            index = 2
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "PORT":
                    ports.append({"shapes": [], "place": None})
                elif word == "LAYER":
                    layer = words[index + 1]
                    numbers = [w for w in words[index + 2:index + 14] if re.fullmatch(r"-?\d+", w)][:4]
                    if not ports:
                        ports.append({"shapes": [], "place": None})
                    ports[-1]["shapes"].append((layer, [self.um(n) for n in numbers]))
                elif word in ("PLACED", "FIXED", "COVER"):
                    if not ports:
                        ports.append({"shapes": [], "place": None})
                    ports[-1]["place"] = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
                index += 1
            for port in ports:
                if port["place"] is None:
                    continue
                x, y, orient = port["place"]
                for layer, (x1, y1, x2, y2) in port["shapes"]:
                    pin["shapes"].append((layer, transform_box((x1, y1, x2, y2), x, y, orient)))
            self.pins[name] = pin

        for words in self._statements(text, "NETS"):
            name = words[1]
            index = 2
            layer = None
            while index < len(words):
                word = words[index]
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")" and layer is None:
                    self.nets[name].append((words[index + 1], words[index + 2]))
                    index += 4
                    continue
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                    layer = words[index + 1]
                    self.net_layers[name].add(layer)
                    points = []
                    index += 2
                    while index < len(words) and words[index] not in ("NEW", "+", ";"):
                        if words[index] == "(":
                            points.append((words[index + 1], words[index + 2]))
                            index += 4
                            continue
                        index += 1
                    self.net_wires[name].append((layer, self._path(points)))
                    continue
                index += 1

        for words in self._statements(text, "SPECIALNETS"):
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words) and re.fullmatch(r"\d+", words[index + 2]):
                    layer, width = words[index + 1], self.um(words[index + 2])
                    points = []
                    index += 3
                    while index < len(words) and words[index] not in ("NEW", ";"):
                        if words[index] == "(":
                            points.append((words[index + 1], words[index + 2]))
                            index += 4
                            continue
                        index += 1
                    for (x1, y1), (x2, y2) in zip(self._path(points), self._path(points)[1:]):
                        half = width / 2
                        self.special_wires.append((layer, (min(x1, x2) - half, min(y1, y2) - half,
                                                           max(x1, x2) + half, max(y1, y2) + half)))
                    continue
                if word == "RECT" or (word == "POLYGON"):
                    layer = words[index + 1]
                    numbers = [w for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)][:4]
                    if len(numbers) == 4:
                        values = [self.um(n) for n in numbers]
                        self.special_wires.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                           max(values[0], values[2]), max(values[1], values[3]))))
                index += 1

    def _path(self, points):
        path = []
        for x, y in points:
            last = path[-1] if path else (0.0, 0.0)
            path.append((last[0] if x == "*" else self.um(x), last[1] if y == "*" else self.um(y)))
        return path


def transform_box(box, x, y, orient):
    x1, y1, x2, y2 = box
    corners = {"N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
               "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
               "W": [(-y1, x1), (-y2, x2)], "E": [(y1, -x1), (y2, -x2)],
               "FW": [(y1, x1), (y2, x2)], "FE": [(-y1, -x1), (-y2, -x2)]}[orient]
    xs = [c[0] + x for c in corners]
    ys = [c[1] + y for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def component_box(component, sizes):
    master, place = component
    x, y, orient = place
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def edge_of(box, die, slack=0.05):
    edges = []
    if abs(box[0] - die[0]) <= slack:
        edges.append("west")
    if abs(box[2] - die[2]) <= slack:
        edges.append("east")
    if abs(box[1] - die[1]) <= slack:
        edges.append("south")
    if abs(box[3] - die[3]) <= slack:
        edges.append("north")
    return edges


# Scan chains

def trace_chain(design, start, end, blocks=()):
    """Follow port start to port end through SDFH flops, hardened blocks and repeaters."""
    if not hasattr(design, "pin_net"):
        design.pin_net = {c: net for net, cs in design.nets.items() for c in cs}
    net = design.pins.get(start, {}).get("net")
    if net is None:
        return None, f"no net on {start}"
    flops = 0
    segments = []
    seen = set()
    while True:
        # nearest next element, through buffers and inverters
        frontier = [net]
        step = None
        for depth in range(64):
            following = []
            for current in frontier:
                if current in seen:
                    return None, f"loop at net {current}"
                seen.add(current)
                connections = design.nets.get(current, [])
                if ("PIN", end) in connections:
                    return (flops, segments), None
                for instance, pin in connections:
                    master = design.components.get(instance, ("", None))[0]
                    block_pin = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if pin == "SI" and master.startswith("SDFH"):
                        step = (instance, "QN")
                        flops += 1
                    elif block_pin and master in blocks:
                        step = (instance, f"scan_out[{block_pin.group(1)}]")
                        segments.append((instance, int(block_pin.group(1))))
                    elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
                        following.append(design.pin_net.get((instance, "Y")))
                        continue
                    else:
                        continue
                    break
                if step:
                    break
            if step:
                break
            frontier = [n for n in following if n is not None]
            if not frontier:
                break
        if step is None:
            return None, f"chain from {start} stops after {flops} flops, at net {net}"
        net = design.pin_net.get(step)
        if net is None:
            return None, f"{step[0]}/{step[1]} drives nothing"


# Settings

def read_settings(paths):
    values = {}
    routing = []
    for path in paths:
        files = sorted(glob.glob(os.path.join(path, "*.tcl"))) if os.path.isdir(path) else [path]
        if not files:
            raise InputError(f"no settings in {path}")
        for name in files:
            try:
                text = open(name).read()
            except OSError as error:
                raise InputError(f"cannot read settings {name}: {error}")
            for key, value in re.findall(r"^\s*(\w+)\s*[?:]?=\s*(\S+)", text, re.M):
                values.setdefault(key, value)
            for low, high in re.findall(r"set_routing_layers\b[^\n]*-signal\s+(M\d+)-(M\d+)", text):
                routing.append((name, low, high))
            for high in re.findall(r"-top_routing_layer\s+(M\d+)", text):
                routing.append((name, None, high))
    return values, routing


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_tile(report, tile, sizes, sites, tile_routing):
    x1, y1, x2, y2 = tile.die
    width, height = x2 - x1, y2 - y1
    report.check("tile.square", abs(width - height) < 0.01, f"die {width:.2f} x {height:.2f} um")

    cell_area = 0.0
    for name, component in tile.components.items():
        if component[1] is None:
            raise InputError(f"{tile.path}: {name} is not placed")
        if re.match(r"(FILLER|DECAP)", component[0]):
            continue
        if component[0] not in sizes:
            raise InputError(f"{tile.path}: no LEF size for {component[0]}")
        master_width, master_height = sizes[component[0]]
        cell_area += master_width * master_height
    row_area = 0.0
    for site, _, _, count, step in tile.rows:
        if site not in sites:
            raise InputError(f"{tile.path}: no LEF size for site {site}")
        row_area += count * step * sites[site][1]
    if row_area <= 0:
        raise InputError(f"{tile.path} has no rows")
    utilization = 100.0 * cell_area / row_area
    report.check("tile.utilization", abs(utilization - TILE_UTILIZATION_PCT) <= TILE_UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of {row_area:.0f} um2, aim {TILE_UTILIZATION_PCT:.0f} +- {TILE_UTILIZATION_TOLERANCE:.0f}")

    signal = {n: p for n, p in tile.pins.items() if p["use"] not in ("POWER", "GROUND")}
    supply = {n: p for n, p in tile.pins.items() if p["use"] in ("POWER", "GROUND")}
    off_edge = []
    pin_edges = set()
    for name, pin in signal.items():
        edges = {e for _, box in pin["shapes"] for e in edge_of(box, tile.die)}
        if len(edges) != 1:
            off_edge.append(name)
        pin_edges |= edges
    report.check("tile.pins_one_edge", len(signal) > 0 and not off_edge and len(pin_edges) == 1,
                 f"{len(signal)} signal pins on {sorted(pin_edges)}"
                 + (f", not on one edge: {', '.join(sorted(off_edge)[:5])}" if off_edge else ""))
    layers = {layer for p in signal.values() for layer, _ in p["shapes"]}
    report.check("tile.pin_layers", bool(layers) and layers <= {"M3", "M5"}, f"signal pins on {sorted(layers)}")
    supply_layers = {layer for p in supply.values() for layer, _ in p["shapes"]}
    report.check("tile.supply_pins_m6", set(supply) >= {"VDD", "VSS"} and supply_layers == {"M6"},
                 f"{sorted(supply)} on {sorted(supply_layers)}")

    wire_layers = {layer for name, layers in tile.net_layers.items() for layer in layers}
    top = max([layer_number(l) for l in wire_layers | layers] + [0])
    settings_high = [(name, high) for name, _, high in tile_routing if layer_number(high) > layer_number(TILE_TOP_LAYER)]
    report.check("tile.routing_layers", top <= layer_number(TILE_TOP_LAYER) and tile_routing and not settings_high,
                 f"wires and pins up to M{top}, flow limits {sorted({h for _, _, h in tile_routing})}")

    lengths = {}
    for chain in range(TILE_CHAINS):
        found, reason = trace_chain(tile, f"scan_in[{chain}]", f"scan_out[{chain}]")
        report.check(f"tile.scan_chain[{chain}]", found is not None and found[0] > 0,
                     f"{found[0]} SDFH flops" if found else reason)
        lengths[chain] = found[0] if found else 0
    return pin_edges.pop() if len(pin_edges) == 1 else "north", lengths


def check_top(report, top, sizes, tile_edge, tile_lengths, top_settings, top_routing):
    x1, y1, x2, y2 = top.die
    width, height = x2 - x1, y2 - y1
    report.check("top.aspect", abs(width / height - 1.5) < 0.01, f"die {width:.2f} x {height:.2f} um")
    side = height / 5.0
    keepout = (x2 - side, y2 - side, x2, y2)

    for name, component in top.components.items():
        if component[1] is None:
            raise InputError(f"{top.path}: {name} is not placed")
        if component[0] not in sizes:
            raise InputError(f"{top.path}: no LEF size for {component[0]}")
    inside = [n for n, c in top.components.items() if overlaps(component_box(c, sizes), keepout)]
    report.check("top.keepout_cells", not inside,
                 f"{len(inside)} cells in the {side:.2f} um square" + (f", such as {inside[0]}" if inside else ""))
    pins_in = [n for n, p in top.pins.items() if p["use"] not in ("POWER", "GROUND")
               and any(overlaps(box, keepout) for _, box in p["shapes"])]
    wires_in = [n for n, wires in top.net_wires.items()
                if any(overlaps(segment_box(a, b), keepout) for _, path in wires for a, b in zip(path, path[1:]))]
    report.check("top.keepout_signals", not pins_in and not wires_in,
                 f"{len(pins_in)} pins and {len(wires_in)} routed nets inside")
    supply_in = sorted({l for l, box in top.special_wires if l in KEEPOUT_LAYERS and overlaps(box, keepout)})
    report.check("top.keepout_supply", not supply_in, f"supply wires inside on {supply_in or 'no layer below M8'}")

    tiles = {n: c for n, c in top.components.items() if c[0] == "dwh_tile"}
    srams = {n: c for n, c in top.components.items() if c[0] == "fakeram_256x128"}
    rows = defaultdict(list)
    for name, component in tiles.items():
        rows[round(component[1][1], 2)].append((component[1][0], name, component))
    row_ys = sorted(rows)
    report.check("top.tile_rows", len(tiles) == 12 and len(row_ys) == 2 and all(len(rows[y]) == 6 for y in row_ys),
                 f"{len(tiles)} tiles in rows at y {row_ys}")
    gaps = []
    for y in row_ys:
        placed = sorted(rows[y])
        for (_, _, left), (_, _, right) in zip(placed, placed[1:]):
            gaps.append(component_box(right, sizes)[0] - component_box(left, sizes)[2])
    channel = float(top_settings.get("TOP_TILE_CHANNEL_UM", "nan"))
    report.check("top.tile_channels", bool(gaps) and 0 <= min(gaps) and max(gaps) <= CHANNEL_LIMIT_UM
                 and channel <= CHANNEL_LIMIT_UM,
                 f"{min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um, setting {channel:g} um, limit {CHANNEL_LIMIT_UM:g}")
    facing = {"north": {"N": "north", "FN": "north", "S": "south", "FS": "south"},
              "south": {"N": "south", "FN": "south", "S": "north", "FS": "north"}}.get(tile_edge, {})
    wrong = []
    middle = (y1 + y2) / 2
    for name, component in tiles.items():
        box = component_box(component, sizes)
        want = "north" if (box[1] + box[3]) / 2 < middle else "south"
        if facing.get(component[1][2]) != want:
            wrong.append(f"{name} {component[1][2]}")
    report.check("top.tile_pins_face_spine", bool(tiles) and not wrong,
                 "every tile" if not wrong else f"not facing the spine: {', '.join(wrong[:4])}")
    # Each tile's gather and scatter stage registers sit in a band in front of
    # that tile, so their distance to the tile's outline is all that is checked.
    tile_boxes = {}
    for name, component in tiles.items():
        match = re.search(r"tile\D*(\d+)", name)
        if match:
            tile_boxes[match.group(1)] = component_box(component, sizes)
    staged = 0
    far = []
    for name, component in top.components.items():
        match = re.match(r"g_tile\\?\[(\d+)\\?\]\.u_(gather|scatter)_stage\.", name)
        if not match:
            continue
        staged += 1
        tile = tile_boxes.get(match.group(1))
        if tile is None or box_distance(component_box(component, sizes), tile) > STAGE_REACH_UM:
            far.append(name)
    report.check("top.port_stages", staged >= 12 * STAGE_FLOPS_PER_TILE and not far,
                 f"{staged} stage cells, {len(far)} more than {STAGE_REACH_UM:g} um from their tile"
                 + (f", such as {far[0]}" if far else ""))

    turned = [f"{n} {c[1][2]}" for n, c in srams.items() if c[1][2] not in UPRIGHT]
    report.check("top.srams_upright", len(srams) == 40 and not turned,
                 f"{len(srams)} SRAMs" + (f", turned: {', '.join(turned[:4])}" if turned else " in R0 or MY"))

    sides = {"link_": "west", "fill_": "west", "drain_": "east", "ahb_": "south"}
    misplaced = []
    for name, pin in top.pins.items():
        for prefix, side_name in sides.items():
            if not name.startswith(prefix):
                continue
            edges = {e for _, box in pin["shapes"] for e in edge_of(box, top.die)}
            if side_name not in edges or (prefix == "drain_" and any(box[3] > keepout[1] for _, box in pin["shapes"])):
                misplaced.append(name)
    counted = sum(1 for n in top.pins if any(n.startswith(p) for p in sides))
    report.check("top.port_sides", counted > 0 and not misplaced,
                 f"{counted} link, fill, drain and AHB pins" + (f", misplaced: {', '.join(sorted(misplaced)[:5])}" if misplaced else ""))

    layers = {l for p in top.pins.values() if p["use"] not in ("POWER", "GROUND") for l, _ in p["shapes"]}
    layers |= {l for ls in top.net_layers.values() for l in ls}
    highest = max([layer_number(l) for l in layers] + [0])
    settings_high = [h for _, _, h in top_routing if layer_number(h) > layer_number(TOP_TOP_LAYER)]
    report.check("top.routing_layers", highest <= layer_number(TOP_TOP_LAYER) and top_routing and not settings_high,
                 f"signal wires and pins up to M{highest}, flow limits {sorted({h for _, _, h in top_routing})}")

    totals = []
    for chain in range(TOP_CHAINS):
        found, reason = trace_chain(top, f"scan_in[{chain}]", f"scan_out[{chain}]", blocks={"dwh_tile"})
        total = 0
        if found:
            flops, segments = found
            total = flops + sum(tile_lengths.get(k, 0) for _, k in segments)
            detail = f"{flops} SDFH flops and {len(segments)} tile chains, {total} flops"
        report.check(f"top.scan_chain[{chain}]", found is not None and total > 0, detail if found else reason)
        totals.append(total)

    # The clk chains hold the tiles' chains and the top's clk flops, and must be
    # within a few percent of each other. Chain 15 (hclk) is shorter by design.
    clock_totals = totals[:CLOCK_CHAINS]
    spread = 100.0 * (max(clock_totals) - min(clock_totals)) / max(min(clock_totals), 1)
    report.check("top.scan_balance", min(clock_totals) > 0 and spread <= CHAIN_SPREAD_PCT,
                 f"chains 0 to {CLOCK_CHAINS - 1} hold {min(clock_totals)} to {max(clock_totals)} flops, "
                 f"{spread:.1f}% apart, limit {CHAIN_SPREAD_PCT:g}%")


def box_distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def segment_box(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every master, the tile's abstract among them")
    parser.add_argument("--tile-flow", nargs="+", required=True, help="the tile's settings and stage scripts")
    parser.add_argument("--top-flow", nargs="+", required=True, help="the top's settings and stage scripts")
    args = parser.parse_args()

    report = Report()
    try:
        sizes, sites = read_lef(args.lef)
        _, tile_routing = read_settings(args.tile_flow)
        top_settings, top_routing = read_settings(args.top_flow)
        tile = Def(args.tile_def)
        top = Def(args.top_def)
        tile_edge, tile_lengths = check_tile(report, tile, sizes, sites, tile_routing)
        check_top(report, top, sizes, tile_edge, tile_lengths, top_settings, top_routing)
    except InputError as error:
        print(f"ERROR {error}")
        print(f"check_floorplan: {report.passed} passed, {report.failed + 1} failed")
        return 2
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
