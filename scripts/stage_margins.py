#!/usr/bin/env python3
"""Stage margins of bchd: the worst endpoints of each stage against their setup slack at sign-off."""

import argparse
import csv
import math
import statistics
import sys

HEADER = ["stage", "endpoint", "clock", "slack_ps", "margin_ps"]


class Unreadable(Exception):
    pass


def read_endpoints(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    endpoints = {}
    stages = set()
    margins = set()
    with handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise Unreadable(f"{path}: the header is not {','.join(HEADER)}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != len(HEADER):
                raise Unreadable(f"{where}: {len(row)} fields, {len(HEADER)} expected")
            stage, endpoint, _, slack, margin = row
            try:
                slack = float(slack)
                margin = float(margin)
            except ValueError:
                raise Unreadable(f"{where}: slack or margin is not a number") from None
            if not (math.isfinite(slack) and math.isfinite(margin)):
                raise Unreadable(f"{where}: slack or margin is not finite")
            name = endpoint.replace("\\", "")
            if not name or name in endpoints:
                raise Unreadable(f"{where}: endpoint '{endpoint}' is empty or listed twice")
            endpoints[name] = slack
            stages.add(stage)
            margins.add(margin)
    if not endpoints:
        raise Unreadable(f"{path}: no endpoints")
    if len(stages) != 1 or len(margins) != 1:
        raise Unreadable(f"{path}: {len(stages)} stage names and {len(margins)} margins, one of each expected")
    return stages.pop(), margins.pop(), endpoints


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="endpoint CSV of each stage, from flow/reports.tcl")
    parser.add_argument("--signoff", required=True, help="endpoint CSV of the sign-off timing")
    parser.add_argument("--count", type=int, default=1000, help="endpoints each stage must list")
    parser.add_argument("--median-limit", type=float, default=30.0, help="ps")
    arguments = parser.parse_args()

    try:
        _, _, signoff = read_endpoints(arguments.signoff)
        stages = [read_endpoints(path) for path in arguments.stages]
        for path, (stage, _, endpoints) in zip(arguments.stages, stages):
            if len(endpoints) != arguments.count:
                raise Unreadable(f"{path}: {len(endpoints)} endpoints of {stage}, {arguments.count} expected")
            unmatched = [name for name in endpoints if name not in signoff]
            if unmatched:
                raise Unreadable(f"{path}: {len(unmatched)} endpoints not timed at sign-off "
                                 f"({', '.join(unmatched[:3])})")
    except Unreadable as error:
        print(f"margins: unreadable input, {error}")
        print("margins: FAIL")
        return 2

    print(f"margins: {len(signoff)} endpoints timed at sign-off, worst {min(signoff.values()):.1f} ps")
    print(f"margins: {'stage':<14}{'margin':>8}{'compared':>10}{'met':>6}{'fail':>6}{'median':>9}{'90%':>8}"
          f"{'worst':>8}  verdict")
    passed = True
    for stage, margin, endpoints in stages:
        excess = [slack - signoff[name] for name, slack in endpoints.items()]
        met = [name for name, slack in endpoints.items() if slack >= margin]
        failing = [name for name in met if signoff[name] < 0]
        median = statistics.median(excess)
        verdict = not failing and median < arguments.median_limit
        passed = passed and verdict
        print(f"margins: {stage:<14}{margin:>8.1f}{len(endpoints):>10}{len(met):>6}{len(failing):>6}{median:>9.1f}"
              f"{percentile(excess, 0.9):>8.1f}{max(excess):>8.1f}  {'PASS' if verdict else 'FAIL'}")
        for name in failing[:10]:
            print(f"margins:   {stage} met {endpoints[name]:.1f} ps, sign-off {signoff[name]:.1f} ps at {name}")
    print(f"margins: excess is stage slack less sign-off slack, median limit {arguments.median_limit:g} ps")
    print(f"margins: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
