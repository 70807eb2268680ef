#!/usr/bin/env python3
"""Compares two SPEF files net by net: total capacitance and the sum of resistances, by net name."""

import argparse
import sys


def read_spef(path):
    """{net: [total_cap_pf, resistance_ohm]} with the name map resolved."""
    names = {}
    nets = {}
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        print(f"compare spef: cannot read {path}: {error.strerror}")
        sys.exit(2)
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            try:
                if head == "*NAME_MAP":
                    section = "map"
                elif section == "map" and head.startswith("*") and head[1:].isdigit():
                    names[head] = words[1]
                elif head == "*D_NET":
                    section = None
                    net = names.get(words[1], words[1])
                    nets[net] = [float(words[2]), 0.0]
                elif head in ("*CAP", "*CONN"):
                    section = head
                elif head == "*RES":
                    section = "res"
                elif head == "*END":
                    section = None
                    net = None
                elif section == "res" and net is not None:
                    nets[net][1] += float(words[3])
            except (IndexError, ValueError):
                print(f"compare spef: {path}:{number}: unparsed line: {line.strip()}")
                sys.exit(2)
    if not nets:
        print(f"compare spef: {path}: no *D_NET")
        sys.exit(2)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--cap-tolerance", type=float, default=1e-6, help="pF")
    parser.add_argument("--res-tolerance", type=float, default=1e-3, help="ohm")
    arguments = parser.parse_args()
    first = read_spef(arguments.first)
    second = read_spef(arguments.second)
    only = sorted(set(first) ^ set(second))
    worst_cap = max(abs(first[net][0] - second[net][0]) for net in first if net in second)
    worst_res = max(abs(first[net][1] - second[net][1]) for net in first if net in second)
    print(f"compare spef: {len(first)} and {len(second)} nets, {len(only)} in one file only, "
          f"largest difference {worst_cap * 1e6:.3f} aF and {worst_res:.4f} ohm")
    passed = not only and worst_cap <= arguments.cap_tolerance and worst_res <= arguments.res_tolerance
    print(f"compare spef: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
