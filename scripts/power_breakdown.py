#!/usr/bin/env python3
"""Power of a sign-off run broken down by category, macro, unit and cell class, with the flops' activity.

Reads the sign-off's report.json (its power figures), power/instances.tsv (each instance's internal, switching
and leakage power), power/clocks.log (the instances that drive a clock) and activity/activity.tcl (the
workload's toggle rate and duty of each pin). The figures are the sign-off's own at its power corner; what this
adds is only their sums by group, and for the flops the share of cycles in which their output changes, which
bounds what a clock gate on them could save.
"""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

# Cells that the flow adds outside the units' hierarchy, by the name prefix that each step gives them
FLOW_PREFIXES = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|cts_|memory_clock_|register_clock_delay)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|place|input|output|load_slew|"
                                  r"gate_sizing|routed_repair|repair)\w*\d")),
    ("spare cells", re.compile(r"^spare_")),
    ("fill, taps and decap", re.compile(r"^(FILLER|TAP|DECAP|PHY_|fill)")),
]
FLOP = re.compile(r"^(SDFH|DFFH|DFFL|SDFL|DHL|DLL|ASYNC)")


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(2)


def unit_of(name):
    for group, pattern in FLOW_PREFIXES:
        if pattern.match(name):
            return group
    if "." in name:
        return name.split(".", 1)[0]
    return "top level"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    # The file ends with the loop that applies the table; every line before it must be a table entry
    with open(path) as handle:
        for line in handle:
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}: unparsed line {line.strip()[:80]!r}")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a whole sign-off run (build/signoff/NAME)")
    parser.add_argument("--json", type=Path, help="write the breakdown here")
    parser.add_argument("--clock", default="clk", help="port of the clock whose rate the flops' changes count against")
    args = parser.parse_args()

    try:
        report = json.loads((args.run / "report.json").read_text())
        power = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.run}/report.json: no power figures ({error!r})")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"report.json has no {name}")

    rows = []
    with open(args.run / "power" / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                rows.append((row["instance"], row["cell"], float(row["internal_w"]) * 1e3,
                             float(row["switching_w"]) * 1e3, float(row["leakage_w"]) * 1e3))
            except (KeyError, ValueError) as error:
                fail(f"instances.tsv: unparsed row {row} ({error!r})")
    if not rows:
        fail("instances.tsv has no instance")

    clock_cells = set()
    for line in (args.run / "power" / "clocks.log").read_text().splitlines():
        if line.startswith("GROUP clock "):
            clock_cells.add(line.split(" ", 2)[2].replace("\\", ""))
    if not clock_cells:
        fail("clocks.log names no clock cell")

    activity = read_activity(args.run / "activity" / "activity.tcl")
    if args.clock not in activity:
        fail(f"the activity has no port {args.clock}")
    clock_rate = activity[args.clock][0]

    # The instances' sums must give the sign-off's internal, switching and leakage figures
    sums = [sum(row[index] for row in rows) for index in (2, 3, 4)]
    for total, name in zip(sums, ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(total - figures[name]) > 1e-6 * max(1.0, figures[name]):
            fail(f"the instances sum to {total:.6f} mW of {name}, the report gives {figures[name]:.6f}")
    cell_total = sum(sums)
    added = figures["power_mw"] - cell_total

    units = collections.defaultdict(lambda: collections.Counter())
    macros = []
    classes = collections.defaultdict(lambda: collections.Counter())
    flops = []
    for name, cell, internal, switching, leakage in rows:
        total = internal + switching + leakage
        if cell.startswith("fakeram"):
            clock_pin = activity.get(f"{name}.clk", (0.0, 0.0))[0]
            enable = activity.get(f"{name}.ce_in", (0.0, 0.0))[1]
            macros.append({"instance": name, "cell": cell, "internal_mw": internal, "switching_mw": switching,
                           "leakage_mw": leakage, "total_mw": total, "clock_edges_per_s": clock_pin,
                           "enable_duty": enable})
            kind = "macros"
        elif name in clock_cells and not FLOP.match(cell):
            kind = "clock tree and clock gates"
        elif FLOP.match(cell):
            kind = "flops"
            out = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
            if out is None:
                fail(f"no activity on the output of flop {name}")
            flops.append((name, unit_of(name), total, out[0] / clock_rate if clock_rate else 0.0))
        elif re.match(r"^(FILLER|TAP|DECAP)", cell):
            kind = "fill, taps and decap"
        else:
            kind = "logic and buffers"
        unit = unit_of(name)
        for counter in (units[unit], classes[kind]):
            counter["cells"] += 1
            counter["internal_mw"] += internal
            counter["switching_mw"] += switching
            counter["leakage_mw"] += leakage
            counter["total_mw"] += total
        units[unit][f"{kind}_mw"] += total
        if kind == "flops":
            units[unit]["flops"] += 1

    # Flops whose output never changes on the workload pay only their clock pin and leakage: their mean is the
    # cost of a flop's clock, which a gate closed in every cycle would save
    idle = [power for _, _, power, changes in flops if changes == 0.0]
    idle_mean = sum(idle) / len(idle) if idle else None
    by_unit = collections.defaultdict(list)
    for name, unit, power, changes in flops:
        by_unit[unit].append((power, changes))

    def mw(value):
        return f"{value:8.3f}"

    print(f"power breakdown of {args.run} at the sign-off's power corner")
    print(f"  power_mw {figures['power_mw']:.3f}: cells and macros {cell_total:.3f} from instances.tsv, "
          f"and {added:.3f} added by the specification's macro_mw")
    print("  categories (mW):")
    for name in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"):
        key = f"{name}_power_mw"
        if key in figures:
            print(f"    {name:14s} {mw(figures[key])}")
    print("  cell classes (mW):          cells  internal switching  leakage    total")
    for kind, counter in sorted(classes.items(), key=lambda item: -item[1]["total_mw"]):
        print(f"    {kind:26s} {counter['cells']:6d} {mw(counter['internal_mw'])} {mw(counter['switching_mw'])}"
              f" {mw(counter['leakage_mw'])} {mw(counter['total_mw'])}")
    print("  macros (mW):                          internal switching  leakage    total  clock edges/ns  enable duty")
    for macro in macros:
        print(f"    {macro['instance']:38s} {mw(macro['internal_mw'])} {mw(macro['switching_mw'])}"
              f" {mw(macro['leakage_mw'])} {mw(macro['total_mw'])}  {macro['clock_edges_per_s'] / 1e9:14.3f}"
              f"  {macro['enable_duty']:11.4f}")
    print("  units (mW):                 cells  flops    total    flops    logic  changes/cycle (mean over flops)")
    for unit, counter in sorted(units.items(), key=lambda item: -item[1]["total_mw"]):
        changes = by_unit.get(unit, [])
        mean = sum(change for _, change in changes) / len(changes) if changes else 0.0
        print(f"    {unit:26s} {counter['cells']:6d} {counter['flops']:6d} {mw(counter['total_mw'])}"
              f" {mw(counter['flops_mw'])} {mw(counter['logic and buffers_mw'])}  {mean:.4f}")
    if idle_mean is not None:
        print(f"  flops: {len(flops)}, of which {len(idle)} never change on the workload, at {idle_mean * 1e3:.3f} uW "
              "each (clock pin and leakage)")
    bins = [(0.0, 0.0), (0.0, 0.01), (0.01, 0.05), (0.05, 0.2), (0.2, 1.0)]
    print("  flops by the share of cycles in which the output changes:")
    for low, high in bins:
        chosen = [power for _, _, power, changes in flops
                  if (changes == 0.0 if high == 0.0 else low < changes <= high)]
        label = "never" if high == 0.0 else f"{low:.2f} to {high:.2f}"
        print(f"    {label:14s} {len(chosen):6d} flops {mw(sum(chosen))} mW")

    if args.json:
        args.json.write_text(json.dumps({
            "figures": figures, "cells_mw": cell_total, "macro_mw_added": added,
            "classes": {kind: dict(counter) for kind, counter in classes.items()},
            "units": {unit: dict(counter) for unit, counter in units.items()},
            "macros": macros,
            "flops": {"count": len(flops), "idle": len(idle), "idle_mean_mw": idle_mean,
                      "by_unit": {unit: {"flops": len(values), "mw": sum(p for p, _ in values),
                                         "mean_changes": sum(c for _, c in values) / len(values)}
                                  for unit, values in by_unit.items()}},
        }, indent=1) + "\n")


if __name__ == "__main__":
    main()
