#!/usr/bin/env python3
"""Holds the placed bchd to its floorplan and scan targets."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Interfaces and the edge each one belongs on
PIN_SIDES = [
    (r"s_axis_.*", "west"),
    (r"scan_in\[\d+\]", "west"),
    (r"scan_en", "west"),
    (r"test_mode", "west"),
    (r"m_axis_.*", "east"),
    (r"scan_out\[\d+\]", "east"),
    (r"s_axil_.*", "north"),
    (r"irq", "north"),
    (r"clk", "north"),
    (r"rst_n", "north"),
]
SLOT_MACRO = "fakeram7_256x34"
LIST_MACRO = "fakeram7_64x28"
M4_PITCH = 0.048
CLOCK_PORTS = {"clk", "s_axil_aclk"}
SPARE_PREFIX = "spare_"
# Cells that pass a clock or a scan signal on unchanged, with their input pin, and whether they invert
PASS_CELLS = [(r"BUF.*|HB\d.*", "A", False), (r"INV.*|CKINV.*", "A", True), (r"ICG.*", "CLK", False)]


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.units for value in die]
        self.rows = []
        site_width = None
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
            site_width = step_x
            self.rows.append((x, y, count_x, count_y, step_x))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)((?: \+ (?!PLACED|FIXED|FIRM|COVER|UNPLACED)\w+(?: \w+)?)*)"
                                 r"(?: \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?)? ;", section):
            name, master, _, status, x, y, orient = match.groups()
            position = (int(x) / self.units, int(y) / self.units) if x is not None else None
            self.components[unescape(name)] = {"master": master, "status": status, "at": position, "orient": orient}
        self.pins = {}
        section = self.section(text, "PINS")
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = unescape(block.split()[0])
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            use = re.search(r"\+ USE (\w+)", block)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "layers": sorted(set(re.findall(r"\+ LAYER (\S+)", block))),
                "at": (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.blockages = []
        section = self.section(text, "BLOCKAGES")
        for match in re.finditer(r"- PLACEMENT( \+ SOFT)?(?: \+ \w+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            soft = bool(match.group(1))
            box = [int(value) / self.units for value in match.groups()[1:]]
            self.blockages.append((soft, box))
        self.nets = {}
        section = self.section(text, "NETS")
        for block in section.split(";"):
            match = re.match(r"\s*- (\S+)", block)
            if not match:
                continue
            name = unescape(match.group(1))
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
        self.special = self.section(text, "SPECIALNETS")

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def core(self):
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] * row[4] for row in self.rows)
        row_height = min(b[1] - a[1] for a, b in zip(sorted(self.rows, key=lambda r: r[1]), sorted(self.rows, key=lambda r: r[1])[1:]) if b[1] > a[1])
        y1 = max(row[1] for row in self.rows) + row_height
        return [value / self.units for value in (x0, y0, x1, y1)]


def lef_cells(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                cells[macro]["pins"][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set (\w+) (.+?)\s*$", line)
        if match:
            value = match.group(2).strip("{}").split()
            settings[match.group(1)] = value[0] if len(value) == 1 else value
    return settings


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "in": words[3], "out": words[4],
                           "count": int(words[5]), "flops": []})
        else:
            chains[-1]["flops"].append(words[0])
    return chains


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1


def macro_boxes(design, cells):
    boxes = {}
    for name, component in design.components.items():
        master = component["master"]
        if master in (SLOT_MACRO, LIST_MACRO):
            width, height = cells[master]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["at"]
            boxes[name] = [round(value, 4) for value in (x, y, x + width, y + height)]
    return boxes


def narrow_gaps(boxes, core, limit):
    """Gaps under the limit beside each macro, to the nearest macro or core edge."""
    gaps = []
    for name, (x0, y0, x1, y1) in boxes.items():
        left, right, below, above = core[0], core[2], core[1], core[3]
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other == name:
                continue
            if oy0 < y1 and oy1 > y0:
                if ox1 <= x0:
                    left = max(left, ox1)
                if ox0 >= x1:
                    right = min(right, ox0)
            if ox0 < x1 and ox1 > x0:
                if oy1 <= y0:
                    below = max(below, oy1)
                if oy0 >= y1:
                    above = min(above, oy0)
        for gap, box in ((x0 - left, [left, y0, x0, y1]), (right - x1, [x1, y0, right, y1]),
                         (y0 - below, [x0, below, x1, y0]), (above - y1, [x0, y1, x1, above])):
            if 1e-3 < gap < limit:
                gaps.append((name, box))
    return gaps


def trace_clock(design, cells, drivers, net, depth=0):
    """The clock port that a clock pin's net comes from, through buffers, inverters and clock gates."""
    if net in design.pins:
        return net
    if depth > 64 or net not in drivers:
        return None
    inst, pin = drivers[net]
    master = design.components[inst]["master"]
    for pattern, input_pin, _ in PASS_CELLS:
        if re.fullmatch(pattern, master):
            source = design.net_of.get((inst, input_pin))
            return trace_clock(design, cells, drivers, source, depth + 1) if source else None
    return None


def next_scan_pins(design, loads, net, seen=None, inverted=False, depth=0):
    """SI pins and scan_out ports that a net reaches through buffers and inverters, with their inversion."""
    found = []
    if depth > 64:
        return found
    for inst, pin in loads.get(net, []):
        if inst == "PIN":
            found.append((pin, inverted))
            continue
        master = design.components[inst]["master"]
        if pin == "SI":
            found.append((inst, inverted))
            continue
        for pattern, input_pin, inverts in PASS_CELLS[:2]:
            if re.fullmatch(pattern, master) and pin == input_pin:
                out = design.net_of.get((inst, "Y"))
                if out:
                    found += next_scan_pins(design, loads, out, seen, inverted ^ inverts, depth + 1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--scan-def", required=True, help="DEF after the scan swap, before any repair")
    parser.add_argument("--setup", required=True, help="setup.json of the technology set-up")
    parser.add_argument("--settings", required=True, nargs="+", help="flow settings and the level's (Tcl)")
    parser.add_argument("--chains", required=True, help="scan chain list")
    arguments = parser.parse_args()

    setup = json.load(open(arguments.setup))
    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    cells = lef_cells(setup["cell_lefs"] + setup["macro_lefs"])
    design = Def(arguments.placed)
    floorplan = Def(arguments.scan_def)
    checks = Checks()

    for master in {component["master"] for component in design.components.values()} - set(cells):
        sys.exit(f"cell {master} of the DEF has no LEF view in the set-up")

    # Utilization at the floorplan: cells with scan and macros over the core, taps left out
    core = floorplan.core()
    area = 0.0
    for component in floorplan.components.values():
        if component["master"].startswith("TAPCELL"):
            continue
        width, height = cells[component["master"]]["size"]
        area += width * height
    target = float(settings["core_utilization"])
    utilization = area / box_area(core)
    spare_area = sum(cells[component["master"]]["size"][0] * cells[component["master"]]["size"][1]
                     for name, component in design.components.items() if name.startswith(SPARE_PREFIX))
    checks.report("utilization at the floorplan", abs(utilization - target) <= 0.01,
                  f"{100 * utilization:.2f}% of {box_area(core):.1f} um2 without spares, target {100 * target:.0f}% "
                  f"within a point; {100 * (area + spare_area) / box_area(core):.2f}% with {spare_area:.1f} um2 of spares")

    # Core outline
    core = design.core()
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    target = float(settings["core_aspect"])
    checks.report("core aspect", abs(aspect / target - 1) <= 0.02,
                  f"{width:.2f} x {height:.2f} um, {aspect:.3f}, target {target} within 2%")

    # Macros: inside the core and on their planned orientations
    boxes = macro_boxes(design, cells)
    slots = sorted((box[0], name) for name, box in boxes.items() if design.components[name]["master"] == SLOT_MACRO)
    lists = [name for name, box in boxes.items() if design.components[name]["master"] == LIST_MACRO]
    checks.report("macro count", len(slots) == 8 and len(lists) == 1, f"{len(slots)} slot and {len(lists)} list memories")
    outside = [name for name, box in boxes.items() if not covers(core, box)]
    checks.report("macros inside the core", not outside, ", ".join(outside) or f"all {len(boxes)}")
    unfixed = [name for name in boxes if design.components[name]["status"] not in ("FIXED", "FIRM", "COVER")]
    checks.report("macros fixed", not unfixed, ", ".join(unfixed) or "all")
    orients = [design.components[name]["orient"] for _, name in slots]
    planned = ["FN", "N"] * 4
    checks.report("slot macro pairs", orients == planned, f"west to east {' '.join(orients)}, planned {' '.join(planned)}")
    channel = float(settings["channel_width"])
    channels = [boxes[slots[2 * pair + 1][1]][0] - boxes[slots[2 * pair][1]][2] for pair in range(len(slots) // 2)]
    checks.report("pair channels", all(abs(gap - channel) < 0.5 for gap in channels),
                  " ".join(f"{gap:.2f}" for gap in channels) + f" um, planned {channel}")
    # The macros sit on the M4 track grid so the router reaches their pins, up to one M4 pitch above the core edge.
    bottoms = {round(boxes[name][1], 3) for _, name in slots}
    lifted = all(0 <= bottom - core[1] < M4_PITCH for bottom in bottoms)
    checks.report("slot bank on the south edge", len(bottoms) == 1 and lifted,
                  f"bottom edges at {sorted(bottoms)}, core at {core[1]:.3f}")
    bank_middle = (boxes[slots[0][1]][0] + boxes[slots[-1][1]][2]) / 2
    core_middle = (core[0] + core[2]) / 2
    checks.report("slot bank centred", abs(bank_middle - core_middle) < 1.0, f"bank middle {bank_middle:.2f}, core middle {core_middle:.2f}")
    if lists:
        box = boxes[lists[0]]
        west = box[0] - core[0] < (core[2] - core[0]) / 3
        checks.report("erasure-list memory", west and design.components[lists[0]]["orient"] == "FN",
                      f"at x {box[0]:.2f}, orientation {design.components[lists[0]]['orient']}, planned west column, FN")

    # Keep-outs over every gap under the limit beside a macro, and no cell inside one
    limit = float(settings["narrow_gap"])
    gaps = narrow_gaps(boxes, core, limit)
    hard = [box for soft, box in design.blockages if not soft]
    missing = [f"{name} {[round(value, 2) for value in gap]}" for name, gap in gaps if not any(covers(block, gap) for block in hard)]
    checks.report("keep-outs over narrow gaps", not missing, "; ".join(missing) or f"{len(gaps)} gaps, each covered")
    intruders = []
    for name, component in design.components.items():
        if component["master"] in (SLOT_MACRO, LIST_MACRO) or component["at"] is None:
            continue
        width, height = cells[component["master"]]["size"]
        x, y = component["at"]
        cell = [x, y, x + width, y + height]
        for _, gap in gaps:
            if overlaps(cell, gap):
                intruders.append(name)
    checks.report("narrow gaps empty", not intruders, ", ".join(intruders[:10]) or "no cell in any")
    soft = [box for is_soft, box in design.blockages if is_soft]
    checks.report("channel mouths kept clear", len(soft) >= len(channels), f"{len(soft)} soft blockages for {len(channels)} channels")

    # Pin sides per interface, clk at the middle of the north edge
    x0, y0, x1, y1 = design.die
    wrong = []
    unplaced = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        side = min((abs(x - x0), "west"), (abs(x - x1), "east"), (abs(y - y0), "south"), (abs(y - y1), "north"))[1]
        expected = next((edge for pattern, edge in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} (no interface)")
        elif side != expected:
            wrong.append(f"{name} on {side}, planned {expected}")
    checks.report("pins placed", not unplaced, ", ".join(unplaced) or f"{len(design.pins)} pins")
    checks.report("pin sides", not wrong, "; ".join(wrong[:10]) or "every interface on its planned edge")
    clock_x = design.pins["clk"]["at"][0] if design.pins.get("clk", {}).get("at") else None
    middle = (x0 + x1) / 2
    checks.report("clk at the middle of the north edge", clock_x is not None and abs(clock_x - middle) <= 0.05 * (x1 - x0),
                  f"x {clock_x}, middle {middle:.2f}")

    # Routing layers: signals M1 to M7, supply straps and pins on M8 and M9
    signal = settings["signal_layers"]
    supply = settings["supply_layers"]
    numbers = [int(layer[1:]) for layer in signal]
    checks.report("signal layers", 1 <= min(numbers) and max(numbers) <= 7, f"{signal[0]} to {signal[1]}")
    checks.report("supply layers", sorted(supply) == ["M8", "M9"], " ".join(supply))
    pin_layers = {layer for pin in design.pins.values() if pin["use"] == "SIGNAL" for layer in pin["layers"]}
    checks.report("signal pin layers", all(1 <= int(layer[1:]) <= 7 for layer in pin_layers), " ".join(sorted(pin_layers)))
    supply_pin_layers = {layer for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    checks.report("supply pin layers", supply_pin_layers == {settings["supply_pin_layer"]}, " ".join(sorted(supply_pin_layers)))
    stripes = set()
    rails = set()
    for layer, width, shape, x0, y0, x1, y1 in re.findall(
            r"(M\d) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", design.special):
        length = max(abs(int(x0) - int(x1 if x1 != "*" else x0)), abs(int(y0) - int(y1 if y1 != "*" else y0)))
        if length > 5 * design.units:
            (stripes if shape == "STRIPE" else rails).add(layer)
    checks.report("supply straps", stripes == {"M8", "M9"} and rails == {"M1", "M2"},
                  f"straps on {' '.join(sorted(stripes))}, rails on {' '.join(sorted(rails))}")

    # Cell flavours: SLVT under its cap
    standard = [component["master"] for component in design.components.values() if component["master"] not in (SLOT_MACRO, LIST_MACRO)]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    cap = float(setup["slvt_cap_pct"])
    checks.report("SLVT share", 100.0 * slvt / len(standard) <= cap, f"{slvt} of {len(standard)} instances, cap {cap:.0f}%")

    # Scan: every flop a scan flop, in exactly one of the chains, each chain on one clock, stitched in the DEF
    design.net_of = {}
    drivers = {}
    loads = defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            design.net_of[(inst, pin)] = net
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
                continue
            direction = cells[design.components[inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    plain = [name for name, component in design.components.items() if re.match(r"DFF|DHL|DLL", component["master"])]
    checks.report("no flop without scan", not plain, ", ".join(plain[:10]) or "every flop is a scan flop")
    scan_flops = {name for name, component in design.components.items()
                  if component["master"].startswith("SDFH") and not name.startswith(SPARE_PREFIX)}
    spare_flops = {name for name, component in design.components.items()
                   if component["master"].startswith("SDFH") and name.startswith(SPARE_PREFIX)}
    chains = read_chains(arguments.chains)
    checks.report("chain count", len(chains) == int(settings["scan_chains"]), f"{len(chains)} chains")
    listed = defaultdict(int)
    for chain in chains:
        for flop in chain["flops"]:
            listed[flop] += 1
    twice = [flop for flop, count in listed.items() if count > 1]
    missing = sorted(scan_flops - set(listed))
    unknown = sorted(set(listed) - scan_flops - spare_flops)
    checks.report("every flop in exactly one chain", not (twice or missing or unknown),
                  f"{len(scan_flops)} scan flops; in two chains {len(twice)}, in none {len(missing)}, not a scan flop {len(unknown)}"
                  + (f" ({', '.join((twice + missing + unknown)[:5])})" if twice or missing or unknown else ""))
    chained_spares = sorted(spare_flops & set(listed))
    checks.report("spare flops outside the chains", not chained_spares,
                  f"{len(spare_flops)} spare flops, {len(chained_spares)} in a chain"
                  + (f" ({', '.join(chained_spares[:5])})" if chained_spares else ""))
    for chain in chains:
        clocks = {trace_clock(design, cells, drivers, design.net_of.get((flop, "CLK"))) for flop in chain["flops"]}
        checks.report(f"chain {chain['index']} clock", clocks == {chain["clock"]} and chain["clock"] in CLOCK_PORTS,
                      f"{len(chain['flops'])} flops on {', '.join(sorted(str(clock) for clock in clocks))}")
        broken = []
        net = design.net_of.get(("PIN", chain["in"]))
        targets = chain["flops"] + [chain["out"]]
        for position, target in enumerate(targets):
            reached = [name for name, _ in next_scan_pins(design, loads, net)] if net else []
            if target not in reached:
                broken.append(f"{'scan_in' if position == 0 else targets[position - 1]} does not reach {target}")
                break
            net = design.net_of.get((target, "QN")) if position < len(chain["flops"]) else None
        checks.report(f"chain {chain['index']} stitched", not broken and chain["count"] == len(chain["flops"]),
                      "; ".join(broken) or f"{chain['in']} through {len(chain['flops'])} flops to {chain['out']}")
    register_chain = int(settings["register_chain"])
    register = [chain for chain in chains if chain["index"] == register_chain]
    checks.report("register chain", bool(register) and register[0]["clock"] == "s_axil_aclk",
                  f"chain {register_chain} on {register[0]['clock'] if register else 'nothing'}")

    # scan_en reaches the scan flops and clock gates through a buffer tree
    direct = len(loads.get(design.net_of.get(("PIN", "scan_en")), []))
    checks.report("scan_en buffered", 0 < direct <= 32, f"{direct} loads on the scan_en pin's own net")

    print(f"{checks.failed} of the checks failed" if checks.failed else "all checks passed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
