#!/usr/bin/env python3
"""Find sign-off DRC seeds whose draw holds given windows, and let only those runs finish.

Each seed's run cuts its windows within seconds and then runs the deck for minutes. This starts the runs a few
at a time, reads each run's window cuts as soon as they are written, stops the runs whose draw holds none of
the wanted windows, and waits for the others, so that the windows left by a run of seeds can be judged
without running every seed in between. The windows are found as drc_windows.py finds them.
"""
import argparse
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_windows import window_box  # noqa: E402


def fail(message):
    print(f"drc seed screen: {message}", file=sys.stderr)
    sys.exit(2)


def windows_of(folder, columns, rows, count):
    files = sorted(Path(folder).glob("window*.gds"))
    if len(files) < count:
        return None
    cells = set()
    for path in files:
        box, die = window_box(path)
        cells.add((int(((box.left + box.right) / 2) // (die.width() / columns)),
                   int(((box.bottom + box.top) / 2) // (die.height() / rows))))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True, type=Path, help="folder for the runs, one seedN folder each")
    parser.add_argument("--want", nargs="+", required=True, help="windows as column,row")
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--last", type=int, required=True)
    parser.add_argument("--parallel", type=int, default=4)
    parser.add_argument("--windows", type=int, default=44, help="windows in one draw")
    parser.add_argument("--columns", type=int, default=18)
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--cut-timeout", type=float, default=300.0)
    args = parser.parse_args()

    wanted = {tuple(int(value) for value in item.split(",")) for item in args.want}
    args.out.mkdir(parents=True, exist_ok=True)
    pending = list(range(args.first, args.last + 1))
    running = {}
    kept = {}
    while True:
        covered = set().union(*kept.values()) if kept else set()
        if wanted <= covered or (not pending and all(seed in kept for seed in running)):
            break
        while pending and len([seed for seed in running if seed not in kept]) < args.parallel:
            seed = pending.pop(0)
            log = open(args.out / f"seed{seed}.log", "w")
            process = subprocess.Popen(["signoff", "run", args.config, "--only", "drc", "--seed", str(seed), "--out",
                                        str(args.out / f"seed{seed}")], stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            running[seed] = (process, time.time())
        time.sleep(2)
        for seed, (process, started) in list(running.items()):
            if seed in kept:
                continue
            cells = windows_of(args.out / f"seed{seed}" / "drc", args.columns, args.rows, args.windows)
            if cells is None:
                if process.poll() is not None:
                    fail(f"seed {seed}: the run ended before its windows were cut")
                if time.time() - started > args.cut_timeout:
                    fail(f"seed {seed}: no windows after {args.cut_timeout:.0f} s")
                continue
            found = (cells & wanted) - covered
            if found:
                kept[seed] = found
                print(f"seed {seed}: holds {' '.join(f'{c},{r}' for c, r in sorted(found))}, left to finish",
                      flush=True)
            else:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                del running[seed]
                print(f"seed {seed}: holds none that is still wanted, stopped", flush=True)
    for seed, (process, _) in list(running.items()):
        if seed not in kept:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
    for seed in kept:
        process, _ = running[seed]
        status = process.wait()
        print(f"seed {seed}: finished, exit {status}", flush=True)
        if status != 0:
            fail(f"seed {seed}: the run failed, see {args.out}/seed{seed}.log")
    left = wanted - set().union(*kept.values()) if kept else wanted
    print(f"drc seed screen: kept seeds {' '.join(str(seed) for seed in sorted(kept))}"
          + (f", windows still not drawn: {' '.join(f'{c},{r}' for c, r in sorted(left))}" if left else ""))
    if left:
        sys.exit(1)


if __name__ == "__main__":
    main()
