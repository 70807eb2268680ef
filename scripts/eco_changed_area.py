#!/usr/bin/env python3
"""Where an ECO changed the layout: the places of the cells it added and removed, or the wires of the nets it routed."""

import argparse
import json
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
STEP = 2.0
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"eco area: {message}", file=sys.stderr)
    sys.exit(2)


def components(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        fail(f"{path}: no units or no COMPONENTS section")
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        fail(f"{path}: no DIEAREA")
    scale = float(units.group(1))
    cells = {}
    for match in COMPONENT.finditer(text[start:end]):
        name, master, rest = match.groups()
        if master.startswith("FILLER"):
            continue
        place = PLACED.search(rest)
        if place:
            cells[name] = (master, int(place.group(1)) / scale, int(place.group(2)) / scale)
    return cells, [int(value) / scale for value in die.groups()]


def wire_points(path, names):
    """Every route point of the named nets in a routed DEF, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no NETS section")
    points = []
    found = set()
    for block in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        found.add(match.group(1).replace("\\", ""))
        for statement in re.split(r"\bNEW\b", block.partition("+ ROUTED")[2]):
            x = y = None
            last = None
            for first, second in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement):
                x = x if first == "*" else int(first)
                y = y if second == "*" else int(second)
                point = (x / units, y / units)
                # Points along a long segment too, so that every window it crosses counts
                if last is not None:
                    steps = int(max(abs(point[0] - last[0]), abs(point[1] - last[1])) // STEP)
                    for step in range(1, steps + 1):
                        share = step / (steps + 1)
                        points.append([round(last[0] + share * (point[0] - last[0]), 3),
                                       round(last[1] + share * (point[1] - last[1]), 3)])
                points.append([round(point[0], 3), round(point[1], 3)])
                last = point
    missing = set(names) - found
    if missing:
        fail(f"{path}: no net {sorted(missing)[0]}")
    return points


def wire_layers(path, names):
    """Metal and cut layers of the named nets' wires: each via counts with its cut and both metals."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    layers = set()
    for block in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        routing = block.partition("+ ROUTED")[2]
        layers |= set(re.findall(r"(?:ROUTED|NEW) (M\d)", " + ROUTED" + routing))
        for low, high in re.findall(r"\) VIA(\d)(\d)\b", routing):
            layers |= {f"M{low}", f"V{low}", f"M{high}"}
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--json", required=True)
    parser.add_argument("--nets", help="nets that a metal-only ECO routed: their wires are the change")
    parser.add_argument("--layers", help="write the layers that the routed nets' old and new wires use, and the "
                        "routing and cut layers that they leave alone, to this file")
    args = parser.parse_args()

    start, die = components(args.start)
    final, _ = components(args.final)
    added = [cell for name, cell in final.items() if name not in start]
    removed = [cell for name, cell in start.items() if name not in final]
    points = [[round(cell[1], 3), round(cell[2], 3)] for cell in added + removed]
    if args.nets:
        points += wire_points(args.final, set(Path(args.nets).read_text().split()))
    if not points:
        fail("the two layouts hold the same cells and no routed net is named")
    if args.layers:
        if not args.nets:
            fail("--layers needs --nets")
        names = set(Path(args.nets).read_text().split())
        changed = wire_layers(args.start, names) | wire_layers(args.final, names)
        stack = [f"{kind}{index}" for index in range(1, 10) for kind in ("M", "V")][:-1]
        held = [layer for layer in stack if layer not in changed]
        order = [layer for layer in stack if layer in changed]
        Path(args.layers).write_text(f"changed {' '.join(order)}\nheld {' '.join(held)}\n")
        print(f"eco area: wires of the routed nets on {' '.join(order)}, nothing on {' '.join(held)}")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    area = {"die": die, "added": len(added), "removed": len(removed), "points": points}
    Path(args.json).write_text(json.dumps(area) + "\n")
    print(f"eco area: {len(added)} cells added, {len(removed)} removed, between ({min(xs):.1f}, {min(ys):.1f}) and "
          f"({max(xs):.1f}, {max(ys):.1f}) um")


if __name__ == "__main__":
    main()
