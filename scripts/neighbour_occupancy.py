#!/usr/bin/env python3
"""Share of each routing layer's wire sides with a neighbour one or two tracks away, on a routed layout."""
import argparse
import bisect
import csv
import json
import sys
from collections import defaultdict

# Preferred direction and track distances in database units (1 nm) of the ASAP7 signal layers. M2's tracks
# come in groups with one wider step, so either step counts as the next track.
LAYERS = {
    "M1": ("vertical", [36], [72]),
    "M2": ("horizontal", [36, 45], [72, 81]),
    "M3": ("vertical", [36], [72]),
    "M4": ("horizontal", [48], [96]),
    "M5": ("vertical", [48], [96]),
    "M6": ("horizontal", [64], [128]),
    "M7": ("vertical", [64], [128]),
}


def fail(message):
    print(f"neighbour occupancy: {message}", file=sys.stderr)
    sys.exit(2)


def read_segments(path):
    lines = defaultdict(list)
    wires = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["net", "type", "layer", "x0", "y0", "x1", "y1"]:
            fail(f"{path}: unexpected header {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                x0, y0, x1, y1 = (int(row[key]) for key in ("x0", "y0", "x1", "y1"))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: unparsed row {row}")
            layer = row["layer"]
            if layer not in LAYERS:
                continue
            horizontal = LAYERS[layer][0] == "horizontal"
            if (y0 == y1) != horizontal:
                continue
            coordinate, low, high = (y0, min(x0, x1), max(x0, x1)) if horizontal else (x0, min(y0, y1), max(y0, y1))
            lines[(layer, coordinate)].append((low, high))
            if row["type"] in ("signal", "clock"):
                wires.append((layer, row["type"], coordinate, low, high, row["net"]))
    if not wires:
        fail(f"{path}: no signal or clock wire")
    return lines, wires


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [m[0] for m in merged], [m[1] for m in merged]


def covered(line, low, high):
    """Length of [low, high] covered by the merged intervals of one track line."""
    if line is None:
        return 0
    starts, ends = line
    total = 0
    index = max(bisect.bisect_right(starts, low) - 1, 0)
    while index < len(starts) and starts[index] < high:
        total += max(0, min(high, ends[index]) - max(low, starts[index]))
        index += 1
    return total


def side_cover(lines, layer, coordinate, low, high, distances):
    """Covered length on each side at the nearest of the given distances."""
    sides = []
    for sign in (1, -1):
        best = 0
        for distance in distances:
            best = max(best, covered(lines.get((layer, coordinate + sign * distance)), low, high))
        sides.append(best)
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("segments")
    parser.add_argument("--json", help="write the shares per layer and net type here")
    parser.add_argument("--nets", help="write each net's routed length and its share of sides one track from another "
                        "shape here, as CSV")
    args = parser.parse_args()

    raw, wires = read_segments(args.segments)
    lines = {key: merge(value) for key, value in raw.items()}
    totals = defaultdict(lambda: [0.0, 0.0, 0.0])
    per_net = defaultdict(lambda: [0.0, 0.0])
    for layer, kind, coordinate, low, high, net in wires:
        length = high - low
        if length <= 0:
            continue
        _, first, second = LAYERS[layer]
        near = side_cover(lines, layer, coordinate, low, high, first)
        next_near = side_cover(lines, layer, coordinate, low, high, second)
        for group in ((layer, "all"), (layer, kind)):
            entry = totals[group]
            entry[0] += 2 * length
            entry[1] += sum(near)
            entry[2] += sum(max(0, b - a) for a, b in zip(near, next_near))
        per_net[(net, kind)][0] += 2 * length
        per_net[(net, kind)][1] += sum(near)

    result = {}
    print(f"{'layer':6s} {'nets':7s} {'length_um':>10s} {'one_track':>9s} {'two_tracks':>10s} {'farther':>8s}")
    for layer in LAYERS:
        for kind in ("all", "signal", "clock"):
            if (layer, kind) not in totals:
                continue
            sides, near, second = totals[(layer, kind)]
            one = near / sides
            two = min(second / sides, 1 - one)
            result.setdefault(layer, {})[kind] = {"length_um": sides / 2000.0, "one_track": one, "two_tracks": two}
            print(f"{layer:6s} {kind:7s} {sides / 2000.0:10.0f} {one:9.3f} {two:10.3f} {1 - one - two:8.3f}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    if args.nets:
        with open(args.nets, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["net", "type", "length_um", "one_track"])
            for (net, kind), (sides, near) in sorted(per_net.items()):
                writer.writerow([net, kind, f"{sides / 2000.0:.3f}", f"{near / sides:.4f}"])


if __name__ == "__main__":
    main()
