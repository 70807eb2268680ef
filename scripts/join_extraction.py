#!/usr/bin/env python3
"""Adds the extracted capacitance of another correlation run to an estimate, net by net, as flow/rc_correlation.tcl
writes it."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="estimate.csv of flow/rc_correlation.tcl")
    parser.add_argument("extraction", help="nets.csv of flow/rc_correlation.tcl on the same layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.extraction, newline="") as handle:
            extracted = {row["net"]: (row["extract_pin_ff"], row["extract_wire_ff"]) for row in csv.DictReader(handle)}
        with open(args.estimate, newline="") as handle:
            rows = list(csv.reader(handle))
    except (OSError, KeyError) as error:
        print(f"join extraction: {error}")
        return 2
    if not rows or rows[0][0] != "net":
        print(f"join extraction: {args.estimate} has no header")
        return 2
    missing = [row[0] for row in rows[1:] if row[0] not in extracted]
    if missing or len(rows) - 1 != len(extracted):
        print(f"join extraction: the files hold different nets ({len(rows) - 1} and {len(extracted)}, "
              f"{len(missing)} estimated only)")
        return 2
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(rows[0] + ["extract_pin_ff", "extract_wire_ff"])
        for row in rows[1:]:
            writer.writerow(row + list(extracted[row[0]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
