#!/usr/bin/env python3
"""Spare cells of a placed or routed bchd against the clusters that placement planned."""

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import PASS_CELLS, Def, lef_cells, overlaps, trace_clock, unescape  # noqa: E402

PREFIX = "spare_"
FLAVOUR = "_ASAP7_75t_R"
# Cluster contents: name part, kind and cell
PARTS = {
    "tie_low": ("tie_low", "TIELOx1"),
    "flop_tie_low": ("tie_low", "TIELOx1"),
    "tie_high": ("tie_high", "TIEHIx1"),
    "inv_a": ("inverter", "INVx1"),
    "inv_b": ("inverter", "INVx1"),
    "inv_x2": ("inverter", "INVx2"),
    "nand2": ("nand2", "NAND2xp5"),
    "nor2": ("nor2", "NOR2xp33"),
    "aoi21": ("aoi21", "AOI21xp5"),
    "oai21": ("oai21", "OAI21xp5"),
    "aoi22": ("aoi22", "AOI22xp5"),
    "oai22": ("oai22", "OAI22xp5"),
    "xor2": ("xor2", "XOR2xp5"),
    "mux": ("mux", "AO22x1"),
    "buffer": ("buffer", "BUFx4"),
    "flop": ("flop", "SDFHx1"),
}
KINDS = list(dict.fromkeys(kind for kind, _ in PARTS.values()))
NEAREST_KINDS = [kind for kind in KINDS if not kind.startswith("tie")]
COLUMNS = ["name", "cluster", "kind", "cell", "centre_x", "centre_y", "clock", "dense"]
CLOCKS = ("clk", "s_axil_aclk")
DENSE = ("u_regs", "controller", "-")
FLOP_TIED = ("D", "SE", "SI")
SUPPLY_PINS = {"VDD", "VSS"}
PLACED_STATUSES = ("PLACED", "FIXED", "FIRM", "COVER")
NOT_CELLS = ("FILLER", "DECAP", "TAPCELL")
SRAM = "fakeram7_"

# Bars
CLUSTER_REACH = 5.0
HALO = 2.0
AREA_SHARE = (0.01, 0.03)
UNITS = [("u_regs", "u_regs."), ("controller", "u_slot_buffer."), ("key equation", "u_key_equation.")]
REGISTER_REACH = 8.0
REGISTER_FLOP_REACH = {"s_axil_aclk": 10.0, "clk": 16.0}
UNIT_REACH = 16.0
UNIT_REACH_MOST = 12.0
MOST = 0.9
CAPACITY_RADIUS = 15.0
CAPACITY = [
    ("flops on s_axil_aclk", ("flop",), "s_axil_aclk", 22),
    ("inverters and buffers", ("inverter", "buffer"), None, 91),
    ("nand2, nor2, aoi21 and oai21", ("nand2", "nor2", "aoi21", "oai21"), None, 104),
    ("aoi22 and oai22", ("aoi22", "oai22"), None, 26),
    ("muxes", ("mux",), None, 2),
]


class Unusable(Exception):
    pass


class Checks:
    def __init__(self):
        self.results = []

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}  {detail}")
        self.results.append({"name": name, "pass": bool(ok), "detail": detail})

    def failed(self):
        return [result["name"] for result in self.results if not result["pass"]]


def listing(items, limit=6):
    items = list(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def read_plan(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}") from None
    lines = [(number, line.split()) for number, line in enumerate(lines, start=1) if line.strip()]
    if not lines or lines[0][1] != COLUMNS:
        raise Unusable(f"{path}: the header is not {' '.join(COLUMNS)}")
    plan = {}
    for number, words in lines[1:]:
        where = f"{path}:{number}"
        if len(words) != len(COLUMNS):
            raise Unusable(f"{where}: {len(words)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, words))
        try:
            row["cluster"] = int(row["cluster"])
            row["centre"] = (float(row["centre_x"]), float(row["centre_y"]))
        except ValueError:
            raise Unusable(f"{where}: cluster or centre is not a number") from None
        if row["kind"] not in KINDS or row["clock"] not in CLOCKS + ("-",) or row["dense"] not in DENSE:
            raise Unusable(f"{where}: unknown kind, clock or dense unit")
        if row["name"] in plan:
            raise Unusable(f"{where}: {row['name']} is planned twice")
        plan[row["name"]] = row
    if not plan:
        raise Unusable(f"{path}: no spares planned")
    return plan


def split_name(name):
    """Cluster prefix and part of a spare's name, as in spare_017 and flop_tie_low."""
    match = re.fullmatch(rf"({PREFIX}\d+)_(\w+)", name)
    return match.groups() if match else (None, None)


def read_design(path, cells):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}") from None
    declared = {}
    for section in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{section} (\d+) ;", text, re.M)
        if not match or int(match.group(1)) == 0:
            raise Unusable(f"{path}: no {section}")
        declared[section] = int(match.group(1))
    del text
    try:
        design = Def(path)
    except (AttributeError, ValueError) as error:
        raise Unusable(f"{path}: not a readable DEF ({error})") from None
    if len(design.components) != declared["COMPONENTS"] or len(design.nets) != declared["NETS"]:
        raise Unusable(f"{path}: read {len(design.components)} components and {len(design.nets)} nets, "
                       f"declared {declared['COMPONENTS']} and {declared['NETS']}")
    unknown = {component["master"] for component in design.components.values()} - set(cells)
    if unknown:
        raise Unusable(f"{path}: no LEF view of {listing(sorted(unknown))}")

    # The net reader also takes the route points of a routed DEF for pins, so keep only real terminals.
    design.nets = {net: [term for term in terms if term[0] == "PIN" or term[0] in design.components]
                   for net, terms in design.nets.items()}
    return design


def read_damage(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}") from None
    arguments = {"remove": 1, "unplace": 1, "resize": 2, "rename": 2, "reclock": 2, "move": 3, "connect": 3}
    edits = []
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if arguments.get(words[0]) != len(words) - 1:
            raise Unusable(f"{path}:{number}: cannot read '{line.strip()}'")
        edits.append((f"{path}:{number}", words[0], [unescape(word) for word in words[1:]]))
    return edits


def unhook(design, inst, pin=None):
    for net, terms in design.nets.items():
        design.nets[net] = [term for term in terms if term[0] != inst or (pin is not None and term[1] != pin)]


def damage(design, cells, edits):
    for where, verb, words in edits:
        name = words[0]
        if name not in design.components:
            raise Unusable(f"{where}: no component {name}")
        component = design.components[name]
        if verb == "remove":
            del design.components[name]
            unhook(design, name)
        elif verb == "unplace":
            component.update(status="UNPLACED", at=None)
        elif verb == "resize":
            if words[1] not in cells:
                raise Unusable(f"{where}: no LEF view of {words[1]}")
            component["master"] = words[1]
        elif verb == "rename":
            if words[1] in design.components:
                raise Unusable(f"{where}: {words[1]} exists already")
            design.components[words[1]] = design.components.pop(name)
            design.nets = {net: [(words[1] if inst == name else inst, pin) for inst, pin in terms]
                           for net, terms in design.nets.items()}
        elif verb == "move":
            if component["at"] is None:
                raise Unusable(f"{where}: {name} is not placed")
            try:
                x, y = component["at"][0] + float(words[1]), component["at"][1] + float(words[2])
            except ValueError:
                raise Unusable(f"{where}: the move is not a number") from None
            component["at"] = (x, y)
        else:
            pin, net = ("CLK", words[1]) if verb == "reclock" else words[1:]
            if pin not in cells[component["master"]]["pins"]:
                raise Unusable(f"{where}: {component['master']} has no pin {pin}")
            if verb == "reclock" and words[1] not in CLOCKS:
                raise Unusable(f"{where}: {words[1]} is not a clock port")
            unhook(design, name, pin)
            design.nets.setdefault(net, []).append((name, pin))


def connectivity(design, cells):
    """Net of each pin and driver of each net, with ports as drivers of their input nets."""
    design.net_of = {}
    drivers = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            design.net_of[(inst, pin)] = net
            if inst == "PIN":
                drives = design.pins.get(pin, {}).get("direction") == "INPUT"
            else:
                drives = cells[design.components[inst]["master"]]["pins"].get(pin) == "OUTPUT"
            if drives:
                drivers[net] = (inst, pin)
    return drivers


def clock_path(design, drivers, net):
    """Cells from a clock pin up to where its trace stops, each with whether it is a clock gate and inverts."""
    path = []
    while net in drivers and net not in design.pins and len(path) <= 64:
        inst, _ = drivers[net]
        if inst == "PIN":
            break
        master = design.components[inst]["master"]
        for pattern, input_pin, inverts in PASS_CELLS:
            if re.fullmatch(pattern, master):
                path.append((inst, input_pin == "CLK", inverts))
                net = design.net_of.get((inst, input_pin))
                break
        else:
            break
    return path


def box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def centre(component, cells):
    x0, y0, x1, y1 = box(component, cells)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def nearest(points, targets):
    """Distance from each point to the nearest target, in chunks to bound the memory."""
    points = numpy.asarray(points, dtype=float).reshape(-1, 2)
    targets = numpy.asarray(targets, dtype=float).reshape(-1, 2)
    if not len(targets):
        return numpy.full(len(points), math.inf)
    result = numpy.empty(len(points))
    step = max(1, 4_000_000 // len(targets))
    for start in range(0, len(points), step):
        chunk = points[start:start + step]
        squares = (chunk[:, :1] - targets[:, 0]) ** 2 + (chunk[:, 1:] - targets[:, 1]) ** 2
        result[start:start + step] = numpy.sqrt(squares.min(axis=1))
    return result


def finite(value):
    return round(value, 3) if math.isfinite(value) else None


def microns(value, width=0):
    return f"{value:{width}.1f}" if math.isfinite(value) else f"{'none':>{width}}"


def share_reach(distances, share):
    """The distance within which the given share of the points lie."""
    ordered = numpy.sort(distances)
    return float(ordered[max(0, math.ceil(share * len(ordered)) - 1)]) if len(ordered) else math.inf


def read_assignment(path):
    """Used spares with the pins that the ECO connects and those that it leaves on the tie net."""
    try:
        lines = [line.split("\t") for line in Path(path).read_text().splitlines()
                 if line and not line.startswith("#")]
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}") from None
    if not lines or lines[0][:4] != ["gate", "function", "spare", "cell"]:
        raise Unusable(f"{path}: not an assignment table")
    used = {}
    for fields in lines[1:]:
        gate, function, spare, cell, _, _, links, ties = fields[:8]
        inputs = [link.split("=")[0] for link in links.split() if "=" in link]
        output = next(link.split(">")[1] for link in links.split() if ">" in link)
        tied = [tie.split("=")[0] for tie in ties.split(",") if tie != "-"]
        used[spare] = {"gate": gate, "function": function, "cell": cell, "inputs": inputs, "output": output,
                       "tied": tied}
    return used


def used_connections(design, cells, name, use, prefix):
    """What is wrong with a used spare's connections against its gate in the assignment."""
    problems = []
    if design.components[name]["master"] != use["cell"]:
        problems.append(f"{name} is {design.components[name]['master']}, assigned {use['cell']}")
    for pin, direction in cells[design.components[name]["master"]]["pins"].items():
        if pin in SUPPLY_PINS or pin == "CLK":
            continue
        net = design.net_of.get((name, pin))
        if pin in use["tied"]:
            if net != prefix + "_low":
                problems.append(f"{name} {pin} on {net}, assigned to its tie")
        elif direction == "INPUT" and pin in use["inputs"] + (["SE", "SI"] if use["function"] == "FLOP" else []):
            if net is None or net.startswith(PREFIX):
                problems.append(f"{name} {pin} {'open' if net is None else 'still on ' + net}")
        elif direction == "OUTPUT":
            if net != use["output"]:
                problems.append(f"{name} {pin} on {net}, assigned {use['output']}")
        else:
            problems.append(f"{name} {pin} is in no connection of {use['gate']}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="placed or routed DEF")
    parser.add_argument("--planned", required=True, help="spare list that placement wrote (4_place_spares.tsv)")
    parser.add_argument("--setup", required=True, help="setup.json of the technology set-up")
    parser.add_argument("--csv", help="spare list out")
    parser.add_argument("--json", help="figures and checks out")
    parser.add_argument("--damage", help="edits to the design before the checks, to show them failing")
    parser.add_argument("--assignment", help="spares that a metal-only ECO used (eco/*/assignment.tsv): each is held "
                        "to its new connections, and the bars are measured on the free spares")
    arguments = parser.parse_args()

    try:
        try:
            setup = json.loads(Path(arguments.setup).read_text())
            standard = lef_cells(setup["cell_lefs"])
            cells = {**standard, **lef_cells(setup["macro_lefs"])}
        except (OSError, ValueError, KeyError) as error:
            raise Unusable(f"{arguments.setup}: no cell views ({error})") from None
        plan = read_plan(arguments.planned)
        edits = read_damage(arguments.damage) if arguments.damage else []
        design = read_design(arguments.design, cells)
        damage(design, cells, edits)
        used = read_assignment(arguments.assignment) if arguments.assignment else {}
    except Unusable as error:
        print(f"spares: {error}", file=sys.stderr)
        sys.exit(2)
    drivers = connectivity(design, cells)
    checks = Checks()
    figures = {"def": arguments.design, "planned": arguments.planned, "damage": arguments.damage}

    # Plan against the cluster contents
    clusters = defaultdict(dict)
    problems = []
    for name, row in plan.items():
        prefix, part = split_name(name)
        if part not in PARTS or int(prefix[len(PREFIX):]) != row["cluster"]:
            problems.append(f"{name} is no part of cluster {row['cluster']}")
            continue
        clusters[row["cluster"]][part] = row
        kind, cell = PARTS[part]
        if (row["kind"], row["cell"]) != (kind, cell + FLAVOUR):
            problems.append(f"{name} planned as {row['kind']} {row['cell']}")
        # A tile dense by the controller keeps its flops on clk; beside the register block either clock serves.
        clocks = ("-",) if kind != "flop" else ("clk",) if row["dense"] == "controller" else CLOCKS
        if row["clock"] not in clocks:
            problems.append(f"{name} on clock {row['clock']} in a tile dense by {row['dense']}")
    for cluster, parts in sorted(clusters.items()):
        missing = [part for part in PARTS if part not in parts]
        if missing:
            problems.append(f"cluster {cluster} without {', '.join(missing)}")
        if len({(row["centre"], row["dense"]) for row in parts.values()}) > 1:
            problems.append(f"cluster {cluster} has more than one centre")
    dense = Counter(next(iter(parts.values()))["dense"] for parts in clusters.values())
    checks.report("plan contents", not problems, listing(problems) or
                  f"{len(clusters)} clusters of {len(PARTS)} cells, {dense['u_regs']} in tiles dense by u_regs "
                  f"and {dense['controller']} by the controller")

    # Spares in the DEF
    spares = sorted(name for name in design.components if name.startswith(PREFIX))
    kind_of = {}
    for name in spares:
        part = split_name(name)[1]
        kind_of[name] = plan[name]["kind"] if name in plan else PARTS[part][0] if part in PARTS else "other"
    missing = [name for name in plan if name not in design.components]
    checks.report("planned spares present", not missing, listing(missing) or f"all {len(plan)}")
    resized = [f"{name} is {design.components[name]['master']}" for name in plan
               if name in design.components and design.components[name]["master"] != plan[name]["cell"]]
    checks.report("planned cells", not resized, listing(resized) or "every spare on its planned cell")
    unplanned = [name for name in spares if name not in plan]
    checks.report("no unplanned spares", not unplanned,
                  listing(unplanned) or f"{len(spares)} components carry {PREFIX}")
    planned_counts = Counter(row["kind"] for row in plan.values())
    found_counts = Counter(kind_of.values())
    differ = [f"{kind} {found_counts[kind]} of {planned_counts[kind]}" for kind in KINDS + ["other"]
              if found_counts[kind] != planned_counts[kind]]
    checks.report("count per kind", not differ,
                  listing(differ) or " ".join(f"{kind} {found_counts[kind]}" for kind in KINDS))
    figures["counts"] = {"clusters": len(clusters), "dense_clusters": dict(dense), "planned": dict(planned_counts),
                         "found": dict(found_counts)}

    # Connections
    present = [name for name in plan if name in design.components and split_name(name)[1] in PARTS]
    wrong = defaultdict(list)
    members = defaultdict(set)
    wrong_use = []
    for name in present:
        prefix, part = split_name(name)
        kind = PARTS[part][0]
        if name in used:
            wrong_use += used_connections(design, cells, name, used[name], prefix)
            for pin in used[name]["tied"]:
                members[prefix + "_low"].add((name, pin))
            continue
        for pin, direction in cells[design.components[name]["master"]]["pins"].items():
            if pin in SUPPLY_PINS or (kind == "flop" and pin == "CLK"):
                continue
            net = design.net_of.get((name, pin))
            if kind == "tie_low":
                group, wanted = "tie nets", prefix + ("_flop_low" if part == "flop_tie_low" else "_low")
            elif kind == "flop" and pin in FLOP_TIED:
                group, wanted = "flop D, SE and SI tied low", prefix + "_flop_low"
            elif direction == "INPUT":
                group, wanted = "gate inputs tied low", prefix + "_low"
            else:
                group, wanted = "outputs open", None
            if wanted:
                members[wanted].add((name, pin))
            if net != wanted:
                wrong[group].append(f"{name} {pin} {'on ' + net if net else 'open'}")
    tie_nets = sorted({prefix + suffix for prefix in (split_name(name)[0] for name in present)
                       for suffix in ("_low", "_flop_low")} | {net for net in design.nets if net.startswith(PREFIX)})
    for net in tie_nets:
        terms = design.nets.get(net)
        if net not in members:
            wrong["tie nets"].append(f"{net} belongs to no planned spare")
            continue
        if terms is None:
            wrong["tie nets"].append(f"{net} missing")
            continue
        foreign = [f"{inst} {pin}" for inst, pin in terms if (inst, pin) not in members[net]]
        if foreign:
            wrong["tie nets"].append(f"{net} also on {listing(foreign, 3)}")
        if net not in drivers:
            wrong["tie nets"].append(f"{net} undriven")
    if used:
        missing_use = [name for name in used if name not in present]
        checks.report("used spares as assigned", not wrong_use and not missing_use,
                      listing(wrong_use + [f"{name} missing" for name in missing_use]) or
                      f"{len(used)} spares, each on the connections of its gate")
    flop_names = [name for name in present if PARTS[split_name(name)[1]][0] == "flop"]
    for group, whole in (("gate inputs tied low", "every input on its cluster's low net"),
                         ("flop D, SE and SI tied low", f"{len(flop_names)} flops on their cluster's flop_low net"),
                         ("tie nets", f"{len(tie_nets)} nets, each driven by its tie and reaching its cluster only"),
                         ("outputs open", "no output of a spare on a net")):
        checks.report(group, not wrong[group], listing(wrong[group]) or whole)

    # Flop clocks
    clock_of = {}
    wrong_clock = []
    for name in flop_names:
        net = design.net_of.get((name, "CLK"))
        clock_of[name] = trace_clock(design, cells, drivers, net) if net else None
        path = clock_path(design, drivers, net)
        gates = [inst for inst, gate, _ in path if gate]
        inversions = sum(inverts for _, _, inverts in path)
        if clock_of[name] != plan[name]["clock"]:
            wrong_clock.append(f"{name} on {clock_of[name] or net or 'nothing'}, planned {plan[name]['clock']}")
        elif gates or inversions % 2:
            wrong_clock.append(f"{name} behind {listing(gates) if gates else 'an inverted clock'}")
    by_clock = Counter(clock_of.values())
    checks.report("flop clocks", not wrong_clock, listing(wrong_clock) or
                  ", ".join(f"{by_clock[clock]} on {clock}" for clock in CLOCKS) + ", as planned and ungated")
    figures["counts"]["flops_by_clock"] = {str(clock): count for clock, count in by_clock.items()}

    # Placement
    placed = [name for name in spares if design.components[name]["status"] in PLACED_STATUSES
              and design.components[name]["at"] is not None]
    unplaced = sorted(set(spares) - set(placed))
    fixed = sum(1 for name in placed if design.components[name]["status"] in ("FIXED", "FIRM"))
    checks.report("spares placed", not unplaced, listing(unplaced) or f"all {len(spares)}, {fixed} fixed")
    spread = []
    worst = 0.0
    for name in placed:
        if name in plan:
            x, y = centre(design.components[name], cells)
            distance = math.dist((x, y), plan[name]["centre"])
            worst = max(worst, distance)
            if distance > CLUSTER_REACH:
                spread.append(f"{name} {distance:.2f} um")
    checks.report("spares at their cluster centres", not spread,
                  listing(spread) or f"worst {worst:.2f} um, bar {CLUSTER_REACH:g} um")
    srams = {name: box(component, cells) for name, component in design.components.items()
             if component["master"].startswith(SRAM) and component["at"] is not None}
    inside = []
    for name in placed:
        cell = box(design.components[name], cells)
        for sram, (x0, y0, x1, y1) in srams.items():
            if overlaps(cell, (x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO)):
                gap = max(0.0, x0 - cell[2], cell[0] - x1, y0 - cell[3], cell[1] - y1)
                inside.append(f"{name} {gap:.2f} um from {sram}")
    checks.report("spares outside the SRAM halo", not inside,
                  listing(inside) or f"{len(srams)} SRAMs, halo {HALO:g} um")

    # Area
    area = Counter()
    for name, component in design.components.items():
        master = component["master"]
        if master not in standard:
            continue
        width, height = standard[master]["size"]
        if name.startswith(PREFIX):
            area["spares"] += width * height
        else:
            area[next((group for group in NOT_CELLS if master.startswith(group)), "cells")] += width * height
    bases = {"cells": area["cells"]}
    bases["cells_with_taps"] = bases["cells"] + area["TAPCELL"]
    bases["cells_with_taps_and_decaps"] = bases["cells_with_taps"] + area["DECAP"]
    shares = {base: 100 * area["spares"] / value if value else math.inf for base, value in bases.items()}
    checks.report("spare area", 100 * AREA_SHARE[0] <= shares["cells"] <= 100 * AREA_SHARE[1],
                  f"{area['spares']:.1f} um2, {shares['cells']:.2f}% of {bases['cells']:.1f} um2 of cells "
                  f"({shares['cells_with_taps']:.2f}% of {bases['cells_with_taps']:.1f} with taps, "
                  f"{shares['cells_with_taps_and_decaps']:.2f}% of {bases['cells_with_taps_and_decaps']:.1f} "
                  f"with taps and decaps), bar {100 * AREA_SHARE[0]:g}% to {100 * AREA_SHARE[1]:g}%")
    figures["area_um2"] = {base: round(value, 3) for base, value in bases.items()}
    figures["area_um2"].update(spares=round(area["spares"], 3), taps=round(area["TAPCELL"], 3),
                               decaps=round(area["DECAP"], 3))
    figures["area_percent"] = {base: finite(share) for base, share in shares.items()}

    # Distances from unit cells to the nearest spare of each kind
    targets = defaultdict(list)
    free = [name for name in placed if name not in used]
    for name in free:
        point = centre(design.components[name], cells)
        targets[kind_of[name]].append(point)
        if name in clock_of:
            targets[f"flop on {clock_of[name]}"].append(point)
    columns = NEAREST_KINDS + [f"flop on {clock}" for clock in CLOCKS]
    unit_points = {}
    reach = {}
    for unit, unit_prefix in UNITS:
        unit_points[unit] = [centre(component, cells) for name, component in design.components.items()
                             if name.startswith(unit_prefix) and component["master"] in standard
                             and not component["master"].startswith(NOT_CELLS) and component["at"] is not None]
        reach[unit] = {}
        for column in columns:
            values = nearest(unit_points[unit], targets[column])
            reach[unit][column] = (float(values.max()) if len(values) else math.inf, share_reach(values, MOST))
    figures["distances_um"] = {unit: {"cells": len(unit_points[unit]), **{
        column: {"worst": finite(worst), "within_90_percent": finite(most)}
        for column, (worst, most) in reach[unit].items()}} for unit, _ in UNITS}

    print(f"{'nearest spare, um':22}" + "".join(f"{unit:>16}" for unit, _ in UNITS))
    print(f"{'':22}" + f"{'worst':>9}{'90%':>7}" * len(UNITS))
    for column in columns:
        print(f"{column:22}" + "".join(microns(reach[unit][column][0], 9) + microns(reach[unit][column][1], 7)
                                       for unit, _ in UNITS))
    print(f"{'cells':22}" + "".join(f"{len(unit_points[unit]):16d}" for unit, _ in UNITS))

    def bar(unit, kinds, limit, which):
        if not unit_points[unit]:
            return False, f"no cells of {unit}"
        over = [f"{kind} {microns(reach[unit][kind][which])}" for kind in kinds if reach[unit][kind][which] > limit]
        top = max(kinds, key=lambda kind: reach[unit][kind][which])
        if over:
            return False, f"over the bar: {listing(over)} um, bar {limit:g} um"
        which_kind = f" ({top})" if len(kinds) > 1 else ""
        return True, f"at most {microns(reach[unit][top][which])} um{which_kind}, bar {limit:g} um"

    checks.report("u_regs near every kind", *bar("u_regs", NEAREST_KINDS, REGISTER_REACH, 0))
    for clock, limit in REGISTER_FLOP_REACH.items():
        checks.report(f"u_regs near a flop on {clock}", *bar("u_regs", [f"flop on {clock}"], limit, 0))
    for unit in ("controller", "key equation"):
        checks.report(f"{unit} near every kind", *bar(unit, NEAREST_KINDS, UNIT_REACH, 0))
        checks.report(f"{unit} 90% near every kind", *bar(unit, NEAREST_KINDS, UNIT_REACH_MOST, 1))

    # Capacity around u_regs
    spacing = nearest([centre(design.components[name], cells) for name in free], unit_points["u_regs"])
    near = [name for name, distance in zip(free, spacing) if distance <= CAPACITY_RADIUS]
    figures["used"] = {"spares": len(used), "free": len(free)}
    figures["capacity"] = {}
    for label, kinds, clock, minimum in CAPACITY:
        count = sum(1 for name in near if kind_of[name] in kinds and (clock is None or clock_of.get(name) == clock))
        figures["capacity"][label] = count
        checks.report(f"{label} near u_regs", count >= minimum,
                      f"{count} within {CAPACITY_RADIUS:g} um, at least {minimum}")

    # Spare list and figures
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["name", "kind", "cell", "cluster", "clock", "x", "y", "use"])
            for name in spares:
                component = design.components[name]
                prefix = split_name(name)[0]
                cluster = plan[name]["cluster"] if name in plan else int(prefix[len(PREFIX):]) if prefix else "-"
                clock = (clock_of.get(name) or "none") if name in clock_of else "-"
                point = [f"{value:.3f}" for value in centre(component, cells)] if name in placed else ["", ""]
                use = f"{used[name]['gate']} ({used[name]['function']})" if name in used else "free"
                writer.writerow([name, kind_of[name], component["master"], cluster, clock, *point, use])
    failed = checks.failed()
    figures["checks"] = checks.results
    figures["verdict"] = "FAIL" if failed else "PASS"
    if arguments.json:
        Path(arguments.json).write_text(json.dumps(figures, indent=1) + "\n")

    if failed:
        print(f"FAIL  {len(failed)} of {len(checks.results)} checks: {', '.join(failed)}")
    else:
        print(f"PASS  all {len(checks.results)} checks")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
