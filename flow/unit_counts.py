#!/usr/bin/env python3
"""Cell count and area of each unit of a flat bchd netlist, by instance name prefix."""

import argparse
import json
import re
import sys
from collections import Counter

UNITS = ["u_ingest", "u_slot_buffer", "u_erasure_list", "u_syndrome", "u_erasure_locator",
         "u_key_equation", "u_chien", "u_correct", "u_regs"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def instances(netlist):
    text = open(netlist).read()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"}
    for master, name in pattern.findall(text):
        if master in keywords:
            continue
        yield master, name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--setup", required=True, help="setup.json of the technology set-up")
    parser.add_argument("--json", help="also write the table here")
    arguments = parser.parse_args()
    setup = json.load(open(arguments.setup))
    areas = lef_areas(setup["cell_lefs"] + setup["macro_lefs"])

    counts = Counter()
    area = Counter()
    flops = Counter()
    unknown = set()
    for master, name in instances(arguments.netlist):
        if PHYSICAL.match(master):
            continue
        if master not in areas:
            unknown.add(master)
            continue
        unit = name.split(".")[0] if name.split(".")[0] in UNITS else "top"
        counts[unit] += 1
        area[unit] += areas[master]
        if master.startswith(("DFF", "SDFH")):
            flops[unit] += 1
    if unknown:
        sys.exit(f"cells without a LEF size: {', '.join(sorted(unknown))}")

    rows = [(unit, counts[unit], flops[unit], area[unit]) for unit in UNITS + ["top"] if counts[unit]]
    print(f"{'unit':<20}{'cells':>8}{'flops':>8}{'area_um2':>11}")
    for unit, cells, registers, cell_area in rows:
        print(f"{unit:<20}{cells:>8}{registers:>8}{cell_area:>11.1f}")
    print(f"{'total':<20}{sum(counts.values()):>8}{sum(flops.values()):>8}{sum(area.values()):>11.1f}")
    if arguments.json:
        json.dump({unit: {"cells": cells, "flops": registers, "area_um2": round(cell_area, 2)}
                   for unit, cells, registers, cell_area in rows}, open(arguments.json, "w"), indent=2)


if __name__ == "__main__":
    main()
