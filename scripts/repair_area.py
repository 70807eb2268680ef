#!/usr/bin/env python3
"""Cell area growth of bchd from stage to stage, by the repair that caused it."""

import argparse
import csv
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

STAGE_HEADER = ["stage", "instances", "cell_area_um2", "cells", "tap_area_um2", "taps", "fill_area_um2", "fills",
                "macro_area_um2", "macros"]
CHANGE_HEADER = ["stage", "instance", "change", "kind", "class", "master_before", "master_after", "area_change_um2",
                 "sink_class", "loads", "sinks", "driver", "source", "startpoint", "endpoint"]

CLASSES = {
    "setup_resize": "setup resizing",
    "setup_buffer": "setup buffering and remapping",
    "hold": "hold buffers",
    "clock": "clock tree",
    "spare": "spare cells",
    "other": "other",
}
OUTSIDE = {"tap", "fill", "macro"}

KINDS = {
    "resize": "setup_resize",
    "swap": "setup_resize",
    "rebuffer": "setup_buffer",
    "split": "setup_buffer",
    "clone": "setup_buffer",
    "design_rule": "setup_buffer",
    "removed_buffer": "setup_buffer",
    "removed_logic": "setup_buffer",
    "remap": "setup_buffer",
    "removed_remap": "setup_buffer",
    "hold": "hold",
    "hold_resize": "hold",
    "removed_hold": "hold",
    "clock_tree": "clock",
    "memory_clock": "clock",
    "clock_balance": "clock",
    "clock_tree_resize": "clock",
    "memory_clock_resize": "clock",
    "clock_balance_resize": "clock",
    "removed_clock_tree": "clock",
    "removed_memory_clock": "clock",
    "removed_clock_balance": "clock",
    "port_buffer": "other",
    "port_buffer_resize": "other",
    "removed_port_buffer": "other",
    "tie": "other",
    "spare": "spare",
    "tap": "tap",
    "fill": "fill",
    "macro": "macro",
}
SINK_CLASSES = ["sram", "scan", "port", "elsewhere", "absent"]
TOLERANCE = Decimal("0.001")


class Unreadable(Exception):
    pass


def number(text, where, parse=Decimal):
    try:
        return parse(text)
    except (InvalidOperation, ValueError):
        raise Unreadable(f"{where}: '{text}' is not a number") from None


def read_rows(path, header):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    with handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            raise Unreadable(f"{path}: the header is not {','.join(header)}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != len(header):
                raise Unreadable(f"{where}: {len(row)} fields, {len(header)} expected")
            yield where, dict(zip(header, row))


def read_stages(path):
    stages = []
    for where, row in read_rows(path, STAGE_HEADER):
        stage = {"name": row["stage"]}
        for role in ("cell", "tap", "fill", "macro"):
            stage[role] = number(row[f"{role}_area_um2"], where)
            stage[f"{role}_count"] = number(row[f"{role}s"], where, int)
        stages.append(stage)
    if len(stages) < 2:
        raise Unreadable(f"{path}: {len(stages)} stages, two or more expected")
    return stages


def read_changes(path, stage):
    changes = []
    for where, row in read_rows(path, CHANGE_HEADER):
        if row["stage"] != stage:
            raise Unreadable(f"{where}: stage '{row['stage']}' in the file of {stage}")
        kind, group, change = row["kind"], row["class"], row["change"]
        if kind not in KINDS or group != KINDS[kind]:
            raise Unreadable(f"{where}: unknown class '{group}' of kind '{kind}' ({row['instance']})")
        before, after = row["master_before"], row["master_after"]
        shapes = {"added": not before and after, "removed": before and not after,
                  "resized": before and after and before != after}
        if change not in shapes or not shapes[change]:
            raise Unreadable(f"{where}: change '{change}' does not fit masters '{before}' and '{after}'")
        area = number(row["area_change_um2"], where)
        sink = row["sink_class"]
        if group == "hold" and change != "removed":
            if sink not in SINK_CLASSES:
                raise Unreadable(f"{where}: unknown sink class '{sink}' of hold buffer {row['instance']}")
        elif sink:
            raise Unreadable(f"{where}: sink class '{sink}' on a cell that is not a hold buffer")
        changes.append({"instance": row["instance"], "change": change, "kind": kind, "class": group,
                        "area": area, "sink": sink, "sinks": row["sinks"].split()})
    return changes


def cross_check(previous, stage, changes):
    faults = []
    for roles, label in ((set(CLASSES), "cell"), ({"tap"}, "tap"), ({"fill"}, "fill"), ({"macro"}, "macro")):
        rows = [change for change in changes if change["class"] in roles]
        area = sum((change["area"] for change in rows), Decimal(0))
        growth = stage[label] - previous[label]
        if abs(area - growth) > TOLERANCE:
            faults.append(f"{stage['name']}: {label} changes add to {area} um2, the stages differ by {growth} um2")
        count = sum(1 for change in rows if change["change"] == "added") \
            - sum(1 for change in rows if change["change"] == "removed")
        difference = stage[f"{label}_count"] - previous[f"{label}_count"]
        if count != difference:
            faults.append(f"{stage['name']}: {label} changes add {count} instances, the stages differ by {difference}")
    return faults


def table(title, header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    print(title)
    print("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                    for column, (text, width) in enumerate(zip(header, widths))))
    print("  ".join("-" * width for width in widths))
    for line in rows:
        print("  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                        for column, (text, width) in enumerate(zip(line, widths))))
    print()


def area_text(value):
    return f"{value:+.2f}" if value else "0.00"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder with stage_area.csv and changes_STAGE.csv")
    arguments = parser.parse_args()

    try:
        stages = read_stages(arguments.folder / "stage_area.csv")
        changes = {stage["name"]: read_changes(arguments.folder / f"changes_{stage['name']}.csv", stage["name"])
                   for stage in stages[1:]}
    except Unreadable as error:
        print(f"repair area: unreadable input, {error}")
        print("repair area: FAIL")
        return 2

    faults = []
    for previous, stage in zip(stages, stages[1:]):
        faults += cross_check(previous, stage, changes[stage["name"]])

    # Area by class
    rows = []
    totals = {group: Decimal(0) for group in CLASSES}
    for previous, stage in zip(stages, stages[1:]):
        sums = {group: Decimal(0) for group in CLASSES}
        for change in changes[stage["name"]]:
            if change["class"] in sums:
                sums[change["class"]] += change["area"]
        for group in CLASSES:
            totals[group] += sums[group]
        rows.append([stage["name"], f"{stage['cell']:.2f}", area_text(stage["cell"] - previous["cell"])]
                    + [area_text(sums[group]) for group in CLASSES])
    rows.append([f"{stages[0]['name']} to {stages[-1]['name']}", "",
                 area_text(stages[-1]["cell"] - stages[0]["cell"])] + [area_text(totals[group]) for group in CLASSES])
    print(f"Cell area, tap, fill and macros excluded: {stages[0]['name']} {stages[0]['cell']:.2f} um2")
    print()
    table("Area added by class, um2", ["stage", "cell area", "growth"] + list(CLASSES.values()), rows)

    # Counts by class
    rows = []
    for stage in stages[1:]:
        for group in list(CLASSES) + sorted(OUTSIDE):
            selected = [change for change in changes[stage["name"]] if change["class"] == group]
            if not selected:
                continue
            counts = [sum(1 for change in selected if change["change"] == kind) for kind in ("added", "removed", "resized")]
            rows.append([stage["name"], CLASSES.get(group, group)] + counts
                        + [area_text(sum((change["area"] for change in selected), Decimal(0)))])
    table("Cells by class", ["stage", "class", "added", "removed", "resized", "area um2"], rows)

    # Counts by kind
    rows = []
    for stage in stages[1:]:
        kinds = sorted({change["kind"] for change in changes[stage["name"]]})
        for kind in kinds:
            selected = [change for change in changes[stage["name"]] if change["kind"] == kind]
            rows.append([stage["name"], kind, CLASSES.get(KINDS[kind], KINDS[kind]), len(selected),
                         area_text(sum((change["area"] for change in selected), Decimal(0)))])
    table("Cells by kind of name", ["stage", "kind", "class", "cells", "area um2"], rows)

    # Hold buffers by sink
    rows = []
    also_scan = 0
    for stage in stages[1:]:
        holds = [change for change in changes[stage["name"]] if change["class"] == "hold" and change["sink"]]
        if not holds:
            continue
        line = [stage["name"]]
        for sink in SINK_CLASSES:
            selected = [change for change in holds if change["sink"] == sink]
            line.append(f"{len(selected)} / {sum((change['area'] for change in selected), Decimal(0)):.2f}")
        rows.append(line)
        also_scan += sum(1 for change in holds if change["sink"] != "scan"
                         and any(pin.endswith("/SI") for pin in change["sinks"]))
    table("Hold buffers by sink class, cells / um2", ["stage"] + SINK_CLASSES, rows)
    print(f"Hold buffers placed outside the scan class that also drive an SI pin: {also_scan}")
    print()

    for fault in faults:
        print(f"repair area: {fault}")
    if faults:
        print("repair area: FAIL")
        return 1
    print("repair area: PASS, the classes add up to the change of every stage's area and count")
    return 0


if __name__ == "__main__":
    sys.exit(main())
