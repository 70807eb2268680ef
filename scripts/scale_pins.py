#!/usr/bin/env python3
"""Writes a pin list for a larger outline: each pin of bchd's list moves along its edge in proportion, onto its
layer's track, so that every edge keeps its pins and their order."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"\s*\{(\S+) (M\d) \{([-\d. ]+)\} (FIXED|PLACED)\}\s*$")
SETTING = re.compile(r"\s*set (\w+) (\S+)\s*$")
TRACKS = re.compile(r"make_tracks (M\d) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)")
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN_ROWS = 4


def settings(path):
    found = {}
    for line in open(path):
        match = SETTING.match(line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def die(level):
    margin = MARGIN_ROWS * ROW_HEIGHT
    return (int(level["core_sites"]) * SITE_WIDTH + 2 * margin, int(level["core_rows"]) * ROW_HEIGHT + 2 * margin)


def snap(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins", type=Path, help="bchd's pin list (Tcl)")
    parser.add_argument("--from-level", type=Path, required=True, help="settings of the level that owns the list")
    parser.add_argument("--to-level", type=Path, required=True, help="settings of the level to write for")
    parser.add_argument("--tracks", type=Path, required=True, help="tracks.tcl of the technology set-up")
    parser.add_argument("--keep-offset", action="append", default=[], metavar="PIN:ANCHOR",
                        help="a pin that keeps its distance from another on the same edge")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    tracks = {}
    for line in open(arguments.tracks):
        match = TRACKS.search(line)
        if match:
            tracks.setdefault(match.group(1), tuple(float(value) for value in match.groups()[1:]))
    old_width, old_height = die(settings(arguments.from_level))
    new_width, new_height = die(settings(arguments.to_level))

    pins = []
    for line in open(arguments.pins):
        match = PIN.match(line)
        if match:
            name, layer, box, status = match.groups()
            pins.append((name, layer, [float(value) for value in box.split()], status))
        elif line.strip().startswith("{"):
            sys.exit(f"scale pins: unparsed line: {line.strip()}")
    if not pins:
        sys.exit("scale pins: no pins in the list")

    moved = []
    for name, layer, (x0, y0, x1, y1), status in pins:
        x_offset, x_pitch, y_offset, y_pitch = tracks[layer]
        width, height = x1 - x0, y1 - y0
        if x0 <= 0.001:
            edge = "west"
        elif x1 >= old_width - 0.001:
            edge = "east"
        elif y1 >= old_height - 0.001:
            edge = "north"
        else:
            sys.exit(f"scale pins: pin {name} is on no west, east or north edge")
        if edge == "north":
            centre = snap((x0 + x1) / 2 * new_width / old_width, x_offset, x_pitch)
            box = (centre - width / 2, new_height - height, centre + width / 2, new_height)
            key = (x0 + x1) / 2
        else:
            centre = snap((y0 + y1) / 2 * new_height / old_height, y_offset, y_pitch)
            left = 0.0 if edge == "west" else new_width - width
            box = (left, centre - height / 2, left + width, centre + height / 2)
            key = (y0 + y1) / 2
        moved.append((edge, key, centre, name, layer, box, status))

    # Pins held at their distance from an anchor, such as the register clock beside the core clock
    by_name = {entry[3]: index for index, entry in enumerate(moved)}
    old_centres = {name: ((x0 + x1) / 2, (y0 + y1) / 2) for name, _, (x0, y0, x1, y1), _ in pins}
    for pair in arguments.keep_offset:
        name, anchor = pair.split(":")
        if name not in by_name or anchor not in by_name:
            sys.exit(f"scale pins: {pair} names a pin that is not in the list")
        edge, key, _, _, layer, box, status = moved[by_name[name]]
        if moved[by_name[anchor]][0] != edge:
            sys.exit(f"scale pins: {name} and {anchor} are on different edges")
        axis = 0 if edge == "north" else 1
        shift = moved[by_name[anchor]][2] + old_centres[name][axis] - old_centres[anchor][axis] - moved[by_name[name]][2]
        box = tuple(value + shift if index % 2 == axis else value for index, value in enumerate(box))
        moved[by_name[name]] = (edge, key, moved[by_name[name]][2] + shift, name, layer, box, status)

    # Same edges, same order, one pin a track
    for edge in ("west", "east", "north"):
        on_edge = sorted(entry for entry in moved if entry[0] == edge)
        centres = [entry[2] for entry in on_edge]
        if any(later - earlier < 0.001 for earlier, later in zip(centres, centres[1:])):
            sys.exit(f"scale pins: two pins of the {edge} edge fall on one track or change order")

    lines = [
        f"# Signal pins for a die of {new_width:.3f} x {new_height:.3f} um, generated by scripts/scale_pins.py (make pins-lanes10)",
        f"# from {arguments.pins.as_posix()} ({old_width:.3f} x {old_height:.3f} um). Name, layer, box in um and",
        "# placement status.",
        "set release_pins {",
    ]
    for _, _, _, name, layer, box, status in moved:
        lines.append(f"  {{{name} {layer} {{{' '.join(f'{value:.3f}' for value in box)}}} {status}}}")
    lines.append("}")
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"scale pins: {len(moved)} pins from {old_width:.3f} x {old_height:.3f} to {new_width:.3f} x {new_height:.3f} um")


if __name__ == "__main__":
    main()
