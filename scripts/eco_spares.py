#!/usr/bin/env python3
"""Metal-only ECO from spare cells: assignment of a gate list to free spares, the layout edit and the netlist twin."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import lef_cells, read_chains, unescape  # noqa: E402

PINS = {
    "INV": ["A"],
    "BUF": ["A"],
    "NAND2": ["A", "B"],
    "NOR2": ["A", "B"],
    "OAI21": ["A1", "A2", "B"],
    "AOI21": ["A1", "A2", "B"],
    "OAI22": ["A1", "A2", "B1", "B2"],
    "FLOP": ["D"],
}

# Each function on each spare kind that can serve it: the pins of its inputs in order, the pins left on the
# cluster's tie-low net, and a cost in microns that keeps a gate on its own kind unless another saves more wire
# than that. Nothing uses the tie-high cell: the sign-off counts one whose output was open in the start as an
# added cell (five in the first run), so a NOR2 or AOI21 must be a cell of its own kind.
IMPLEMENTATIONS = {
    "INV": [("inverter", ["A"], {}, 0.0)],
    "BUF": [("buffer", ["A"], {}, 0.0)],
    "NAND2": [("nand2", ["A", "B"], {}, 0.0),
              ("aoi21", ["A1", "A2"], {"B": "low"}, 2.0),
              ("oai21", ["A1", "B"], {"A2": "low"}, 2.0),
              ("aoi22", ["A1", "A2"], {"B1": "low", "B2": "low"}, 3.0),
              ("oai22", ["A1", "B1"], {"A2": "low", "B2": "low"}, 3.0)],
    "NOR2": [("nor2", ["A", "B"], {}, 0.0)],
    "OAI21": [("oai21", ["A1", "A2", "B"], {}, 0.0),
              ("oai22", ["A1", "A2", "B1"], {"B2": "low"}, 2.0)],
    "AOI21": [("aoi21", ["A1", "A2", "B"], {}, 0.0)],
    "OAI22": [("oai22", ["A1", "A2", "B1", "B2"], {}, 0.0)],
    "FLOP": [("flop", ["D"], {}, 0.0)],
}
OUTPUT = {"flop": "QN", "tie_high": "H"}
FLOP_CLOCK = "s_axil_aclk"
PREFIX = "eco_cmax_"
BUFFERS = re.compile(r"(BUF|HB\d)")
SEARCH_RADIUS = 40.0
# Wire on a start net counts three times: its driver was sized for its old load, often a small gate, and a long
# branch breaks the slew limit there (the first run put 11 um on a NOR2xp33 and broke it by 14 ps).
TAP_WEIGHT = 3.0
PASSES = 20


def fail(message):
    print(f"eco spares: {message}", file=sys.stderr)
    sys.exit(1)


def read_gates(path):
    gates = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (3, 4):
            fail(f"{path}:{number}: want gate, function, inputs and an optional flop")
        name, function, inputs = fields[:3]
        inputs = inputs.split()
        if function not in PINS or len(inputs) != len(PINS[function]):
            fail(f"{path}:{number}: {function} with {len(inputs)} inputs")
        gates.append({"name": name, "function": function, "inputs": inputs,
                      "drives": fields[3] if len(fields) == 4 else None})
    names = [gate["name"] for gate in gates]
    if len(set(names)) != len(names):
        fail(f"{path}: a gate is named twice")
    for gate in gates:
        for ref in gate["inputs"]:
            if ref.startswith("new:") and ref[4:] not in names:
                fail(f"{path}: {gate['name']} reads {ref}, which no gate drives")
    return gates


class Layout:
    """Components, nets with their pins and the metal layers of their wires, from a routed DEF."""

    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                                 section, re.M):
            name, master, x, y, orient = match.groups()
            width, height = cells[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / self.units, int(y) / self.units
            self.components[unescape(name)] = {"master": master, "at": (x + width / 2, y + height / 2)}
        self.nets = {}
        self.layers = {}
        self.net_of = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        for block in section.split(";\n"):
            match = re.match(r"\s*- (\S+)", block)
            if not match:
                continue
            name = unescape(match.group(1))
            head, _, routing = block.partition("+ ROUTED")
            terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[name] = terms
            self.layers[name] = {int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d)", " + ROUTED" + routing)}
            for term in terms:
                self.net_of[term] = name
        self.cells = cells
        self.copies = {}
        self.reaches = {}

    def position(self, term):
        inst, _ = term
        return self.components[inst]["at"] if inst in self.components else None

    def driver(self, net):
        for inst, pin in self.nets[net]:
            if inst != "PIN" and self.cells[self.components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return inst, pin
        return None


FLOP_NAMES = {}


def flop_instance(names, register):
    """The instance of a register, by its name with or without the synthesis suffix."""
    key = (id(names), register)
    if key not in FLOP_NAMES:
        found = [name for name in names if name == register or name.startswith(register + "$")]
        if len(found) != 1:
            fail(f"register {register}: {len(found)} instances")
        FLOP_NAMES[key] = found[0]
    return FLOP_NAMES[key]


def buffer_root(design, net):
    """The net behind any non-inverting buffers that drive this one."""
    for _ in range(32):
        driver = design.driver(net)
        if not driver or not BUFFERS.match(design.components[driver[0]]["master"]):
            return net
        net = design.net_of[(driver[0], "A")]
    return net


def buffer_copies(design, net):
    """This net and every net driven from it through non-inverting buffers."""
    copies = [net]
    for current in copies:
        for inst, pin in design.nets[current]:
            if inst != "PIN" and pin == "A" and BUFFERS.match(design.components[inst]["master"]):
                output = design.net_of.get((inst, "Y"))
                if output and output not in copies:
                    copies.append(output)
    return copies


def resolve(design, ref, near=None, highest=None):
    """Net name of an input reference in the start layout."""
    names = design.components.keys()
    kind, _, body = ref.partition(":")
    if kind == "q":
        return design.net_of[(flop_instance(names, body), "QN")]
    if kind == "d":
        return design.net_of[(flop_instance(names, body), "D")]
    if kind == "port":
        if ref not in design.copies:
            design.copies[ref] = [net for net in buffer_copies(design, design.net_of[("PIN", body)])
                                  if highest is None or max(design.layers[net] or {0}) <= highest]
        copies = design.copies[ref]
        if not copies:
            fail(f"{ref}: no copy of the port routed at or below M{highest}")
        return min(copies, key=lambda net: (reach(design, net, near) if near else 0, net))
    match = re.fullmatch(r"(nor2|or2|nand2|and2)\((\S+);(\S+)\)", ref)
    if match:
        function, first, second = match.groups()
        wanted = {buffer_root(design, design.net_of[(flop_instance(names, register), "QN")])
                  for register in (first, second)}
        found = []
        for name, component in design.components.items():
            if not component["master"].upper().startswith(function.upper()):
                continue
            inputs = {buffer_root(design, design.net_of.get((name, pin), "")) for pin in ("A", "B")
                      if (name, pin) in design.net_of}
            if inputs == wanted:
                found.append(design.net_of[(name, "Y")])
        if len(found) != 1:
            fail(f"{ref}: {len(found)} gates match")
        return found[0]
    fail(f"unknown reference {ref}")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def reach(design, net, point, removed=()):
    """Manhattan distance from a point to the nearest pin of an existing net."""
    key = (net, tuple(sorted(removed)))
    if key not in design.reaches:
        points = [design.position(term) for term in design.nets[net] if term not in removed]
        design.reaches[key] = [p for p in points if p]
    points = design.reaches[key]
    return min(distance(point, p) for p in points) if points else 0.0


def hpwl(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys)) if points else 0.0


# The specification's bars on the free spares around the units, which the next ECO relies on: every cell of the
# unit within the reach of each kind, and the given share of them within the second reach
UNITS = {"u_regs.": (8.0, None), "u_slot_buffer.": (16.0, 12.0), "u_key_equation.": (16.0, 12.0)}
FLOP_REACH = {"s_axil_aclk": 10.0, "clk": 16.0}
MOST = 0.9
NOT_CELLS = ("FILLER", "DECAP", "TAPCELL")
BAR_KINDS = ("inverter", "nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22", "xor2", "mux", "buffer", "flop")


class Bars:
    """Whether the free spares still meet the distance bars once a set of them is used. Only unit cells within
    the longest reach of a spare can lose their nearest spare to it, so only those are measured again."""

    def __init__(self, design, spares):
        import numpy
        self.numpy = numpy
        self.spares = spares
        self.units = {}
        for prefix, reaches in UNITS.items():
            points = [c["at"] for name, c in design.components.items() if name.startswith(prefix)
                      and not c["master"].startswith(NOT_CELLS) and not c["master"].startswith("fakeram")]
            self.units[prefix] = (numpy.array(points), reaches)
        self.groups = {kind: [n for n, sp in spares.items() if sp["kind"] == kind] for kind in BAR_KINDS}
        for clock in FLOP_REACH:
            self.groups[f"flop on {clock}"] = [n for n, sp in spares.items()
                                               if sp["kind"] == "flop" and sp["clock"] == clock]
        self.cache = {}

    def groups_of(self, spare):
        kind = self.spares[spare]["kind"]
        found = [kind] if kind in self.groups else []
        if kind == "flop":
            found.append(f"flop on {self.spares[spare]['clock']}")
        return found

    def nearest(self, points, free):
        numpy = self.numpy
        if not len(free) or not len(points):
            return numpy.full(len(points), numpy.inf)
        return numpy.sqrt(((points[:, None, :] - free[None, :, :]) ** 2).sum(axis=2)).min(axis=1)

    def usable(self, used, spare):
        """The u_regs bars, the tightest, while the plan runs. The spare check measures every bar on the result."""
        numpy = self.numpy
        at = numpy.array(self.spares[spare]["at"])
        points, (reach, _) = self.units["u_regs."]
        for group in self.groups_of(spare):
            names = [n for n in self.groups[group] if n not in used]
            key = (group, frozenset(names), spare)
            if key not in self.cache:
                limit = FLOP_REACH[group[8:]] if group.startswith("flop on ") else reach
                near = numpy.sqrt(((points - at) ** 2).sum(axis=1)) <= 16.0
                after = numpy.array([self.spares[n]["at"] for n in names if n != spare])
                self.cache[key] = not near.any() or self.nearest(points[near], after).max() <= limit
            if not self.cache[key]:
                return False
        return True


class Planner:
    def __init__(self, design, gates, spares, highest, all_spares=None):
        self.design = design
        self.all_spares = all_spares or spares
        self.gates = {gate["name"]: gate for gate in gates}
        self.order = [gate["name"] for gate in gates]
        self.spares = spares
        self.highest = highest
        self.removed = set()
        for gate in gates:
            if gate["drives"]:
                self.removed.add((flop_instance(design.components, gate["drives"]), "D"))
        self.inputs = {}
        self.loads = defaultdict(list)
        for gate in gates:
            for index, ref in enumerate(gate["inputs"]):
                if ref.startswith("new:"):
                    self.loads[ref[4:]].append(gate["name"])
        self.assigned = {}

    def candidates(self, gate):
        function = self.gates[gate]["function"]
        for kind, pins, ties, penalty in IMPLEMENTATIONS[function]:
            for spare in self.spares_by_kind.get(kind, []):
                yield spare, (kind, pins, ties, penalty)

    def fixed_points(self, gate):
        """Start-layout pins that this gate connects to, with the nets they are on."""
        points = []
        entry = self.gates[gate]
        for ref in entry["inputs"]:
            if not ref.startswith("new:"):
                points.append(("input", ref))
        if entry["drives"]:
            points.append(("drives", entry["drives"]))
        return points

    def gate_cost(self, gate, where):
        """Wire from a gate at a place to what it connects to, with other gates where they are assigned."""
        entry = self.gates[gate]
        cost = 0.0
        for ref in entry["inputs"]:
            if ref.startswith("new:"):
                source = self.assigned.get(ref[4:])
                if source:
                    cost += distance(where, self.spares[source[0]]["at"])
            else:
                cost += TAP_WEIGHT * reach(self.design, self.input_net(ref, where), where, self.removed)
        for load in self.loads[gate]:
            if load in self.assigned:
                cost += distance(where, self.spares[self.assigned[load][0]]["at"])
        if entry["drives"]:
            cost += distance(where, self.design.components[flop_instance(self.design.components,
                                                                           entry["drives"])]["at"])
        return cost

    def input_net(self, ref, where=None):
        key = ref if not ref.startswith("port:") else (ref, None)
        if ref.startswith("port:"):
            return resolve(self.design, ref, where or self.centre, self.highest)
        if key not in self.inputs:
            self.inputs[key] = resolve(self.design, ref)
        return self.inputs[key]

    def plan(self):
        anchors = []
        for gate in self.order:
            for kind, ref in self.fixed_points(gate):
                if kind == "input" and not ref.startswith("port:"):
                    net = self.input_net(ref)
                    anchors += [self.design.position(t) for t in self.design.nets[net] if self.design.position(t)]
        self.centre = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
        self.spares_by_kind = defaultdict(list)
        for name, spare in sorted(self.spares.items()):
            if distance(spare["at"], self.centre) > SEARCH_RADIUS * 2:
                continue
            if spare["kind"] == "flop" and spare["clock"] != FLOP_CLOCK:
                continue
            self.spares_by_kind[spare["kind"]].append(name)

        # Flops first, then gates in list order, each where it adds least wire and the free spares still meet
        # the distance bars
        self.bars = Bars(self.design, self.all_spares)
        used = set()
        for gate in sorted(self.order, key=lambda g: self.gates[g]["function"] != "FLOP"):
            best = None
            for spare, implementation in self.candidates(gate):
                if spare in used or not self.bars.usable(used, spare):
                    continue
                at = self.spares[spare]["at"]
                cost = self.gate_cost(gate, at) + implementation[3]
                if self.gates[gate]["function"] == "FLOP":
                    cost += distance(at, self.centre)
                if best is None or (cost, spare) < best[0]:
                    best = ((cost, spare), spare, implementation)
            if best is None:
                fail(f"no free spare for {gate} ({self.gates[gate]['function']})")
            self.assigned[gate] = (best[1], best[2])
            used.add(best[1])

        # Moves and swaps while any lowers the total
        for _ in range(PASSES):
            improved = False
            for gate in self.order:
                spare, implementation = self.assigned[gate]
                current = self.gate_cost(gate, self.spares[spare]["at"]) + implementation[3]
                best = None
                for other, other_implementation in self.candidates(gate):
                    if other == spare:
                        continue
                    holder = next((g for g, (s, _) in self.assigned.items() if s == other), None)
                    at = self.spares[other]["at"]
                    if holder is None:
                        taken = {s for s, _ in self.assigned.values()} - {spare}
                        if not self.bars.usable(taken, other):
                            continue
                        gain = current - (self.gate_cost(gate, at) + other_implementation[3])
                        move = (other, other_implementation, None)
                    else:
                        holder_spare, holder_implementation = self.assigned[holder]
                        swapped = [i for i in IMPLEMENTATIONS[self.gates[holder]["function"]]
                                   if i[0] == self.spares[spare]["kind"]]
                        if not swapped:
                            continue
                        before = current + self.gate_cost(holder, at) + holder_implementation[3]
                        self.assigned[gate], self.assigned[holder] = (other, other_implementation), (spare, swapped[0])
                        after = (self.gate_cost(gate, at) + other_implementation[3]
                                 + self.gate_cost(holder, self.spares[spare]["at"]) + swapped[0][3])
                        self.assigned[gate], self.assigned[holder] = (spare, implementation), (holder_spare,
                                                                                              holder_implementation)
                        gain = before - after
                        move = (other, other_implementation, (holder, spare, swapped[0]))
                    if gain > 1e-6 and (best is None or (gain, other) > best[0]):
                        best = ((gain, other), move)
                if best:
                    other, other_implementation, swap = best[1]
                    self.assigned[gate] = (other, other_implementation)
                    if swap:
                        self.assigned[swap[0]] = (swap[1], swap[2])
                    improved = True
            if not improved:
                break


def read_spares(path, design):
    spares = {}
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if row["name"] not in design.components:
            fail(f"{row['name']} is planned but not in the layout")
        spares[row["name"]] = {"kind": row["kind"], "cell": row["cell"], "cluster": int(row["cluster"]),
                               "clock": row["clock"], "at": design.components[row["name"]]["at"]}
    return spares


def splice_points(design, planner, chains):
    """A hop of the register clock's chain for each new flop, nearest first, on its clock leaf where one is."""
    chain = next(c for c in chains if c["clock"] == FLOP_CLOCK)
    flops = [flop_instance(design.components, name) for name in chain["flops"]]
    hops = []
    for before, after in zip(flops, flops[1:]):
        hops.append((before, after))
    taken = set()
    result = {}
    for gate in sorted((g for g in planner.order if planner.gates[g]["function"] == "FLOP"),
                       key=lambda g: planner.assigned[g][0]):
        spare = planner.assigned[gate][0]
        at = design.components[spare]["at"]
        leaf = design.net_of.get((spare, "CLK"))
        best = None
        for before, after in hops:
            if (before, after) in taken:
                continue
            net = design.net_of[(after, "SI")]
            enable = design.net_of[(after, "SE")]
            if max(design.layers[net] | design.layers[enable] | {0}) > planner.highest:
                continue
            cost = distance(at, design.components[after]["at"]) + reach(design, net, at, {(after, "SI")})
            key = (design.net_of.get((after, "CLK")) != leaf, design.net_of.get((before, "CLK")) != leaf, cost, after)
            if best is None or key < best[0]:
                best = (key, (before, after), cost)
        if best is None:
            fail(f"no hop of chain {chain['index']} for {spare}")
        taken.add(best[1])
        result[gate] = {"before": best[1][0], "after": best[1][1], "same_leaf": not (best[0][0] or best[0][1]),
                        "wire": best[2]}
    return chain, result


def plan(args):
    cells = lef_cells(args.lef)
    design = Layout(args.design, cells)
    gates = read_gates(args.gates)
    spares = read_spares(args.spares, design)
    free = {name: spare for name, spare in spares.items() if spare["kind"] not in ("tie_low", "tie_high")}
    planner = Planner(design, gates, free, args.highest, free)
    planner.plan()
    chains = read_chains(args.chains)
    chain, splices = splice_points(design, planner, chains)

    # Every start net that the ECO touches, with the layers of its wires
    changed = {}
    connections = []
    high_nets = {}
    for gate in planner.order:
        entry = planner.gates[gate]
        spare, (kind, pins, ties, _) = planner.assigned[gate]
        at = spares[spare]["at"]
        cluster = spares[spare]["cluster"]
        for pin, ref in zip(pins, entry["inputs"]):
            old = design.net_of[(spare, pin)]
            changed[old] = "tie"
            if ref.startswith("new:"):
                net = PREFIX + ref[4:]
            else:
                net = planner.input_net(ref, at)
                changed[net] = "input"
            connections.append((spare, pin, net, ref))
        for pin, level in ties.items():
            if level == "high":
                high = f"spare_{cluster:03d}_high"
                high_nets[high] = f"spare_{cluster:03d}_tie_high"
                changed[design.net_of[(spare, pin)]] = "tie"
                connections.append((spare, pin, high, "high"))
        output = "QN" if kind == "flop" else "Y"
        connections.append((spare, output, PREFIX + gate, "output"))
        if entry["drives"]:
            flop = flop_instance(design.components, entry["drives"])
            changed[design.net_of[(flop, "D")]] = "input"
            connections.append((flop, "D", PREFIX + gate, "drives"))
        if kind == "flop":
            splice = splices[gate]
            si_net = design.net_of[(splice["after"], "SI")]
            se_net = design.net_of[(splice["after"], "SE")]
            for pin in ("SE", "SI"):
                changed[design.net_of[(spare, pin)]] = "tie"
            changed[si_net] = "scan"
            changed[se_net] = "scan"
            connections.append((spare, "SE", se_net, "scan enable"))
            connections.append((spare, "SI", si_net, "scan in"))
            connections.append((splice["after"], "SI", PREFIX + gate, "scan out"))
    new_nets = sorted({net for _, _, net, _ in connections if net.startswith(PREFIX)} | set(high_nets))
    too_high = {net: sorted(design.layers[net]) for net in changed if design.layers[net]
                and max(design.layers[net]) > args.highest}

    # Wire estimate of each net as it will be: existing nets from their nearest pin, new nets by half perimeter
    new_points = defaultdict(list)
    for inst, pin, net, _ in connections:
        new_points[net].append(design.components[inst]["at"])
    for high, tie in high_nets.items():
        new_points[high].append(design.components[tie]["at"])
    estimate = {}
    for net, points in new_points.items():
        if net in design.nets:
            estimate[net] = sum(reach(design, net, p, planner.removed) for p in points)
        else:
            estimate[net] = hpwl(points)

    # Assignment table
    with open(args.assignment, "w") as out:
        out.write("# Generated by scripts/eco_spares.py plan from the gate list and the start layout; do not edit\n")
        out.write("gate\tfunction\tspare\tcell\tx\ty\tconnections\tties\twire_um\n")
        for gate in planner.order:
            entry = planner.gates[gate]
            spare, (kind, pins, ties, _) = planner.assigned[gate]
            x, y = spares[spare]["at"]
            links = [f"{pin}={ref}" for pin, ref in zip(pins, entry["inputs"])]
            output = "QN" if kind == "flop" else "Y"
            links.append(f"{output}>{PREFIX}{gate}")
            if entry["drives"]:
                links.append(f"{entry['drives']}/D")
            if kind == "flop":
                splice = splices[gate]
                links.append(f"SI<{splice['before']}/QN")
                links.append(f"QN>{splice['after']}/SI")
            tie_text = ",".join(f"{pin}={level}" for pin, level in sorted(ties.items())) or "-"
            out.write(f"{gate}\t{entry['function']}\t{spare}\t{spares[spare]['cell']}\t{x:.3f}\t{y:.3f}\t"
                      f"{' '.join(links)}\t{tie_text}\t{planner.gate_cost(gate, (x, y)):.1f}\n")

    # Layout edit
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_spares.py plan: connections of the ECO on the start layout\n")
        out.write("set block [ord::get_db_block]\n")
        for net in new_nets:
            out.write(f"odb::dbNet_create $block {{{net}}}\n")
        for high, tie in sorted(high_nets.items()):
            out.write(f"eco_connect {{{tie}}} H {{{high}}}\n")
        for inst, pin, net, _ in connections:
            out.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
    touched = sorted(set(changed) | set(new_nets))
    Path(args.nets).write_text("".join(f"{net}\n" for net in touched))

    # Endpoints of the new paths and scan hops, for their timing report
    with open(args.paths, "w") as out:
        out.write("# Generated by scripts/eco_spares.py plan: flops of the ECO's new paths\n")
        flops = [planner.assigned[g][0] for g in planner.order if planner.gates[g]["function"] == "FLOP"]
        moved = [flop_instance(design.components, planner.gates[g]["drives"]) for g in planner.order
                 if planner.gates[g]["drives"]]
        out.write("set eco_flops {%s}\n" % " ".join("{%s}" % name for name in flops))
        out.write("set eco_changed {%s}\n" % " ".join("{%s}" % name for name in moved))
        out.write("set eco_scan_after {%s}\n" % " ".join("{%s}" % s["after"] for s in splices.values()))

    # Chain file with the new flops in their hops
    flop_of = {}
    for gate, splice in splices.items():
        flop_of[splice["after"]] = planner.assigned[gate][0]
    with open(args.chains_out, "w") as out:
        for line in Path(args.chains).read_text().splitlines():
            words = line.split()
            if words and words[0] == "chain" and int(words[1]) == chain["index"]:
                count = int(words[5]) + len(splices)
                out.write(" ".join(words[:5] + [str(count), str(int(words[6]) + len(splices))]) + "\n")
                continue
            if words and not line.startswith("#") and words[0] != "chain":
                name = words[0]
                instance = next((i for i in flop_of if i == name or i.startswith(name + "$")), None)
                if instance and any(f == name for f in chain["flops"]):
                    out.write(f"{flop_of[instance]}\n")
            out.write(line + "\n")

    kinds = defaultdict(int)
    for gate in planner.order:
        kinds[planner.assigned[gate][1][0]] += 1
    print(f"eco plan: {len(planner.order)} gates and flops on spares "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"eco plan: {len(new_nets)} new nets, {len(changed)} start nets change "
          f"({sum(1 for v in changed.values() if v == 'tie')} tie, "
          f"{sum(1 for v in changed.values() if v == 'input')} inputs and D, "
          f"{sum(1 for v in changed.values() if v == 'scan')} scan), {len(touched)} nets to route")
    longest = max(estimate.items(), key=lambda item: item[1])
    print(f"eco plan: estimated wire {sum(estimate.values()):.1f} um, longest net {longest[0]} {longest[1]:.1f} um")
    for gate, splice in sorted(splices.items()):
        print(f"eco plan: {planner.assigned[gate][0]} ({gate}) between {splice['before']} and {splice['after']}, "
              f"{'same' if splice['same_leaf'] else 'other'} clock leaf, {splice['wire']:.1f} um")
    if too_high:
        fail("start nets routed above M%d: %s" % (args.highest, ", ".join(f"{n} {l}" for n, l in too_high.items())))


def netlist(args):
    """The synthesized netlist of the start with the same gates: the netlist twin of the layout edit."""
    text = Path(args.netlist).read_text()
    assignment = [line.split("\t") for line in Path(args.assignment).read_text().splitlines()
                  if line and not line.startswith("#") and not line.startswith("gate\t")]
    gates = {gate["name"]: gate for gate in read_gates(args.gates)}
    instances = {}
    for match in re.finditer(r"^\s*(\w+) (\\?\S+)\s+\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        instances[unescape(name)] = {"cell": cell, "pins": dict(re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body)),
                                     "span": match.span()}
    net_of = {}
    drivers = {}
    for name, inst in instances.items():
        for pin, net in inst["pins"].items():
            net_of[(name, pin)] = net.strip()
            if pin in ("Y", "QN", "Q"):
                drivers[net.strip()] = name

    def root(net):
        for _ in range(32):
            name = drivers.get(net)
            if not name or not BUFFERS.match(instances[name]["cell"]):
                return net
            net = net_of[(name, "A")]
        return net

    def find(ref):
        kind, _, body = ref.partition(":")
        if kind == "q":
            return net_of[(flop_instance(instances, body), "QN")]
        if kind == "d":
            return net_of[(flop_instance(instances, body), "D")]
        if kind == "port":
            return body
        match = re.fullmatch(r"(nor2|or2|nand2|and2)\((\S+);(\S+)\)", ref)
        wanted = {root(net_of[(flop_instance(instances, r), "QN")]) for r in match.group(2, 3)}
        found = [net_of[(n, "Y")] for n, inst in instances.items()
                 if inst["cell"].upper().startswith(match.group(1).upper())
                 and {root(net_of.get((n, p), "")) for p in ("A", "B")} == wanted]
        if len(found) != 1:
            fail(f"{ref}: {len(found)} gates match in {args.netlist}")
        return found[0]

    def wire(name):
        return "\\" + name + " "

    def spaced(net):
        return net + " " if net.startswith("\\") and not net.endswith(" ") else net

    added = []
    rewired = {}
    for row in assignment:
        gate, function, spare, cell = row[:4]
        links = row[6].split()
        entry = gates[gate]
        pins = {}
        for link in links:
            if "=" in link:
                pin, ref = link.split("=", 1)
                pins[pin] = wire(PREFIX + ref[4:]) if ref.startswith("new:") else find(ref)
            elif ">" in link and not link.endswith("/SI"):
                pin, net = link.split(">", 1)
                pins[pin] = wire(net)
        for tie in row[7].split(","):
            if tie != "-":
                pin, level = tie.split("=")
                pins[pin] = "1'b1" if level == "high" else "1'b0"
        master_pins = sorted(set(lef_pins(args.lef, cell)) - set(pins) - {"VDD", "VSS"})
        if function == "FLOP":
            pins.update({"CLK": FLOP_CLOCK, "SE": "1'b0", "SI": "1'b0"})
        else:
            for pin in master_pins:
                if pin not in pins:
                    pins[pin] = "1'b0"
        if entry["drives"]:
            rewired[flop_instance(instances, entry["drives"])] = wire(PREFIX + gate)
        body = ",\n".join(f"    .{pin}({spaced(net)})" for pin, net in sorted(pins.items()))
        added.append(f"  {cell} {wire(spare)} (\n{body}\n  );\n")

    # D of the read data flops moves to the new gates
    pieces = []
    last = 0
    for name, net in sorted(rewired.items(), key=lambda item: instances[item[0]]["span"][0]):
        start, end = instances[name]["span"]
        block = text[start:end]
        block, count = re.subn(r"\.D\([^()]*?\)", lambda _: f".D({net})", block)
        if count != 1:
            fail(f"{name}: {count} D pins")
        pieces.append(text[last:start])
        pieces.append(block)
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    new_nets = sorted({PREFIX + gate for gate in gates})
    declarations = "".join(f"  wire {wire(net)};\n" for net in new_nets)
    position = text.rstrip().rfind("endmodule")
    if position < 0:
        fail(f"{args.netlist}: no endmodule")
    text = text[:position] + declarations + "".join(added) + text[position:]
    Path(args.out).write_text(text)
    print(f"eco netlist: {len(added)} cells and {len(new_nets)} nets added, {len(rewired)} D pins moved")


def lef_pins(paths, cell):
    return list(lef_cells(paths)[cell]["pins"])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plan")
    command.add_argument("--def", dest="design", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--gates", required=True)
    command.add_argument("--spares", required=True, help="spare list that placement wrote")
    command.add_argument("--chains", required=True)
    command.add_argument("--highest", type=int, default=4, help="highest metal of the changed nets")
    command.add_argument("--assignment", required=True)
    command.add_argument("--tcl", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--paths", required=True, help="Tcl lists of the new and changed flops")
    command.add_argument("--chains-out", required=True)
    command = commands.add_parser("netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--gates", required=True)
    command.add_argument("--assignment", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"plan": plan, "netlist": netlist}[args.command](args)


if __name__ == "__main__":
    main()
