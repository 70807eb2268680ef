#!/usr/bin/env python3
"""Layer RC correlation of bchd: the flow's estimated net capacitance against OpenRCX."""

import argparse
import csv
import json
import math
import statistics
import sys
from pathlib import Path

LAYERS = [f"M{number}" for number in range(1, 10)]
COLUMNS = ["net", "type", "source", "pin_ff", "estimate_wire_ff", "placement_wire_ff", "extract_pin_ff",
           "extract_wire_ff"] + [f"{layer}_um" for layer in LAYERS]


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value) or value < 0:
        raise Unreadable(f"{where}: '{text}' is not a finite, non-negative number")
    return value


def read_nets(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    nets = []
    with handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(missing)}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if None in row or None in row.values():
                raise Unreadable(f"{where}: {len(reader.fieldnames)} fields expected")
            if row["source"] not in ("global_routing", "placement"):
                raise Unreadable(f"{where}: unknown estimate source '{row['source']}'")
            net = {"name": row["net"], "type": row["type"], "source": row["source"]}
            if "pins" in row:
                try:
                    net["pins"] = int(row["pins"])
                except ValueError:
                    raise Unreadable(f"{where}: pin count '{row['pins']}' is not a whole number") from None
            for column in COLUMNS[3:]:
                net[column] = number(row[column], f"{where} {column}")
            net["lengths"] = {layer: net[f"{layer}_um"] for layer in LAYERS}
            net["length"] = sum(net["lengths"].values())
            net["estimate"] = net["pin_ff"] + net["estimate_wire_ff"]
            net["placement"] = net["pin_ff"] + net["placement_wire_ff"]
            net["extract"] = net["extract_pin_ff"] + net["extract_wire_ff"]
            nets.append(net)
    if not nets:
        raise Unreadable(f"{path}: no nets")
    return nets


def layer_capacitance(path):
    try:
        values = json.loads(Path(path).read_text())["layer_rc"]
        return {layer: float(values[layer]["capacitance"]) for layer in LAYERS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no layer capacitance ({error})") from None


def read_neighbours(path):
    """{net: share of its routed sides with a shape one track away}, from scripts/neighbour_occupancy.py --nets."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    shares = {}
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["net", "type", "length_um", "one_track"]:
            raise Unreadable(f"{path}: unexpected header {reader.fieldnames}")
        for row in reader:
            share = number(row["one_track"], f"{path}:{reader.line_num} one_track")
            if share > 1:
                raise Unreadable(f"{path}:{reader.line_num}: share {share} above 1")
            shares[row["net"]] = share
    if not shares:
        raise Unreadable(f"{path}: no nets")
    return shares


def best_scale(ratios, tolerance):
    """Largest share of ratios that one common scale brings within the tolerance, and that scale."""
    events = []
    for value in ratios:
        events.append(((1 - tolerance) / value, 0))
        events.append(((1 + tolerance) / value, 1))
    events.sort()
    inside = best = 0
    scale = 1.0
    for position, end in events:
        if end:
            inside -= 1
        else:
            inside += 1
            if inside > best:
                best, scale = inside, position
    return best / len(ratios), scale


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def layer_means(nets, ratio):
    means = {}
    for layer in LAYERS:
        weight = sum(net["lengths"][layer] / net["length"] for net in nets)
        if weight > 0:
            total = sum(net["lengths"][layer] / net["length"] * ratio(net) for net in nets)
            means[layer] = total / weight
    return means


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(rows[index][column]))
        if abs(rows[pivot][column]) < 1e-12:
            raise ArithmeticError("singular fit")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for index in range(size):
            if index != column:
                factor = rows[index][column] / rows[column][column]
                rows[index] = [a - factor * b for a, b in zip(rows[index], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


def least_squares(rows, layers):
    """Least-squares weights of the layers, from (terms by layer, target) rows."""
    matrix = [[0.0] * len(layers) for _ in layers]
    vector = [0.0] * len(layers)
    for terms, target in rows:
        for row, layer in enumerate(layers):
            vector[row] += terms[layer] * target
            for column, other in enumerate(layers):
                matrix[row][column] += terms[layer] * terms[other]
    return dict(zip(layers, solve(matrix, vector)))


def layer_factors(nets, layers):
    """Factors on each layer's estimated wire capacitance that best fit the extraction, in relative error.

    The estimate's own split by layer is not in the CSV, so each net's estimated wire capacitance is split
    by the share of its routed length on each layer.
    """
    rows = []
    for net in nets:
        split = {layer: net["estimate_wire_ff"] * net["lengths"][layer] / net["length"] for layer in LAYERS}
        fixed = sum(split[layer] for layer in LAYERS if layer not in layers)
        rows.append(({layer: split[layer] / net["extract"] for layer in layers},
                     (net["extract"] - net["pin_ff"] - fixed) / net["extract"]))
    return least_squares(rows, layers)


def extracted_per_length(nets, layers, capacitance):
    """Extracted wire capacitance per routed um of each layer, fF/um."""
    rows = []
    for net in nets:
        fixed = sum(net["lengths"][layer] * capacitance[layer] for layer in LAYERS if layer not in layers)
        rows.append(({layer: net["lengths"][layer] for layer in layers}, net["extract_wire_ff"] - fixed))
    return least_squares(rows, layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", help="CSV written by flow/rc_correlation.tcl")
    parser.add_argument("--setup", help="setup.json of the technology set-up, for the layer capacitance")
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--layer-tolerance", type=float, default=0.05)
    parser.add_argument("--judged-layer-share", type=float, default=0.01,
                        help="least share of the compared routed length for a layer to be judged")
    parser.add_argument("--neighbours", help="CSV of scripts/neighbour_occupancy.py --nets on the same layout, "
                        "to split the nets by how many of their sides have a neighbour one track away")
    arguments = parser.parse_args()

    try:
        nets = read_nets(arguments.nets)
        capacitance = layer_capacitance(arguments.setup) if arguments.setup else None
        neighbours = read_neighbours(arguments.neighbours) if arguments.neighbours else None
    except Unreadable as error:
        print(f"rc: unreadable input, {error}")
        print("rc: FAIL")
        return 2

    long_nets = [net for net in nets if net["length"] > arguments.min_length]
    empty = [net["name"] for net in long_nets if net["extract_wire_ff"] <= 0 or net["estimate_wire_ff"] <= 0]
    if not long_nets or empty:
        print(f"rc: unreadable input, {len(long_nets)} nets over {arguments.min_length:g} um, "
              f"{len(empty)} of them without wire capacitance ({', '.join(empty[:3])})")
        print("rc: FAIL")
        return 2
    sources = sorted({net["source"] for net in nets})

    # Every net together
    def ratio(net):
        return net["estimate"] / net["extract"]

    ratios = [ratio(net) for net in long_nets]
    within = sum(abs(value - 1) <= arguments.tolerance for value in ratios) / len(ratios)
    wire_ratios = [net["estimate_wire_ff"] / net["extract_wire_ff"] for net in long_nets]
    wire_within = sum(abs(value - 1) <= arguments.tolerance for value in wire_ratios) / len(wire_ratios)
    placement = [net["placement"] / net["extract"] for net in long_nets]
    placement_within = sum(abs(value - 1) <= arguments.tolerance for value in placement) / len(placement)
    clocks = sum(net["type"] == "clock" for net in long_nets)
    print(f"rc: {len(nets)} nets, {len(long_nets)} over {arguments.min_length:g} um ({clocks} clock), "
          f"estimate from {', '.join(sources)}")
    print(f"rc: total capacitance within {arguments.tolerance:.0%}: {within:.1%} of nets "
          f"(target {arguments.share:.0%}), estimate over extraction median {statistics.median(ratios):.3f}, "
          f"5% {percentile(ratios, 0.05):.3f}, 95% {percentile(ratios, 0.95):.3f}")
    print(f"rc: wire capacitance alone within {arguments.tolerance:.0%}: {wire_within:.1%}, "
          f"median {statistics.median(wire_ratios):.3f}")
    print(f"rc: placement estimate within {arguments.tolerance:.0%}: {placement_within:.1%}, "
          f"median {statistics.median(placement):.3f} (not judged)")

    print(f"rc: compared nets: {sum(net['length'] for net in long_nets) / 1000:.1f} mm of wire, "
          f"{sum(net['pin_ff'] for net in long_nets) / 1000:.1f} pF of pin load, "
          f"{sum(net['estimate_wire_ff'] for net in long_nets) / 1000:.1f} pF estimated and "
          f"{sum(net['extract_wire_ff'] for net in long_nets) / 1000:.1f} pF extracted wire capacitance")
    share, scale = best_scale(ratios, arguments.tolerance)
    print(f"rc: one common scale of {scale:.3f} on every estimate would bring {share:.1%} within "
          f"{arguments.tolerance:.0%} (a prediction on this layout, not a run)")

    # By kind of net
    groups = []
    if all("pins" in net for net in long_nets):
        for name, low, high in (("signal, 2 pins", 2, 2), ("signal, 3 or 4 pins", 3, 4), ("signal, 5 to 8 pins", 5, 8),
                                ("signal, 9 to 19 pins", 9, 19), ("signal, 20 pins or more", 20, math.inf)):
            groups.append((name, [net for net in long_nets if net["type"] != "clock" and low <= net["pins"] <= high]))
    groups.append(("clock", [net for net in long_nets if net["type"] == "clock"]))
    if neighbours is not None:
        unmatched = [net["name"] for net in long_nets if net["name"] not in neighbours]
        if unmatched:
            print(f"rc: unreadable input, {len(unmatched)} compared nets have no neighbour share "
                  f"({', '.join(unmatched[:3])})")
            print("rc: FAIL")
            return 2
        groups.append(("one track from a neighbour on under 1/5 of the sides",
                       [net for net in long_nets if neighbours[net["name"]] < 0.2]))
        groups.append(("one track from a neighbour on 1/5 of the sides or more",
                       [net for net in long_nets if neighbours[net["name"]] >= 0.2]))
    print(f"rc: {'nets':<56}{'count':>7}{'median':>8}{'within':>8}")
    for name, members in groups:
        if not members:
            print(f"rc: {name:<56}{0:>7}{'-':>8}{'-':>8}")
            continue
        values = [ratio(net) for net in members]
        print(f"rc: {name:<56}{len(members):>7}{statistics.median(values):>8.3f}"
              f"{sum(abs(value - 1) <= arguments.tolerance for value in values) / len(values):>8.1%}")

    # By layer
    means = layer_means(long_nets, ratio)
    lengths = {layer: sum(net["lengths"][layer] for net in long_nets) for layer in LAYERS}
    total_length = sum(lengths.values())
    dominant = {}
    for net in long_nets:
        layer = max(LAYERS, key=lambda name: net["lengths"][name])
        dominant.setdefault(layer, []).append(ratio(net))
    judged = [layer for layer in means if lengths[layer] / total_length >= arguments.judged_layer_share]
    print(f"rc: {'layer':<6}{'length um':>11}{'share':>8}{'nets':>7}{'by share':>10}{'dominant':>10}  verdict")
    failed_layers = []
    for layer, mean in means.items():
        by_dominant = f"{statistics.mean(dominant[layer]):.3f}" if layer in dominant else "-"
        if layer not in judged:
            verdict = "not judged"
        elif abs(mean - 1) <= arguments.layer_tolerance:
            verdict = "ok"
        else:
            verdict = "off"
            failed_layers.append(layer)
        print(f"rc: {layer:<6}{lengths[layer]:>11.0f}{lengths[layer] / total_length:>8.1%}"
              f"{len(dominant.get(layer, [])):>7}{mean:>10.3f}{by_dominant:>10}  {verdict}")

    # Where the difference comes from, and what would close it
    if capacitance:
        routed = sum(sum(net["lengths"][layer] * capacitance[layer] for layer in LAYERS) for net in long_nets)
        estimated = sum(net["estimate_wire_ff"] for net in long_nets)
        extracted = sum(net["extract_wire_ff"] for net in long_nets)
        print(f"rc: wire capacitance over routed length times the set-up's layer capacitance: "
              f"estimate {estimated / routed:.3f}, extraction {extracted / routed:.3f}")
        try:
            factors = layer_factors(long_nets, judged)
            per_length = extracted_per_length(long_nets, judged, capacitance)
        except ArithmeticError:
            print("rc: no layer fit, the judged layers are not independent")
        else:
            def fitted(net):
                wire = sum(net["estimate_wire_ff"] * net["lengths"][layer] / net["length"] * factors.get(layer, 1.0)
                           for layer in LAYERS)
                return (net["pin_ff"] + wire) / net["extract"]

            fitted_within = sum(abs(fitted(net) - 1) <= arguments.tolerance for net in long_nets) / len(long_nets)
            fitted_means = layer_means(long_nets, fitted)
            print(f"rc: {'layer':<6}{'set-up':>9}{'OpenRCX':>9}{'factor':>8}{'fitted':>9}{'mean':>7}  (fF/um, fit)")
            for layer in judged:
                print(f"rc: {layer:<6}{capacitance[layer]:>9.4f}{per_length[layer]:>9.4f}{factors[layer]:>8.3f}"
                      f"{capacitance[layer] * factors[layer]:>9.4f}{fitted_means[layer]:>7.3f}")
            print(f"rc: with the fitted capacitance, {fitted_within:.1%} of nets would be within "
                  f"{arguments.tolerance:.0%} (a prediction on this layout, not a run)")

    passed = within >= arguments.share and not failed_layers
    print(f"rc: nets within {arguments.tolerance:.0%} {within:.1%} against {arguments.share:.0%}: "
          f"{'PASS' if within >= arguments.share else 'FAIL'}")
    print(f"rc: layer means within {arguments.layer_tolerance:.0%}: "
          f"{'PASS' if not failed_layers else 'FAIL on ' + ', '.join(failed_layers)}")
    print(f"rc: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
