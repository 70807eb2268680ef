#!/usr/bin/env python3
"""Choose a short list of sign-off DRC seeds whose draws, with the whole run's own, hold every wanted window.

Each seed's run cuts its windows within seconds and then runs the deck for minutes. This starts the runs of a
range of seeds a few at a time, reads each run's window cuts, stops every run once its cuts are read, and then
picks seeds greedily, the one that adds the most wanted windows first. Only the chosen seeds then need to run
in full. A draw follows the routed database, so the list holds for the layout it was chosen on.
"""
import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_seed_screen import windows_of  # noqa: E402


def fail(message):
    print(f"drc seed cover: {message}", file=sys.stderr)
    sys.exit(2)


def stop_deck(folder):
    """The deck's runs of the windows already cut outlive their sign-off run, so they are stopped by folder."""
    subprocess.run(["pkill", "-KILL", "-f", str(folder.resolve()) + "/"], check=False)


def keep_windows(out, seed, cells):
    """A stopped run's folder takes over half a gigabyte, so only its windows are kept."""
    (out / f"seed{seed}.windows").write_text(json.dumps(sorted(cells)))
    shutil.rmtree(out / f"seed{seed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True, type=Path, help="folder for the cut runs, one seedN folder each")
    parser.add_argument("--contents", required=True, type=Path,
                        help="window table of drc_window_contents.py, whose windows with cells are wanted")
    parser.add_argument("--judged", required=True, type=Path, help="drc folder of the whole sign-off run")
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--last", type=int, required=True)
    parser.add_argument("--parallel", type=int, default=4)
    parser.add_argument("--windows", type=int, default=44, help="windows in one draw")
    parser.add_argument("--columns", type=int, default=18)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--cut-timeout", type=float, default=300.0)
    parser.add_argument("--json", type=Path, help="write each seed's windows here")
    parser.add_argument("--reuse", action="store_true", help="take the cuts of seeds already in --out")
    args = parser.parse_args()

    # Windows with cells, from the contents table
    wanted = set()
    try:
        lines = args.contents.read_text().splitlines()
    except OSError as error:
        fail(f"{args.contents}: {error.strerror}")
    header = lines[0].split("\t") if lines else []
    if not {"column", "row", "content"} <= set(header):
        fail(f"{args.contents}: no column, row and content columns")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        try:
            place = (int(row["column"]), int(row["row"]))
            content = row["content"]
        except (KeyError, ValueError):
            fail(f"{args.contents}: unreadable row: {line}")
        if content in ("cells+wires", "cells"):
            wanted.add(place)
    if not wanted:
        fail(f"{args.contents}: no window holds cells")

    judged = windows_of(args.judged, args.columns, args.rows, args.windows)
    if judged is None:
        fail(f"{args.judged}: fewer than {args.windows} window cuts")

    # Cut every seed's windows, then stop its run
    args.out.mkdir(parents=True, exist_ok=True)
    pending = list(range(args.first, args.last + 1))
    running = {}
    draws = {}
    if args.reuse:
        for seed in list(pending):
            kept = args.out / f"seed{seed}.windows"
            cells = windows_of(args.out / f"seed{seed}" / "drc", args.columns, args.rows, args.windows)
            if cells is not None:
                keep_windows(args.out, seed, cells)
            elif kept.exists():
                cells = {tuple(place) for place in json.loads(kept.read_text())}
            if cells is not None:
                draws[seed] = cells
                pending.remove(seed)
    while pending or running:
        while pending and len(running) < args.parallel:
            seed = pending.pop(0)
            log = open(args.out / f"seed{seed}.log", "w")
            process = subprocess.Popen(["signoff", "run", args.config, "--only", "drc", "--seed", str(seed), "--out",
                                        str(args.out / f"seed{seed}")], stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            running[seed] = (process, time.time())
        time.sleep(2)
        for seed, (process, started) in list(running.items()):
            cells = windows_of(args.out / f"seed{seed}" / "drc", args.columns, args.rows, args.windows)
            if cells is None:
                if process.poll() is not None:
                    fail(f"seed {seed}: the run ended before its windows were cut")
                if time.time() - started > args.cut_timeout:
                    os.killpg(process.pid, signal.SIGTERM)
                    stop_deck(args.out / f"seed{seed}")
                    fail(f"seed {seed}: no windows after {args.cut_timeout:.0f} s")
                continue
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            stop_deck(args.out / f"seed{seed}")
            keep_windows(args.out, seed, cells)
            del running[seed]
            draws[seed] = cells
    if args.json:
        args.json.write_text(json.dumps({seed: sorted(cells) for seed, cells in draws.items()}, indent=1))

    # Greedy cover of what the whole run left
    left = wanted - judged
    chosen = []
    while left:
        seed = max(sorted(draws), key=lambda candidate: len(draws[candidate] & left))
        gain = draws[seed] & left
        if not gain:
            break
        chosen.append(seed)
        left -= gain
        print(f"seed {seed}: adds {len(gain)} windows, {len(left)} left", flush=True)
    print(f"drc seed cover: {len(wanted)} windows with cells, {len(wanted & judged)} in the whole run's draw, "
          f"seeds {' '.join(str(seed) for seed in chosen)}"
          + (f", windows in no draw of seeds {args.first} to {args.last}: "
             f"{' '.join(f'{c},{r}' for c, r in sorted(left))}" if left else ""))
    if left:
        sys.exit(1)


if __name__ == "__main__":
    main()
