#!/usr/bin/env python3
"""Which of the die's DRC windows each sign-off DRC run checked, its verdict, and how many all runs together cover."""
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

# Cut layers, which the window cut clips; the cell rails and boundary run past it
CUT_LAYERS = {21, 25, 35, 45}


def fail(message):
    print(f"drc windows: {message}", file=sys.stderr)
    sys.exit(2)


def window_box(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in CUT_LAYERS:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                box = region.bbox() if box is None else box + region.bbox()
    if box is None:
        fail(f"{path}: no cut shapes")
    return box.to_dtype(layout.dbu), top.dbbox()


def verdict(folder):
    path = Path(folder).parent / "report.json"
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["drc"]
        figures = check["figures"]
        gds = [digest for name, digest in report["inputs"].items() if name.endswith(".gds")]
        return check["status"].upper(), figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"], gds
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no drc verdict ({error!r})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=18)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--json", help="write each run's windows here")
    parser.add_argument("--changed", help="places of the cells that an ECO changed (scripts/eco_changed_area.py); "
                        "every window that holds one, and each of its neighbours, must have been judged")
    parser.add_argument("--inner-only", action="store_true", help="only the windows that hold a change must have "
                        "been judged, as for the wires of a metal-only ECO; those around it are reported")
    args = parser.parse_args()

    covered = {}
    layouts = set()
    passed = True
    total = args.columns * args.rows
    for folder in args.runs:
        files = sorted(Path(folder).glob("window*.gds"), key=lambda p: int(re.findall(r"\d+", p.name)[0]))
        if not files:
            fail(f"{folder}: no window GDS")
        status, markers, stock, gds = verdict(folder)
        layouts.add(tuple(gds))
        passed = passed and status == "PASS" and markers == 0
        cells = set()
        for path in files:
            box, die = window_box(path)
            pitch_x = die.width() / args.columns
            pitch_y = die.height() / args.rows
            centre_x = (box.left + box.right) / 2
            centre_y = (box.bottom + box.top) / 2
            column = int(centre_x // pitch_x)
            row = int(centre_y // pitch_y)
            if box.width() > 1.5 * pitch_x or box.height() > 1.5 * pitch_y:
                fail(f"{path}: {box} is larger than one window")
            cells.add((column, row))
        if len(cells) != len(files):
            fail(f"{folder}: {len(files)} windows map to {len(cells)} places")
        covered[folder] = sorted(cells)
        print(f"{folder}: {len(cells)} windows, drc {status}, {markers} judged markers, {stock} stock markers")
    if len(layouts) != 1:
        fail("the runs judged different GDS files")
    union = set().union(*map(set, covered.values()))
    print(f"all runs: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    for row in reversed(range(args.rows)):
        print("  " + "".join("#" if (column, row) in union else "." for column in range(args.columns)))
    if args.json:
        Path(args.json).write_text(json.dumps({k: [list(c) for c in v] for k, v in covered.items()}, indent=1))
    if args.changed:
        changed = json.loads(Path(args.changed).read_text())
        x0, y0, x1, y1 = changed["die"]
        pitch_x = (x1 - x0) / args.columns
        pitch_y = (y1 - y0) / args.rows
        inner = {(min(int((x - x0) // pitch_x), args.columns - 1), min(int((y - y0) // pitch_y), args.rows - 1))
                 for x, y in changed["points"]}
        if not inner:
            fail(f"{args.changed}: no changed cells")
        around = {(column + dx, row + dy) for column, row in inner for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                  if 0 <= column + dx < args.columns and 0 <= row + dy < args.rows} - inner
        for name, windows in (("over the change", inner), ("around it", around)):
            left = sorted(windows - union)
            print(f"windows {name}: {len(windows & union)} of {len(windows)} judged"
                  + (f", not judged: {' '.join(f'{c},{r}' for c, r in left)}" if left else ""))
        print("  " + "\n  ".join("".join("#" if (c, r) in inner & union else "o" if (c, r) in inner
                                          else "+" if (c, r) in around & union else "-" if (c, r) in around else "."
                                          for c in range(args.columns)) for r in reversed(range(args.rows))))
        if (inner if args.inner_only else inner | around) - union:
            passed = False
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    main()
