#!/usr/bin/env python3
"""Write the ASAP7 technology set-up for bchd from the installed platform."""

import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

# Cell flavours used by the design. SLVT stays out, so its count is zero under the specification's 25% cap.
FLAVOURS = ["L", "R"]
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SLVT_CAP_PCT = 25.0
GROUPS = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
MACROS = ["fakeram7_256x34", "fakeram7_64x28"]
LIB_DATES = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Cells the design must not use, each with its reason. Scan flops (SDFH) and clock gates (ICG) stay usable,
# unlike in the stock platform, whose bar on SDF* and ICG* suits a flow that inserts neither.
DONT_USE = [
    ("DFFHQx4_ASAP7_75t_*", "plain flop with Q and no scan twin"),
    ("DFFLQx4_ASAP7_75t_*", "falling-edge flop, the design uses rising edges only"),
    ("DFFLQNx*_ASAP7_75t_*", "falling-edge flop, the design uses rising edges only"),
    ("SDFLx*_ASAP7_75t_*", "falling-edge scan flop"),
    ("DFFASRHQNx1_ASAP7_75t_*", "asynchronous set and reset, no scan twin, resets are synchronous"),
    ("DHLx*_ASAP7_75t_*", "latch, the design has none and chains need no lockup"),
    ("DLLx*_ASAP7_75t_*", "latch, the design has none and chains need no lockup"),
]

# Registers map to these plain flops in synthesis, and the scan step swaps each for its twin.
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

ROUTING_LAYERS = [f"M{i}" for i in range(1, 10)]

# Share of wire sides with a neighbour at minimum spacing; the others see one free track. This is the value
# that a correlation against extraction of a routed bchd adjusts.
NEIGHBOUR_SHARE = 0.25


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def liberty_cells(path):
    text = read_text(path)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
    barred = set(re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?dont_use\s*:\s*true", text))
    unit = re.search(r"time_unit\s*:\s*\"([^\"]+)\"", text)
    return cells, barred, unit.group(1) if unit else None


def liberty_files(platform, corner):
    lib_dir = platform / "lib" / "NLDM"
    files = []
    for flavour in FLAVOURS:
        vt = FLAVOUR_NAMES[flavour]
        for group in GROUPS:
            name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{LIB_DATES[group]}.lib"
            if group != "SEQ":
                name += ".gz"
            files.append(lib_dir / name)
    return files


def match(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*").replace("?", "."), name) is not None


def read_rules(path):
    lines = Path(path).read_text().splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["Metal"] and index + 1 < len(lines) and lines[index + 1].startswith("DIST"):
            rows = []
            index += 2
            while not lines[index].startswith("END DIST"):
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            tables[" ".join(words[1:])] = rows
        index += 1
    return tables


def interpolate(rows, distance):
    if distance <= rows[0][0]:
        return rows[0]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= distance <= high[0]:
            share = (distance - low[0]) / (high[0] - low[0])
            return [a + share * (b - a) for a, b in zip(low, high)]
    return rows[-1]


def layer_rc(rules, pitches):
    """Resistance (kohm/um) and capacitance (fF/um) a layer, from the OpenRCX tables.

    Each table row is spacing, coupling and fringe capacitance per side (pF/um), and resistance per side.
    A wire is taken between the layers below and above it, with a neighbour at minimum spacing on
    NEIGHBOUR_SHARE of its sides and one free track away on the others.
    """
    values = {}
    for level, layer in enumerate(ROUTING_LAYERS, start=1):
        names = [f"{level} OVER {level - 1} UNDER {level + 1}", f"{level} OVER {level - 1}", f"{level} UNDER {level + 1}"]
        rows = next(rules[name] for name in names if rules.get(name))
        spacing = rows[0][0]
        near = interpolate(rows, spacing)
        free = interpolate(rows, spacing + pitches[layer])
        per_side = NEIGHBOUR_SHARE * (near[1] + near[2]) + (1 - NEIGHBOUR_SHARE) * (free[1] + free[2])
        resistance = rules[f"{level} RESOVER 0"][0][3]
        values[layer] = (resistance, 2 * per_side * 1000.0)
    return values


def read_tracks(path):
    tracks = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["make_tracks"] and words[1] in ROUTING_LAYERS:
            tracks.append(" ".join(words))
    return tracks


def track_pitches(tracks):
    pitches = {}
    for line in tracks:
        words = line.split()
        layer = words[1]
        x_pitch = float(words[words.index("-x_pitch") + 1])
        y_pitch = float(words[words.index("-y_pitch") + 1])
        # Routing pitch across the preferred direction; M2 rows repeat every 0.27 um, seven tracks a row.
        pitch = min(x_pitch, y_pitch)
        pitches[layer] = min(pitches.get(layer, pitch), pitch)
    return pitches


def via_rc(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.strip().startswith("set_layer_rc -via")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    platform = Path(arguments.platform)
    out = Path(arguments.out).absolute()
    out.mkdir(parents=True, exist_ok=True)

    # Liberty by corner, macros last
    libs = {role: [str(path) for path in liberty_files(platform, corner)] for role, corner in CORNERS.items()}
    macro_libs = [str(platform / "lib" / "NLDM" / f"{name}.lib") for name in MACROS]
    cells = set()
    kit_barred = set()
    for path in libs["slow"] + libs["typical"] + libs["fast"] + macro_libs:
        if not Path(path).is_file():
            sys.exit(f"missing Liberty file {path}")
    for path in libs["slow"]:
        names, barred, unit = liberty_cells(path)
        if unit != "1ps":
            sys.exit(f"{path}: time unit {unit}, expected 1ps")
        cells.update(names)
        kit_barred.update(barred)

    # Don't-use list: the kit's own marks, then ours
    patterns = sorted(kit_barred) + [pattern for pattern, _ in DONT_USE]
    for pattern, _ in DONT_USE:
        if not any(match(pattern, cell) for cell in cells):
            sys.exit(f"don't-use pattern {pattern} matches no cell of the kit")
    usable = sorted(cell for cell in cells if not any(match(pattern, cell) for pattern in patterns))
    for plain, twin in SCAN_TWINS.items():
        for flavour in FLAVOURS:
            for name in (plain, twin):
                if f"{name}_ASAP7_75t_{flavour}" not in usable:
                    sys.exit(f"{name}_ASAP7_75t_{flavour} is not usable")

    # Views
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
    macro_lefs = [platform / "lef" / f"{name}.lef" for name in MACROS]
    gds = [platform / "gds" / f"asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in FLAVOURS]
    for path in [tech_lef] + cell_lefs + macro_lefs + gds:
        if not path.is_file():
            sys.exit(f"missing view {path}")

    # Routing tracks, M1 to M9 only
    tracks = read_tracks(platform / "openRoad" / "make_tracks.tcl")
    if sorted({line.split()[1] for line in tracks}) != sorted(ROUTING_LAYERS):
        sys.exit("the platform's tracks do not cover M1 to M9")
    (out / "tracks.tcl").write_text("\n".join(tracks) + "\n")

    # Layer RC
    rules = read_rules(platform / "rcx_patterns.rules")
    values = layer_rc(rules, track_pitches(tracks))
    lines = []
    for layer in ROUTING_LAYERS:
        resistance, capacitance = values[layer]
        if resistance <= 0 or capacitance <= 0:
            sys.exit(f"{layer}: no usable resistance or capacitance in the extraction rules")
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
    lines += via_rc(platform / "setRC.tcl")
    # Signals spread over M2 to M5 at placement; the tree is routed on M5
    lines.append("set_wire_rc -signal -layers {M2 M3 M4 M5}")
    lines.append("set_wire_rc -clock -layers {M5 M6}")
    (out / "layer_rc.tcl").write_text("\n".join(lines) + "\n")

    # Settings for make and for the layout scripts
    site = "asap7sc7p5t"
    settings = {
        "platform": str(platform),
        "tech_lef": str(tech_lef),
        "cell_lefs": [str(path) for path in cell_lefs],
        "macro_lefs": [str(path) for path in macro_lefs],
        "gds": [str(path) for path in gds],
        "slow_libs": libs["slow"],
        "typical_libs": libs["typical"],
        "fast_libs": libs["fast"],
        "macro_libs": macro_libs,
        "dont_use": patterns,
        "dont_use_reasons": {pattern: reason for pattern, reason in DONT_USE},
        "scan_twins": {f"{plain}_ASAP7_75t_{flavour}": f"{twin}_ASAP7_75t_{flavour}"
                       for plain, twin in SCAN_TWINS.items() for flavour in FLAVOURS},
        "flavours": [FLAVOUR_NAMES[flavour] for flavour in FLAVOURS],
        "slvt_cap_pct": SLVT_CAP_PCT,
        "site": site,
        "tap_cell": "TAPCELL_ASAP7_75t_R",
        "tie_high": "TIEHIx1_ASAP7_75t_R H",
        "tie_low": "TIELOx1_ASAP7_75t_R L",
        "fill_cells": [f"{name}_ASAP7_75t_{flavour}" for flavour in FLAVOURS
                       for name in ["FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]],
        "layer_rc": {layer: {"resistance": values[layer][0], "capacitance": values[layer][1]} for layer in ROUTING_LAYERS},
        "signal_layers": ["M1", "M7"],
        "supply_layers": ["M8", "M9"],
        "rcx_rules": str(platform / "rcx_patterns.rules"),
    }
    (out / "setup.json").write_text(json.dumps(settings, indent=2) + "\n")

    def tcl_list(items):
        return "{" + " ".join(str(item) for item in items) + "}"

    tcl = [
        f"set tech_lef {settings['tech_lef']}",
        f"set cell_lefs {tcl_list(settings['cell_lefs'])}",
        f"set macro_lefs {tcl_list(settings['macro_lefs'])}",
        f"set slow_libs {tcl_list(settings['slow_libs'])}",
        f"set typical_libs {tcl_list(settings['typical_libs'])}",
        f"set fast_libs {tcl_list(settings['fast_libs'])}",
        f"set macro_libs {tcl_list(settings['macro_libs'])}",
        f"set dont_use_cells {tcl_list(patterns)}",
        f"set site {site}",
        f"set tap_cell {settings['tap_cell']}",
        f"set fill_cells {tcl_list(settings['fill_cells'])}",
        f"set layer_rc_file {out / 'layer_rc.tcl'}",
        f"set tracks_file {out / 'tracks.tcl'}",
        f"set rcx_rules {settings['rcx_rules']}",
        "set scan_twins {" + " ".join(f"{k} {v}" for k, v in settings["scan_twins"].items()) + "}",
    ]
    (out / "setup.tcl").write_text("\n".join(tcl) + "\n")

    make = [
        f"TECH_LEF := {settings['tech_lef']}",
        f"CELL_LEFS := {' '.join(settings['cell_lefs'])}",
        f"MACRO_LEFS := {' '.join(settings['macro_lefs'])}",
        f"SLOW_LIBS := {' '.join(settings['slow_libs'])}",
        f"TYPICAL_LIBS := {' '.join(settings['typical_libs'])}",
        f"FAST_LIBS := {' '.join(settings['fast_libs'])}",
        f"MACRO_LIBS := {' '.join(settings['macro_libs'])}",
        f"DONT_USE_CELLS := {' '.join(patterns)}",
    ]
    (out / "setup.mk").write_text("\n".join(make) + "\n")

    print(f"set-up: {len(cells)} cells in {len(FLAVOURS)} flavours, {len(usable)} usable, "
          f"{len(patterns)} don't-use patterns")
    for layer in ROUTING_LAYERS:
        resistance, capacitance = values[layer]
        print(f"  {layer}: {resistance * 1000:.2f} ohm/um, {capacitance:.4f} fF/um")


if __name__ == "__main__":
    main()
