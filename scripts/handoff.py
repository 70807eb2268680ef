#!/usr/bin/env python3
"""Collects the checked hand-off views of bchd, its technology set-up, cell lists and correlation records."""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

SETUP_FILES = ["setup.tcl", "setup.json", "setup.mk", "layer_rc.tcl", "tracks.tcl"]
VIEW_PATTERNS = ["bchd.gds", "bchd.lef", "bchd.v", "bchd_*.spef", "bchd_*.lib", "bchd_*.sdc"]
FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT", "_SRAM": "SRAM"}


class Refused(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(source, target)


def checked_views(views, check):
    """The view files, each still as it was when the check passed."""
    listed = views / "views.sha256"
    if not listed.is_file():
        raise Refused(f"{listed} is missing, run make views")
    sums = {}
    for line in listed.read_text().splitlines():
        digest, name = line.split(maxsplit=1)
        sums[name.lstrip("*")] = digest
    names = sorted({path.name for pattern in VIEW_PATTERNS for path in views.glob(pattern)})
    if sorted(sums) != names:
        raise Refused(f"the views in {views} differ from those listed in {listed}")
    for name in names:
        if sha256(views / name) != sums[name]:
            raise Refused(f"{views / name} changed after its checksum was taken")
    if not check.is_file() or "check_views: PASS" not in check.read_text():
        raise Refused(f"{check} holds no passing check of the views, run make check-views")
    return names


def lef_macros(paths):
    """{macro: {"class": text, "pins": {pin: (direction, use)}}} from LEF files."""
    macros = {}
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "pins": {}}
            elif macro and words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = ["", "SIGNAL"]
            elif pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin][0] = words[1]
            elif pin and words[0] == "USE":
                macros[macro]["pins"][pin][1] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return macros


def liberty_cells(paths):
    cells = set()
    pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                found = pattern.match(line)
                if found:
                    cells.add(found.group(1))
    return cells


def read_def(path):
    """Instance masters, and the (instance, pin) connections of the nets marked USE CLOCK."""
    masters = {}
    connections = []
    section = None
    header = None

    def finish(words):
        if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
            connections.extend((words[at + 1], words[at + 2]) for at, word in enumerate(words)
                               if word == "(" and words[at + 1] != "PIN")

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "END"):
                section = words[0] if words[-1] == ";" else None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    header = words[2:]
                elif header is None:
                    continue
                elif words[0] == "NEW" or words[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"],
                                                         ["+", "NOSHIELD"]):
                    finish(header)
                    header = None
                    continue
                else:
                    header.extend(words)
                if header and header[-1] == ";":
                    finish(header)
                    header = None
    if not masters:
        raise Refused(f"{path} has no components")
    return masters, connections


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def cell_lists(setup, def_path):
    masters, clock_pins = read_def(def_path)
    macros = lef_macros([setup["tech_lef"]] + setup["cell_lefs"] + setup["macro_lefs"])
    used = Counter(masters.values())
    unknown = sorted(master for master in used if master not in macros)
    if unknown:
        raise Refused(f"masters of {def_path} without a LEF view: {', '.join(unknown[:5])}")

    library = set()
    for corner in ("slow_libs", "typical_libs", "fast_libs"):
        library |= liberty_cells(setup[corner])
    allowed = sorted(cell for cell in library if cell in macros
                     and not any(fnmatch.fnmatchcase(cell, pattern) for pattern in setup["dont_use"]))

    def pins(master):
        return macros[master]["pins"]

    clock_tree = Counter()
    for instance, pin in clock_pins:
        if instance not in masters:
            raise Refused(f"a clock net of {def_path} meets {instance}, which is not among its components")
        master = masters[instance]
        if pins(master).get(pin, [""])[0] == "OUTPUT" and macros[master]["class"].startswith("CORE"):
            clock_tree[master] += 1
    if not clock_tree:
        raise Refused(f"no clock net of {def_path} has a driving cell")
    scan = Counter({master: count for master, count in used.items() if {"SI", "SE"} <= set(pins(master))})
    gates = Counter({master: count for master, count in used.items() if {"CLK", "GCLK"} <= set(pins(master))})
    taps = Counter({master: used.get(master, 0) for master in [setup["tap_cell"]]})
    fill = Counter({master: used.get(master, 0) for master in setup["fill_cells"]})

    logic = [master for master in masters.values() if flavour(master) and master not in setup["fill_cells"]
             and master != setup["tap_cell"]]
    shares = Counter(flavour(master) for master in logic)
    flavours = {
        "loaded": setup["flavours"],
        "slvt_cap_pct": setup["slvt_cap_pct"],
        "instances": len(logic),
        "by_flavour": {name: {"instances": count, "pct": round(100.0 * count / len(logic), 2)}
                       for name, count in sorted(shares.items())},
    }
    slvt = flavours["by_flavour"].get("SLVT", {"pct": 0.0})["pct"]
    if slvt > setup["slvt_cap_pct"]:
        raise Refused(f"SLVT is {slvt}% of the instances, over the cap of {setup['slvt_cap_pct']}%")
    flavours["slvt_pct"] = slvt
    return {
        "used": dict(sorted(used.items())),
        "allowed": allowed,
        "dont_use": {pattern: setup["dont_use_reasons"].get(pattern, "") for pattern in setup["dont_use"]},
        "clock_tree": dict(sorted(clock_tree.items())),
        "scan": dict(sorted(scan.items())),
        "clock_gate": dict(sorted(gates.items())),
        "tap": dict(taps),
        "fill": dict(fill),
        "flavours": flavours,
    }


def write_lists(lists, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cells.json").write_text(json.dumps(lists, indent=2) + "\n")
    for name in ("used", "clock_tree", "scan", "clock_gate", "tap", "fill"):
        rows = [f"{cell} {count}" for cell, count in lists[name].items()]
        (folder / f"{name}.txt").write_text("\n".join(rows) + "\n")
    (folder / "allowed.txt").write_text("\n".join(lists["allowed"]) + "\n")
    (folder / "dont_use.txt").write_text(
        "\n".join(f"{pattern}  {reason}" for pattern, reason in lists["dont_use"].items()) + "\n")


def git_state(root):
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], cwd=root, capture_output=True, text=True, check=True)
    changed = [line[3:] for line in status.stdout.splitlines()]
    return commit.stdout.strip(), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--check", type=Path, required=True, help="result of the views' check")
    parser.add_argument("--setup", type=Path, required=True, help="folder of the generated technology set-up")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF")
    parser.add_argument("--record", type=Path, nargs="+", required=True, help="correlation records")
    parser.add_argument("--figures", type=Path, nargs="*", default=[], help="figures of the records")
    parser.add_argument("--spares", type=Path, required=True, help="spare list of the routed layout")
    parser.add_argument("--eco", type=Path, nargs="*", default=[], help="ECO records: changed layers, abstract check")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        names = checked_views(arguments.views, arguments.check)
        for name in SETUP_FILES:
            if not (arguments.setup / name).is_file():
                raise Refused(f"{arguments.setup / name} is missing, run make setup")
        for path in arguments.record + arguments.figures + [arguments.spares] + arguments.eco:
            if not path.is_file():
                raise Refused(f"{path} is missing")
        setup = json.loads((arguments.setup / "setup.json").read_text())
        lists = cell_lists(setup, arguments.def_path)
    except (Refused, OSError, KeyError, ValueError) as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1

    out = arguments.out
    if out.exists():
        shutil.rmtree(out)
    for name in names:
        copy(arguments.views / name, out / "views" / name)
    copy(arguments.check, out / "views" / "check_views.txt")
    for name in SETUP_FILES:
        copy(arguments.setup / name, out / "setup" / name)
    write_lists(lists, out / "cells")
    copy(arguments.spares, out / "cells" / "spares.csv")
    for path in arguments.record:
        copy(path, out / "records" / path.name)
    for path in arguments.figures:
        copy(path, out / "records" / "figures" / path.name)
    for path in arguments.eco:
        copy(path, out / "eco" / path.name)

    commit, changed = git_state(Path(__file__).resolve().parent.parent)
    files = [{"path": str(path.relative_to(out)), "sha256": sha256(path), "bytes": path.stat().st_size}
             for path in sorted(out.rglob("*")) if path.is_file()]
    manifest = {
        "design": "bchd",
        "commit": commit,
        "dirty": bool(changed),
        "changed": changed,
        "views_check": arguments.check.read_text().splitlines()[-1],
        "files": files,
    }
    (out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"handoff: {len(files)} files in {out}, commit {commit[:12]}{' with changes' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
