#!/usr/bin/env python3
"""Routing layers of a bchd layout: signal pins and wires on M1 to M7, supply straps on M8 and M9."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

SIGNAL_LAYERS = {f"M{number}" for number in range(1, 8)}
STRAP_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
GRID_LAYERS = {f"M{number}" for number in range(1, 10)}
SUPPLY_USES = {"POWER", "GROUND"}
# Supply metal below M8 is allowed as rails and as the landing pads and fill of the via stacks, which the
# grid builder writes as pieces of about a micron.
PATCH_LIMIT = 2.0

NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
                "XTALK", "NONDEFAULTRULE", "SHIELDNET", "VOLTAGE"}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


def routing_layers(tech_lef):
    layers = []
    current = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and not line.startswith(" "):
            current = words[1]
        elif current and words[:3] == ["TYPE", "ROUTING", ";"] and current not in layers:
            layers.append(current)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == current:
            current = None
    if not layers:
        raise Unreadable(f"{tech_lef}: no routing layers")
    return layers


def lef_vias(tech_lef, metals):
    vias = {}
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            name = words[1]
            vias[name] = set()
        elif name and words[:1] == ["LAYER"] and words[1] in metals:
            vias[name].add(words[1])
        elif name and words == ["END", name]:
            name = None
    return vias


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        return None
    statements = [statement.split() for statement in match.group(2).split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{name}: {len(statements)} statements, the header says {match.group(1)}")
    return statements


def def_vias(statements, metals):
    vias = {}
    for words in statements or []:
        if words[0] != "-":
            raise Unreadable(f"VIAS: cannot read {' '.join(words[:6])}")
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word == "RECT" or word == "POLYGON":
                layers.add(words[index + 1])
        vias[words[1]] = layers & set(metals)
        if not vias[words[1]]:
            raise Unreadable(f"VIAS: no metal layers in via {words[1]}")
    return vias


def point(words, index):
    """Index after a point ( x y [extension] ), with the point."""
    if words[index] != "(":
        raise Unreadable(f"expected a point at '{' '.join(words[index:index + 4])}'")
    end = words.index(")", index)
    if end - index not in (3, 4):
        raise Unreadable(f"cannot read point {' '.join(words[index:end + 1])}")
    return end + 1, (words[index + 1], words[index + 2])


def length(start, end, units):
    x0, y0 = (int(value) for value in start)
    x1 = x0 if end[0] == "*" else int(end[0])
    y1 = y0 if end[1] == "*" else int(end[1])
    return (abs(x1 - x0) + abs(y1 - y0)) / units


def routes(words, index, special, vias, units):
    """Wiring from the layer after ROUTED (or the like) to the end of the statement or the next net option.
    Returns the index where it stopped and a list of (kind, layers, shape, length)."""
    found = []
    layer = None
    shape = None
    last = None

    def new_layer(position):
        nonlocal layer, shape, last
        layer = words[position]
        shape = None
        last = None
        position += 1
        if special:
            position += 1
        return position

    index = new_layer(index)
    while index < len(words):
        word = words[index]
        if word == "NEW":
            index = new_layer(index + 1)
        elif word == "(":
            index, spot = point(words, index)
            if last is not None:
                found.append(("wire", {layer}, shape, length(last, spot, units)))
                spot = (last[0] if spot[0] == "*" else spot[0], last[1] if spot[1] == "*" else spot[1])
            last = spot
        elif word == "+" and special and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[index + 1] == "SHAPE":
                shape = words[index + 2]
            index += 3
        elif word == "+":
            break
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise Unreadable(f"cannot read {' '.join(words[index:index + 7])}")
            x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
            found.append(("rect", {layer}, shape, max(abs(x1 - x0), abs(y1 - y0)) / units))
            index += 7
        elif word == "VIRTUAL":
            index, last = point(words, index + 1)
        elif word in vias:
            found.append(("via", vias[word], shape, 0.0))
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
            if index < len(words) and words[index] == "DO":
                index += 7
        else:
            raise Unreadable(f"unknown word '{word}' in wiring")
    return index, found


def nets(statements, special, vias, units):
    """Each net's use and wiring."""
    result = []
    for words in statements or []:
        if words[0] != "-":
            raise Unreadable(f"cannot read net statement {' '.join(words[:6])}")
        name = words[1]
        use = "SIGNAL"
        wiring = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "(":
                index = words.index(")", index) + 1
            elif word == "+":
                keyword = words[index + 1]
                if keyword in ROUTING or (special and keyword == "SHIELD"):
                    start = index + (3 if keyword == "SHIELD" else 2)
                    index, found = routes(words, start, special, vias, units)
                    wiring += found
                elif special and keyword in ("RECT", "POLYGON"):
                    layer = words[index + 2]
                    index += 3
                    corners = []
                    while index < len(words) and words[index] == "(":
                        index, spot = point(words, index)
                        corners.append([int(value) for value in spot])
                    if len(corners) < 2:
                        raise Unreadable(f"net {name}: cannot read + {keyword} {layer}")
                    span = max(max(corner[axis] for corner in corners) - min(corner[axis] for corner in corners)
                               for axis in (0, 1)) / units
                    wiring.append(("rect", {layer}, None, span))
                elif special and keyword == "VIA":
                    wiring.append(("via", vias.get(words[index + 2], {"unknown via"}), None, 0.0))
                    index += 3
                elif keyword in NET_KEYWORDS:
                    if keyword == "USE":
                        use = words[index + 2]
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise Unreadable(f"net {name}: unknown option + {keyword}")
            else:
                raise Unreadable(f"net {name}: unexpected '{word}'")
        result.append((name, use, wiring))
    return result


def pins(statements):
    result = []
    for words in statements or []:
        if words[0] != "-":
            raise Unreadable(f"cannot read pin statement {' '.join(words[:6])}")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = {words[index + 1] for index, word in enumerate(words) if word in ("LAYER", "POLYGON")}
        result.append((words[1], use, layers))
    return result


def listing(counter):
    return " ".join(f"{layer} {count}" for layer, count in sorted(counter.items(), key=lambda item: layer_key(item[0])))


def layer_key(name):
    match = re.fullmatch(r"M(\d+)", name)
    return (0, int(match.group(1))) if match else (1, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--setup", required=True, help="setup.json of the technology set-up")
    parser.add_argument("--routed", action="store_true", help="the layout must have its signal wires")
    arguments = parser.parse_args()

    failed = 0

    def report(name, ok, figure):
        nonlocal failed
        print(f"{name:<24} {'PASS' if ok else 'FAIL'}  {figure}")
        failed += not ok

    try:
        tech_lef = json.loads(Path(arguments.setup).read_text())["tech_lef"]
        metals = routing_layers(tech_lef)
        text = Path(arguments.layout).read_text()
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        vias = lef_vias(tech_lef, metals)
        vias.update(def_vias(section(text, "VIAS"), metals))
        pin_list = pins(section(text, "PINS"))
        signal_nets = nets(section(text, "NETS"), False, vias, units)
        special_nets = nets(section(text, "SPECIALNETS"), True, vias, units)
    except (Unreadable, OSError, KeyError, AttributeError, ValueError, IndexError) as error:
        print(f"routing layers           FAIL  cannot read the layout: {error}")
        sys.exit(1)
    if not pin_list or not signal_nets or not special_nets:
        print("routing layers           FAIL  the DEF lacks pins, nets or the supply grid")
        sys.exit(1)

    # Pins
    signal_pins = Counter()
    supply_pins = Counter()
    stray = []
    for name, use, layers in pin_list:
        allowed = STRAP_LAYERS if use in SUPPLY_USES else SIGNAL_LAYERS
        (supply_pins if use in SUPPLY_USES else signal_pins).update(layers)
        if not layers or layers - allowed:
            stray.append(f"{name} on {' '.join(sorted(layers)) or 'no layer'}")
    report("pin layers", not stray,
           "; ".join(stray[:5]) or f"signal pins on {listing(signal_pins)}, supply pins on {listing(supply_pins)}")

    # Signal wires, with special nets of signal use among them
    wires = Counter()
    via_count = Counter()
    stray = Counter()
    examples = []
    for name, use, wiring in signal_nets + [net for net in special_nets if net[1] not in SUPPLY_USES]:
        for kind, layers, _, _ in wiring:
            for layer in layers:
                (wires if kind != "via" else via_count)[layer] += 1
            if layers - SIGNAL_LAYERS:
                stray[" ".join(sorted(layers))] += 1
                if len(examples) < 3:
                    examples.append(f"{name} {kind} on {' '.join(sorted(layers))}")
    total = sum(wires.values())
    if stray:
        report("signal wires", False, f"pieces off M1 to M7: {sum(stray.values())} ({'; '.join(examples)})")
    elif total == 0:
        report("signal wires", not arguments.routed, "none, the layout is not routed")
    else:
        report("signal wires", True, f"{len(signal_nets)} nets, wire pieces {listing(wires)}, via ends {listing(via_count)}")

    # Supply: straps on M8 and M9, rails on M1 and M2, short pieces at the via stacks
    straps = Counter()
    rails = Counter()
    patches = Counter()
    stray = []
    for name, use, wiring in special_nets:
        if use not in SUPPLY_USES:
            continue
        for kind, layers, shape, span in wiring:
            if kind == "via":
                continue
            layer = next(iter(layers))
            if layer in STRAP_LAYERS and span > PATCH_LIMIT:
                straps[layer] += 1
            elif layer in RAIL_LAYERS and shape == "FOLLOWPIN":
                rails[layer] += 1
            elif span <= PATCH_LIMIT and layer in GRID_LAYERS:
                patches[layer] += 1
            else:
                stray.append(f"{name} {shape or kind} of {span:.1f} um on {layer}")
    report("supply straps", not stray and set(straps) == STRAP_LAYERS,
           "; ".join(stray[:3]) or f"straps {listing(straps)}, rails {listing(rails)}, "
           f"stack pieces up to {PATCH_LIMIT} um {listing(patches)}")

    print(f"routing layers: {'FAIL' if failed else 'PASS'} on {arguments.layout}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
