#!/usr/bin/env python3
"""File lists and log verdict of the bench for unknown bchd outputs after reset."""

import argparse
import json
import re
import sys
from pathlib import Path

from netlist_models import write_flavour_models

BENCH = Path(__file__).resolve().parent.parent / "tests" / "reset_x_tb.sv"
CONTROLS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready", "s_axil_arready",
            "s_axil_bvalid", "s_axil_rvalid", "irq"]
DATA = ["m_axis", "s_axil_r", "s_axil_b"]
REGISTERS = ["ID", "CONFIG", "CTRL", "STATUS", "IRQ_STATUS", "IRQ_ENABLE", "CODEWORDS", "UNCORRECTABLE_COUNT",
             "CORRECTED_BITS", "FRAMING_COUNT", "OVERFLOW_COUNT", "LAST_STATUS", "COUNTER_CLEAR", "REFRESH_THRESHOLD",
             "CORRECTED_MAX"]
ID_VALUE = "42434844"
# Every output is checked at least through the idle run of the bench.
LEAST_CHECKED = 400

OUTPUT = re.compile(r"^reset_x: output (\w+) checked (\d+) unknown (\d+) first_unknown (-?\d+) known_from (-?\d+)$")
DATA_LINE = re.compile(r"^reset_x: data (\w+) checked (\d+) unknown (\d+)$")
REGISTER = re.compile(r"^reset_x: register ([0-9a-f]{2}) answered ([01]) data (\S+)$")
READS = re.compile(r"^reset_x: reads (\d+) answered (\d+) unknown (\d+) id (\S+)$")
LANES = re.compile(r"^reset_x: lanes config (\S+) expected (\S+)$")
START = re.compile(r"^reset_x: unknown at start (\d+) of (\d+)$")
DONE = re.compile(r"^reset_x: done after (\d+) cycles$")
FINDINGS = re.compile(r"reset_x: (\d+) findings")


def files(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("files.f", "expect.json", "sim.log", "sim.status"):
        (out / stale).unlink(missing_ok=True)
    design = [str(Path(path).resolve()) for path in arguments.rtl or [arguments.netlist]]
    for path in arguments.cell_models + arguments.memories + design + [BENCH]:
        if not Path(path).is_file():
            raise SystemExit(f"missing file {path}")

    if arguments.netlist:
        models = write_flavour_models(arguments.netlist, arguments.cell_models, arguments.memories, out)
        name = design[0]
    else:
        models = [str(Path(path).resolve()) for path in arguments.cell_models + arguments.memories]
        name = "RTL"
    (out / "files.f").write_text("\n".join(models + design + [str(BENCH)]) + "\n")
    (out / "expect.json").write_text(json.dumps({"design": name, "lanes": arguments.lanes}))
    print(f"reset_x: file list for {name} at {arguments.lanes} lanes in {out}")


def verdict(arguments):
    out = Path(arguments.out)
    expect = json.loads((out / "expect.json").read_text())
    design = expect["design"]
    lanes = expect["lanes"]
    failures = []
    status_file = out / "sim.status"
    status = status_file.read_text().strip() if status_file.exists() else "missing"
    log_file = out / "sim.log"
    log = log_file.read_text(errors="replace").splitlines() if log_file.exists() else []

    outputs = {}
    data = {}
    registers = {}
    reads = None
    lane_counts = None
    at_start = None
    finished = False
    findings = None
    for line in log:
        if match := FINDINGS.search(line):
            findings = int(match.group(1))
            continue
        if not line.startswith("reset_x:"):
            continue
        if match := OUTPUT.match(line):
            outputs[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif match := DATA_LINE.match(line):
            data[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif match := REGISTER.match(line):
            registers[int(match.group(1), 16) // 4] = (match.group(2) == "1", match.group(3).lower())
        elif match := READS.match(line):
            reads = match.groups()
        elif match := LANES.match(line):
            lane_counts = match.groups()
        elif match := START.match(line):
            at_start = int(match.group(1))
        elif DONE.match(line):
            finished = True
        else:
            failures.append(f"cannot read log line: {line}")

    print(f"{'output':<15}  {'checked':>7}  {'unknown':>7}  {'known from cycle':>16}  result")
    for name in CONTROLS:
        if name not in outputs:
            failures.append(f"{name} not reported")
            continue
        checked, unknown, first_unknown, known_from = outputs[name]
        ok = unknown == 0 and checked >= LEAST_CHECKED
        if not ok:
            failures.append(f"{name}: unknown in {unknown} of {checked} cycles, first at cycle {first_unknown}")
        print(f"{name:<15}  {checked:>7}  {unknown:>7}  {known_from:>16}  {'pass' if ok else 'FAIL'}")
    for name in DATA:
        if name not in data:
            failures.append(f"data of {name} not reported")
            continue
        checked, unknown = data[name]
        print(f"{name + ' data':<15}  {checked:>7}  {unknown:>7}  {'':>16}  {'pass' if unknown == 0 else 'FAIL'}")
        if unknown:
            failures.append(f"{name} data unknown in {unknown} of {checked} valid cycles")

    # Registers 0x00 to 0x38
    for index, name in enumerate(REGISTERS):
        if index not in registers:
            failures.append(f"{name} (0x{4 * index:02X}) not read")
            continue
        answered, value = registers[index]
        if not answered:
            failures.append(f"{name} (0x{4 * index:02X}) not answered")
        elif re.search(r"[^0-9a-f]", value):
            failures.append(f"{name} (0x{4 * index:02X}) reads unknown: {value}")
    if reads is None:
        failures.append("register reads not reported")
    else:
        count, answered, unknown, identity = reads
        print(f"register reads: {answered} of {count} answered, {unknown} unknown, ID {identity}")
        if int(count) != len(REGISTERS) or answered != count or identity.lower() != ID_VALUE:
            failures.append(f"register reads: {answered} of {count} answered, ID {identity}")

    # CONFIG against the lane count of the level
    if lane_counts is None:
        failures.append("lane count not reported")
    else:
        config_lanes, bench_lanes = lane_counts
        print(f"CONFIG lanes: {config_lanes}, expected {lanes}")
        if bench_lanes != str(lanes):
            failures.append(f"the bench was given {bench_lanes} lanes, not {lanes}")
        if config_lanes != str(lanes):
            failures.append(f"CONFIG[7:0] reads {config_lanes} lanes, expected {lanes}")
    if at_start is None:
        failures.append("unknowns at the start not reported")
    else:
        print(f"outputs unknown before the first clock edge: {at_start} of {len(CONTROLS)}")
        if at_start == 0:
            failures.append("no output is unknown before the first clock edge, so the run did not start from X")
    if not finished:
        failures.append("the bench did not finish")
    if findings:
        failures.append(f"the bench counted {findings} findings")
    if status != "0":
        failures.append(f"the simulator ended with status {status}" + (" (time-out)" if status == "124" else ""))

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"reset X: FAIL on {design}")
        sys.exit(1)
    print(f"reset X: pass on {design}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("files", help="write the file list of the bench")
    source = make.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+")
    source.add_argument("--netlist")
    make.add_argument("--cell-models", nargs="+", required=True)
    make.add_argument("--memories", nargs="+", required=True)
    make.add_argument("--lanes", type=int, required=True)
    make.add_argument("--out", required=True)
    judge = commands.add_parser("verdict", help="read the simulation log")
    judge.add_argument("--out", required=True)
    arguments = parser.parse_args()
    files(arguments) if arguments.command == "files" else verdict(arguments)


if __name__ == "__main__":
    main()
