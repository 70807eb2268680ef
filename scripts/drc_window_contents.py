#!/usr/bin/env python3
"""What each DRC window of the die holds in the routed DEF, and which sign-off draws judged it."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SPACER_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}
SWAPPED = {"E", "W", "FE", "FW"}
NUMBER = re.compile(r"-?\d+$")


def fail(message):
    print(f"drc window contents: {message}", file=sys.stderr)
    sys.exit(2)


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = [w for w in words[1:] if w != ";"]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                if None in macros[name].values():
                    fail(f"{path}: macro {name} has no CLASS or SIZE")
                name = None
    if not macros:
        fail("no macro in the LEF files")
    return macros


def sections(path):
    """Yields the header read so far, and each section's name, declared count and statements as token lists."""
    names = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"}
    header = {}
    current = None
    statements = []
    tokens = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "DIEAREA":
                    header["die"] = [int(w) for w in words if NUMBER.match(w)]
                elif words[0] == "UNITS":
                    header["units"] = int(words[3])
                elif words[0] in names and len(words) == 3:
                    current = words[0]
                    declared = int(words[1])
                    statements, tokens = [], []
                continue
            if words == ["END", current]:
                if tokens:
                    fail(f"{current}: statement without its ';' at the end")
                yield header, current, declared, statements
                current = None
                continue
            for word in words:
                if word == ";":
                    statements.append(tokens)
                    tokens = []
                else:
                    tokens.append(word)
    if current is not None:
        fail(f"{path}: {current} has no END")


class Grid:
    def __init__(self, die, columns, rows):
        self.x0, self.y0, self.x1, self.y1 = die
        self.columns, self.rows = columns, rows
        self.cells = defaultdict(lambda: defaultdict(int))
        self.macros = defaultdict(set)

    def span(self, low, high, origin, size, count):
        # Exact integer arithmetic: the row pitch of this die is not a whole number of DEF units
        first = (low - origin) * count // size
        last = max(first, -((origin - high) * count // size) - 1)
        return range(max(first, 0), min(last, count - 1) + 1)

    def windows(self, box):
        x_low, y_low, x_high, y_high = box
        for column in self.span(x_low, x_high, self.x0, self.x1 - self.x0, self.columns):
            for row in self.span(y_low, y_high, self.y0, self.y1 - self.y0, self.rows):
                yield column, row

    def add(self, box, kind):
        for window in self.windows(box):
            self.cells[window][kind] += 1


def place(macro, size, units, x, y, orientation):
    width, height = round(size[0] * units), round(size[1] * units)
    if orientation in SWAPPED:
        width, height = height, width
    return x, y, x + width, y + height


def read_components(statements, macros, units, grid):
    for tokens in statements:
        if tokens[0] != "-" or len(tokens) < 3:
            fail(f"component statement not understood: {' '.join(tokens[:6])}")
        name, macro = tokens[1], tokens[2]
        if macro not in macros:
            fail(f"{name}: no LEF for {macro}")
        status = next((i for i, t in enumerate(tokens) if t in ("PLACED", "FIXED", "COVER")), None)
        if status is None or tokens[status + 1] != "(" or tokens[status + 4] != ")":
            fail(f"{name}: not placed")
        x, y = int(tokens[status + 2]), int(tokens[status + 3])
        box = place(macro, macros[macro]["size"], units, x, y, tokens[status + 5])
        kind = macros[macro]["class"]
        if kind[0] == "BLOCK":
            for window in grid.windows(box):
                grid.macros[window].add(name)
            grid.add(box, "macro")
        elif kind[0] == "CORE":
            grid.add(box, "fill" if SPACER_CLASSES & set(kind[1:]) else "logic")
        else:
            fail(f"{name}: LEF class {' '.join(kind)} is neither CORE nor BLOCK")


def transform(orientation, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def read_pins(statements, grid):
    for tokens in statements:
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        kind = "supply" if use in ("POWER", "GROUND") else "pin"
        rects = []
        index = 0
        while index < len(tokens):
            if tokens[index] in ("POLYGON", "VIA"):
                fail(f"pin {tokens[1]}: {tokens[index]} shapes are not read")
            if tokens[index] == "LAYER":
                numbers = [int(t) for t in tokens[index + 2:index + 12] if NUMBER.match(t)][:4]
                rects.append(numbers)
            if tokens[index] in ("PLACED", "FIXED", "COVER"):
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                orientation = tokens[index + 5]
                for x1, y1, x2, y2 in rects:
                    corners = [transform(orientation, a, b) for a, b in ((x1, y1), (x2, y2))]
                    xs, ys = [x + c[0] for c in corners], [y + c[1] for c in corners]
                    grid.add((min(xs), min(ys), max(xs), max(ys)), kind)
                rects = []
            index += 1
        if rects:
            fail(f"pin {tokens[1]}: shapes without a placement")


def read_point(tokens, index, last):
    """Parses '( x y [ext] )' with '*' for the previous value; returns the point and the next index."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        fail(f"point not understood: {' '.join(tokens[index:end + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                fail("'*' with no point before it")
            point.append(last[axis])
        elif NUMBER.match(value):
            point.append(int(value))
        else:
            fail(f"point not understood: {' '.join(tokens[index:end + 1])}")
    return tuple(point), end + 1


def read_routes(tokens, kind, special, grid):
    """Marks the windows of each wire segment, via and patch of one net."""
    index = tokens.index("+") if "+" in tokens else len(tokens)
    routing = False
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            key = tokens[index + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                routing, last = True, None
                index += 3
                if special and NUMBER.match(tokens[index]):
                    index += 1
            elif routing and key in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif key == "RECT" and special:
                first, index = read_point(tokens, index + 3, None)
                second, index = read_point(tokens, index, first)
                grid.add((min(first[0], second[0]), min(first[1], second[1]),
                          max(first[0], second[0]), max(first[1], second[1])), kind)
                routing = False
            elif key in ("POLYGON", "VIA", "SHIELD"):
                fail(f"net {tokens[1]}: + {key} is not read")
            else:
                routing = False
                index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            last = None
            index += 2
            if special and NUMBER.match(tokens[index]):
                index += 1
        elif token == "(":
            point, index = read_point(tokens, index, last)
            if last is not None:
                grid.add((min(last[0], point[0]), min(last[1], point[1]),
                          max(last[0], point[0]), max(last[1], point[1])), kind)
            last = point
        elif token == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"net {tokens[1]}: RECT not understood")
            dx1, dy1, dx2, dy2 = (int(t) for t in tokens[index + 2:index + 6])
            grid.add((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), kind)
            index += 7
        elif token == "VIRTUAL":
            last, index = read_point(tokens, index + 1, last)
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif re.match(r"[A-Za-z_]", token) and last is not None:
            grid.add((last[0], last[1], last[0], last[1]), kind)
            index += 1
        else:
            fail(f"net {tokens[1]}: '{token}' not understood")


def read_def(path, macros, columns, rows):
    grid = None
    seen = set()
    for header, section, declared, statements in sections(path):
        if grid is None:
            die = header.get("die")
            if not die or len(die) != 4 or "units" not in header:
                fail(f"{path}: no rectangular DIEAREA or no UNITS before {section}")
            grid = Grid(die, columns, rows)
            units = header["units"]
        if len(statements) != declared:
            fail(f"{section}: {declared} declared, {len(statements)} read")
        if section == "COMPONENTS":
            read_components(statements, macros, units, grid)
        elif section == "PINS":
            read_pins(statements, grid)
        else:
            special = section == "SPECIALNETS"
            for tokens in statements:
                use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
                kind = "supply" if special or use in ("POWER", "GROUND") else "wire"
                read_routes(tokens, kind, special, grid)
        seen.add(section)
    missing = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"} - seen
    if missing:
        fail(f"{path}: no {', '.join(sorted(missing))} section")
    if not any(counts["logic"] for counts in grid.cells.values()):
        fail(f"{path}: no standard cell placed")
    if not any(counts["wire"] for counts in grid.cells.values()):
        fail(f"{path}: no routed signal wire")
    return grid


def read_draws(path, columns, rows):
    try:
        draws = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not isinstance(draws, dict) or not draws:
        fail(f"{path}: no draws")
    judged = defaultdict(list)
    for draw, windows in draws.items():
        if not isinstance(windows, list) or not windows:
            fail(f"{path}: {draw} has no windows")
        for window in windows:
            if not (isinstance(window, list) and len(window) == 2 and all(isinstance(v, int) for v in window)):
                fail(f"{path}: {draw} has window {window!r}, not a column and row")
            column, row = window
            if not (0 <= column < columns and 0 <= row < rows):
                fail(f"{path}: {draw} has window {column},{row} outside the {columns} x {rows} grid")
            judged[(column, row)].append(draw)
    return list(draws), judged


def content(counts):
    cells = counts["logic"] + counts["fill"] > 0
    wires = counts["wire"] + counts["pin"] > 0
    if cells and wires:
        return "cells+wires"
    if cells or wires:
        return "cells" if cells else "wires"
    return "macro/supply" if counts["macro"] + counts["supply"] else "empty"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--windows", help="draws and their windows, as drc_windows.py --json writes them")
    parser.add_argument("--columns", type=int, default=18)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--table", help="write one row for each window here")
    parser.add_argument("--all", action="store_true", help="fail unless every window with cells or wires was judged")
    parser.add_argument("--cells", action="store_true", help="fail unless every window with cells was judged")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    grid = read_def(args.def_file, macros, args.columns, args.rows)
    draws, judged = read_draws(args.windows, args.columns, args.rows) if args.windows else ([], {})

    fields = ["column", "row", "x_um", "y_um", "content", "logic", "fill", "wire", "pin", "supply", "macros", "draws"]
    table = []
    width = (grid.x1 - grid.x0) / args.columns / 1000
    height = (grid.y1 - grid.y0) / args.rows / 1000
    for row in range(args.rows):
        for column in range(args.columns):
            counts = grid.cells[(column, row)]
            table.append({
                "column": column, "row": row,
                "x_um": f"{grid.x0 / 1000 + column * width:.3f}", "y_um": f"{grid.y0 / 1000 + row * height:.3f}",
                "content": content(counts),
                **{key: counts[key] for key in ("logic", "fill", "wire", "pin", "supply")},
                "macros": " ".join(sorted(grid.macros[(column, row)])),
                "draws": " ".join(judged.get((column, row), [])),
            })
    if args.table:
        lines = ["\t".join(fields)] + ["\t".join(str(entry[f]) for f in fields) for entry in table]
        Path(args.table).write_text("\n".join(lines) + "\n")

    # Summary and map, north up
    kinds = ["cells+wires", "cells", "wires", "macro/supply", "empty"]
    print(f"{'content':<14}{'windows':>8}{'judged':>8}")
    for kind in kinds:
        entries = [e for e in table if e["content"] == kind]
        print(f"{kind:<14}{len(entries):>8}{sum(bool(e['draws']) for e in entries):>8}")
    active = [e for e in table if e["content"] in ("cells+wires", "cells", "wires")]
    places = {(e["column"], e["row"]) for e in active}
    missed = [e for e in active if not e["draws"]]
    if args.windows:
        print(f"{len(draws)} draws judged {len(judged)} of {len(table)} windows, "
              f"{len(active) - len(missed)} of the {len(active)} with cells or wires")
    print("map: # judged with cells or wires, o not judged with cells or wires, + judged macro/supply, "
          "- not judged macro/supply")
    for row in reversed(range(args.rows)):
        marks = ""
        for entry in table[row * args.columns:(row + 1) * args.columns]:
            active_window = (entry["column"], entry["row"]) in places
            marks += ("#" if active_window else "+") if entry["draws"] else ("o" if active_window else "-")
        print("  " + marks)
    if args.windows:
        for entry in missed:
            print(f"not judged: window {entry['column']},{entry['row']} at ({entry['x_um']}, {entry['y_um']}) "
                  f"{entry['content']}, {entry['logic']} logic and {entry['fill']} fill cells, "
                  f"{entry['wire']} wire and {entry['pin']} pin shapes, macros {entry['macros'] or 'none'}")
    if args.all and (not args.windows or missed):
        sys.exit(1)
    if args.cells and (not args.windows or any(entry["content"] in ("cells+wires", "cells") for entry in missed)):
        sys.exit(1)


if __name__ == "__main__":
    main()
