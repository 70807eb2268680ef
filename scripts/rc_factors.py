#!/usr/bin/env python3
"""Where the estimate of bchd's net capacitance departs from OpenRCX: global-route usage against routed
neighbours, and the split of each net's error into a length-and-layer factor and a per-length factor."""

import argparse
import csv
import math
import statistics
import sys

from rc_correlation import Unreadable, least_squares, number, percentile, read_neighbours, read_nets

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ROUTE_LAYERS = ["M1"] + SIGNAL_LAYERS
DIRECTIONS = {"horizontal": ["M2", "M4", "M6"], "vertical": ["M3", "M5", "M7"]}
USAGE_BANDS = [(0.0, 0.3), (0.3, 0.45), (0.45, 0.6), (0.6, 0.75), (0.75, 10.0)]
NEIGHBOUR_BANDS = [(0.0, 0.2), (0.2, 0.3), (0.3, 0.4), (0.4, 0.5), (0.5, 1.01)]
PIN_BANDS = [(2, 2), (3, 4), (5, 8), (9, 19), (20, 10**9)]


def read_guides(path):
    """{net: {layer: [usage, capacity, gcells]}} over the gcells under the net's guides."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    usage = {}
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["net", "layer", "guides", "gcells", "extent_um", "usage", "capacity"]:
            raise Unreadable(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            layers = usage.setdefault(row["net"], {})
            layers[row["layer"]] = [number(row["usage"], where), number(row["capacity"], where),
                                    number(row["gcells"], where)]
    if not usage:
        raise Unreadable(f"{path}: no guides")
    return usage


def read_wire_length(path):
    """{net: {"grt"|"drt": (vias, {layer: um})}} from report_wire_length -verbose -file."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    lengths = {}
    with handle:
        header = handle.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_wl")}
        for number_, line in enumerate(handle, start=2):
            words = line.split()
            if not words:
                continue
            if words[0] not in ("grt:", "drt:") or len(words) != len(header):
                raise Unreadable(f"{path}:{number_}: unparsed line: {line.strip()}")
            values = {layer: number(words[columns[layer]], f"{path}:{number_}") for layer in ROUTE_LAYERS}
            vias = number(words[4], f"{path}:{number_}")
            lengths.setdefault(words[1], {})[words[0][:-1]] = (vias, values)
    if not lengths:
        raise Unreadable(f"{path}: no nets")
    return lengths


def ranks(values):
    order = sorted(range(len(values)), key=lambda index: values[index])
    result = [0.0] * len(values)
    for rank, index in enumerate(order):
        result[index] = float(rank)
    return result


def spearman(first, second):
    return statistics.correlation(ranks(first), ranks(second))


def within(values, tolerance):
    return sum(abs(value - 1) <= tolerance for value in values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", help="nets.csv of flow/rc_correlation.tcl")
    parser.add_argument("--neighbours", required=True, help="nets.csv of scripts/neighbour_occupancy.py")
    parser.add_argument("--guides", required=True, help="guides.csv of flow/rc_factors.tcl")
    parser.add_argument("--wire-length", required=True, help="wire_length.txt of flow/rc_factors.tcl")
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--tolerance", type=float, default=0.10)
    args = parser.parse_args()

    try:
        nets = read_nets(args.nets)
        neighbours = read_neighbours(args.neighbours)
        guides = read_guides(args.guides)
        lengths = read_wire_length(args.wire_length)
    except Unreadable as error:
        print(f"rc factors: {error}")
        return 2

    compared = [net for net in nets if net["length"] > args.min_length]
    absent = [net["name"] for net in compared
              if net["name"] not in neighbours or net["name"] not in guides or set(lengths.get(net["name"], {}))
              != {"grt", "drt"}]
    if absent:
        print(f"rc factors: {len(absent)} compared nets lack a neighbour share, guides or lengths, "
              f"first {absent[0]}")
        return 2
    tolerance = args.tolerance
    for net in compared:
        used = sum(guides[net["name"]].get(layer, [0, 0, 0])[0] for layer in SIGNAL_LAYERS)
        room = sum(guides[net["name"]].get(layer, [0, 0, 0])[1] for layer in SIGNAL_LAYERS)
        net["usage"] = used / room if room else 0.0
        net["one_track"] = neighbours[net["name"]]
        net["ratio"] = net["estimate"] / net["extract"]
        net["global_vias"], net["global"] = lengths[net["name"]]["grt"]
        net["routed_vias"], net["routed"] = lengths[net["name"]]["drt"]
    print(f"rc factors: {len(compared)} nets over {args.min_length:g} um, "
          f"{within([net['ratio'] for net in compared], tolerance):.1%} within {tolerance:.0%}")

    # Global-route usage against the routed neighbours
    usage = [net["usage"] for net in compared]
    shares = [net["one_track"] for net in compared]
    print(f"rc factors: usage over capacity along the guides (M2 to M7) against the routed share of sides one "
          f"track from a neighbour: Pearson {statistics.correlation(usage, shares):.3f}, "
          f"Spearman {spearman(usage, shares):.3f}")
    print("rc factors: usage band     nets  one-track median  within  median ratio")
    for low, high in USAGE_BANDS:
        band = [net for net in compared if low <= net["usage"] < high]
        if band:
            print(f"rc factors: {low:4.2f} to {min(high, 9.99):4.2f}  {len(band):6d}  "
                  f"{statistics.median(net['one_track'] for net in band):16.3f}  "
                  f"{within([net['ratio'] for net in band], tolerance):6.1%}  "
                  f"{statistics.median(net['ratio'] for net in band):12.3f}")
    print("rc factors: one-track band nets  usage median      within  median ratio")
    for low, high in NEIGHBOUR_BANDS:
        band = [net for net in compared if low <= net["one_track"] < high]
        if band:
            print(f"rc factors: {low:4.2f} to {min(high, 1):4.2f}  {len(band):6d}  "
                  f"{statistics.median(net['usage'] for net in band):16.3f}  "
                  f"{within([net['ratio'] for net in band], tolerance):6.1%}  "
                  f"{statistics.median(net['ratio'] for net in band):12.3f}")

    # OpenRCX's own capacitance per routed um of each layer and per via, the yardstick of both factors
    signals = [net for net in compared if net["type"] == "signal"]
    terms = SIGNAL_LAYERS + ["via"]
    rows = [({**net["routed"], "via": net["routed_vias"]}, net["extract_wire_ff"]) for net in signals]
    per_length = least_squares(rows, terms)
    per_length["M1"] = per_length["M2"]
    print("rc factors: OpenRCX per routed um, fF: " + ", ".join(f"{layer} {per_length[layer]:.4f}"
                                                              for layer in SIGNAL_LAYERS)
          + f", per via {per_length['via']:.4f}")

    # Length-and-layer factor: the same per-um values on the global route's and the detailed route's
    # wires. The estimate takes its own, shorter path inside the guides, so both factors are divided by
    # their medians, and what is left is each net's departure from the common offset.
    def priced(wires, vias):
        return sum(wires[layer] * per_length[layer] for layer in ROUTE_LAYERS) + vias * per_length["via"]

    for net in compared:
        global_price = priced(net["global"], net["global_vias"])
        routed_price = priced(net["routed"], net["routed_vias"])
        on_routed = net["estimate_wire_ff"] * routed_price / global_price if global_price > 0 else 0.0
        net["length_factor"] = net["estimate"] / (net["pin_ff"] + on_routed)
        net["length_only"] = net["estimate"] / (net["pin_ff"] + net["estimate_wire_ff"]
                                                * sum(net["routed"].values()) / sum(net["global"].values()))
        net["layer_only"] = net["length_factor"] / net["length_only"]
    for key in ("length_factor", "length_only", "layer_only"):
        middle = statistics.median(net[key] for net in compared)
        for net in compared:
            net[key + "_normal"] = net[key] / middle
        print(f"rc factors: {key.replace('_', ' ')} median {middle:.3f}")
    for net in compared:
        net["per_length_factor_normal"] = net["ratio"] / net["length_factor"]
    middle = statistics.median(net["per_length_factor_normal"] for net in compared)
    print(f"rc factors: per-length factor median {middle:.3f}")
    for net in compared:
        net["per_length_factor_normal"] /= middle

    misses = [net for net in compared if abs(net["ratio"] - 1) > tolerance]
    over = {key: [abs(net[key + "_normal"] - 1) > tolerance for net in misses]
            for key in ("length_factor", "per_length_factor")}
    both = sum(a and b for a, b in zip(over["length_factor"], over["per_length_factor"]))
    neither = sum(not a and not b for a, b in zip(over["length_factor"], over["per_length_factor"]))
    print(f"rc factors: alone, the length-and-layer factor leaves "
          f"{within([net['length_factor_normal'] for net in compared], tolerance):.1%} within, the per-length "
          f"factor {within([net['per_length_factor_normal'] for net in compared], tolerance):.1%}; the length "
          f"by itself {within([net['length_only_normal'] for net in compared], tolerance):.1%}, the layer "
          f"assignment by itself {within([net['layer_only_normal'] for net in compared], tolerance):.1%}")
    print(f"rc factors: of {len(misses)} misses, {sum(over['length_factor']) / len(misses):.1%} miss on the "
          f"length-and-layer factor alone, {sum(over['per_length_factor']) / len(misses):.1%} on the per-length "
          f"factor alone, {both / len(misses):.1%} on both and {neither / len(misses):.1%} on neither")
    logs = [(math.log(net["length_factor"]), math.log(net["ratio"] / net["length_factor"])) for net in compared]
    print(f"rc factors: correlation of the two factors' logarithms "
          f"{statistics.correlation([a for a, _ in logs], [b for _, b in logs]):.3f}")

    # Where the detailed router puts the global route's wire, by direction
    same = [sum(min(net["global"][layer], net["routed"][layer]) for layer in SIGNAL_LAYERS)
            / sum(net["routed"].values()) for net in compared]
    print(f"rc factors: routed wire on the layers that the global route gave the net: median "
          f"{statistics.median(same):.1%}, mean {statistics.mean(same):.1%}")
    for direction, layers in DIRECTIONS.items():
        moved = {(a, b): 0.0 for a in layers for b in layers}
        for net in compared:
            kept = {layer: min(net["global"][layer], net["routed"][layer]) for layer in layers}
            excess = {layer: net["global"][layer] - kept[layer] for layer in layers}
            deficit = {layer: net["routed"][layer] - kept[layer] for layer in layers}
            short = sum(deficit.values())
            for layer in layers:
                moved[(layer, layer)] += kept[layer]
                if excess[layer] > 0 and short > 0:
                    for other in layers:
                        moved[(layer, other)] += excess[layer] * deficit[other] / short
        print(f"rc factors: {direction} wire, um, global-route layer (rows) to routed layer: "
              + "; ".join(f"{a} " + " ".join(f"{moved[(a, b)]:.0f}" for b in layers) for a in layers))

    print("rc factors: pins     nets  within  length-and-layer alone  per-length alone  same layer")
    for low, high in PIN_BANDS:
        band = [(net, share) for net, share in zip(compared, same)
                if net["type"] == "signal" and low <= net.get("pins", 0) <= high]
        if band:
            label = f"{low}" if low == high else (f"{low} to {high}" if high < 10**9 else f"{low} or more")
            print(f"rc factors: {label:10s} {len(band):5d}  {within([n['ratio'] for n, _ in band], tolerance):6.1%}  "
                  f"{within([n['length_factor_normal'] for n, _ in band], tolerance):22.1%}  "
                  f"{within([n['per_length_factor_normal'] for n, _ in band], tolerance):16.1%}  "
                  f"{statistics.median(s for _, s in band):10.1%}")
    print(f"rc factors: 5% and 95% of the length-and-layer factor "
          f"{percentile([n['length_factor_normal'] for n in compared], 0.05):.3f}, "
          f"{percentile([n['length_factor_normal'] for n in compared], 0.95):.3f}; of the per-length factor "
          f"{percentile([n['per_length_factor_normal'] for n in compared], 0.05):.3f}, "
          f"{percentile([n['per_length_factor_normal'] for n in compared], 0.95):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
