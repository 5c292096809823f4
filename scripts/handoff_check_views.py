#!/usr/bin/env python3
"""Check the hand-off LEF and netlist of dwh_top against the database's pin table."""

import argparse
import sys
from collections import Counter
from pathlib import Path

BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}


def read_lines(path, kinds):
    rows = {kind: [] for kind in kinds}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] not in rows:
            sys.exit(f"handoff_check_views: {path}:{number}: unexpected line {line!r}")
        rows[fields[0]].append(fields[1:])
    return rows


def rect(fields):
    return tuple(round(float(value), 3) for value in fields)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="pin table written from the final database")
    parser.add_argument("--views", required=True, help="LEF and netlist as read back")
    args = parser.parse_args()

    database = read_lines(args.database, ("die", "keepout", "pin"))
    views = read_lines(args.views, ("lef_die", "lef_pin", "lef_obs", "port"))
    if len(database["die"]) != 1 or len(database["keepout"]) != 1 or not database["pin"]:
        sys.exit("handoff_check_views: the pin table needs one die line, one keepout line and pins")
    if len(views["lef_die"]) != 1 or not views["lef_pin"] or not views["port"]:
        sys.exit("handoff_check_views: the views need one lef_die line, LEF pins and netlist ports")

    problems = []
    die = rect(database["die"][0])
    keepout = rect(database["keepout"][0])

    # Outline
    x, y, width, height = rect(views["lef_die"][0])
    lef_die = (x, y, round(x + width, 3), round(y + height, 3))
    if lef_die != die:
        problems.append(f"outline: LEF {lef_die}, database {die}")

    # Pins, directions and shapes
    db_pins = {}
    for name, direction, use, layer, *box in database["pin"]:
        entry = db_pins.setdefault(name, {"direction": direction, "use": use, "shapes": Counter()})
        entry["shapes"][(layer, rect(box[:4]))] += 1
    lef_pins = {}
    for name, direction, use, layer, *box in views["lef_pin"]:
        entry = lef_pins.setdefault(name, {"direction": direction, "use": use, "shapes": Counter()})
        entry["shapes"][(layer, rect(box))] += 1
    for name in sorted(set(db_pins) | set(lef_pins)):
        if name not in lef_pins:
            problems.append(f"pin {name}: in the database, not in the LEF")
            continue
        if name not in db_pins:
            problems.append(f"pin {name}: in the LEF, not in the database")
            continue
        for key in ("direction", "use"):
            if db_pins[name][key] != lef_pins[name][key]:
                problems.append(f"pin {name}: {key} {lef_pins[name][key]} in the LEF, {db_pins[name][key]} in the database")
        if db_pins[name]["shapes"] != lef_pins[name]["shapes"]:
            moved = sorted((lef_pins[name]["shapes"] - db_pins[name]["shapes"]).elements())
            problems.append(f"pin {name}: shapes differ, LEF has {moved[:2]}")

    # Supply pins carry only their straps
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if not pin or pin["use"] != use:
            problems.append(f"supply pin {name} with USE {use} is missing")
        elif {layer for layer, _ in pin["shapes"]} - SUPPLY_LAYERS:
            problems.append(f"supply pin {name} has shapes off M8 and M9")

    # Netlist ports
    signal_pins = {name: pin for name, pin in db_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    ports = {name: direction for name, direction in views["port"]}
    for name in sorted(set(signal_pins) | set(ports)):
        if name not in ports:
            problems.append(f"port {name}: in the database, not in the netlist")
        elif name not in signal_pins:
            problems.append(f"port {name}: in the netlist, not among the database's signal pins")
        elif ports[name] != signal_pins[name]["direction"]:
            problems.append(f"port {name}: {ports[name]} in the netlist, {signal_pins[name]['direction']} in the database")

    # Obstructions: M1 to M7 over the die but the keep-out, nothing above
    obstructions = {}
    for layer, *box in views["lef_obs"]:
        obstructions.setdefault(layer, []).append(rect(box))
    for layer in sorted(set(obstructions) - set(BLOCKED_LAYERS)):
        problems.append(f"obstruction on {layer}, which should stay open")
    for layer in BLOCKED_LAYERS:
        boxes = obstructions.get(layer, [])
        covered = sum(area(box) for box in boxes)
        inside = sum(overlap(box, keepout) for box in boxes)
        expected = area(die) - area(keepout)
        if inside > 1e-6:
            problems.append(f"obstruction on {layer} reaches {inside:.1f} um2 into the keep-out")
        if abs(covered - expected) > 1e-3 or any(overlap(box, die) < area(box) - 1e-6 for box in boxes):
            problems.append(f"obstruction on {layer} covers {covered:.1f} um2, expected {expected:.1f}")

    # Summary for the integration notes
    sides = Counter()
    for name, direction, use, layer, *box in database["pin"]:
        if use not in ("POWER", "GROUND"):
            sides[(box[4], layer)] += 1
    print(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, keep-out "
          f"({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}), "
          f"{keepout[2] - keepout[0]:.2f} x {keepout[3] - keepout[1]:.2f} um")
    print(f"{len(signal_pins)} signal pins, {len(ports)} netlist ports, "
          + ", ".join(f"{name} {len(lef_pins.get(name, {}).get('shapes', []))} shapes" for name in ("VDD", "VSS")))
    for (side, layer), count in sorted(sides.items()):
        print(f"  {side:6} {layer:3} {count}")

    if problems:
        for problem in problems[:40]:
            print(f"mismatch {problem}")
        sys.exit(f"handoff_check_views: {len(problems)} mismatches between the views and the database")
    print("views check passed: the LEF and netlist agree with the database")


if __name__ == "__main__":
    main()
