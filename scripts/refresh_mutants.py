#!/usr/bin/env python3
"""Hand-made mutants of one RTL file, each with a file list for a testbench, and the verdict of their runs."""

import argparse
import json
import sys
from pathlib import Path



def fail(message):
    print(f"mutants: {message}", file=sys.stderr)
    sys.exit(2)


def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: want a name, the text and its mutant, tab-separated")
        mutants.append(fields)
    if not mutants:
        fail(f"{path}: no mutants")
    return mutants


def files(args):
    design = json.loads(Path(args.design).read_text())
    sources = design["files"]
    regs = [path for path in sources if Path(path).name == args.target]
    if len(regs) != 1:
        fail(f"{args.design} names {len(regs)} files called {args.target}")
    text = Path(regs[0]).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    names = ["unchanged"]
    folders = {"unchanged": text}
    for name, original, mutated in read_mutants(args.mutants):
        if text.count(original) != 1:
            fail(f"mutant {name}: its text occurs {text.count(original)} times in {regs[0]}, not once")
        if name in folders:
            fail(f"mutant {name} is listed twice")
        folders[name] = text.replace(original, mutated)
        names.append(name)
    # The design's defines, NAME=VALUE strings or a table, open each file list
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    for name, body in folders.items():
        folder = out / name
        folder.mkdir(exist_ok=True)
        (folder / args.target).write_text(body)
        listed = [f"+define+{define}" for define in defines]
        listed += [str(folder / args.target) if path == regs[0] else path for path in sources]
        listed += args.models + (args.bench or design["bench"]["files"])
        (folder / "files.f").write_text("\n".join(listed) + "\n")
    (out / "mutants.txt").write_text("\n".join(names) + "\n")
    (out / "verdict.json").write_text(json.dumps({"pass_line": args.pass_line, "fail_text": args.fail_text}) + "\n")
    print(f"mutants: {len(names) - 1} mutants of {args.target} and the unchanged RTL in {out}")


def verdict(args):
    out = Path(args.out)
    names = (out / "mutants.txt").read_text().split()
    texts = json.loads((out / "verdict.json").read_text())
    survivors = []
    failed = False
    for name in names:
        runs = sorted((out / name).glob("run_*.status"))
        if not runs:
            fail(f"{name}: no run")
        outcomes = []
        for status in runs:
            code = status.read_text().strip()
            log = status.with_suffix(".log").read_text(errors="replace") if status.with_suffix(".log").exists() else ""
            test = status.stem[len("run_"):]
            if code == "0" and texts["pass_line"] in [line.strip() for line in log.splitlines()]:
                outcomes.append((test, "pass"))
            elif code in ("1",) and texts["fail_text"] in log:
                outcomes.append((test, "fail"))
            else:
                outcomes.append((test, f"no verdict (exit {code})"))
        text = ", ".join(f"{test} {result}" for test, result in outcomes)
        if any(result.startswith("no verdict") for _, result in outcomes):
            failed = True
            print(f"{name:22s} ERROR  {text}")
        elif name == "unchanged":
            ok = all(result == "pass" for _, result in outcomes)
            failed |= not ok
            print(f"{name:22s} {'passes' if ok else 'FAILS'}  {text}")
        elif any(result == "fail" for _, result in outcomes):
            print(f"{name:22s} caught  {text}")
        else:
            survivors.append(name)
            print(f"{name:22s} SURVIVES  {text}")
    caught = len(names) - 1 - len(survivors)
    print(f"mutants: {caught} of {len(names) - 1} caught" + (f", surviving: {' '.join(survivors)}" if survivors else ""))
    if survivors or failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("files")
    make.add_argument("--design", required=True, help="design.json of the patched copy")
    make.add_argument("--mutants", required=True)
    make.add_argument("--models", nargs="+", default=[], help="memory and cell models")
    make.add_argument("--out", required=True)
    make.add_argument("--target", default="bchd_regs.sv", help="name of the RTL file that the mutants change")
    make.add_argument("--bench", nargs="+", help="testbench files, in place of the design's bench")
    make.add_argument("--pass-line", default="BENCH PASS", help="a line of the log that a passing run prints")
    make.add_argument("--fail-text", default="BENCH FAIL", help="text in the log of a run that fails its checks")
    judge = commands.add_parser("verdict")
    judge.add_argument("--out", required=True)
    args = parser.parse_args()
    files(args) if args.command == "files" else verdict(args)


if __name__ == "__main__":
    main()
