#!/usr/bin/env python3
"""Wiring of the changed nets, routed in the scratch copy, spliced into the patched DEF."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eco splice: {message}", file=sys.stderr)
    sys.exit(1)


def net_blocks(text):
    """Span and text of every block of the NETS section, by net name."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail("no NETS section")
    blocks = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\n", section.group(1), re.M | re.S):
        blocks[match.group(1).replace("\\", "")] = (section.start(1) + match.start(), section.start(1) + match.end(),
                                                    match.group(0))
    return blocks


def terms(block):
    head = block.partition("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = Path(args.patched).read_text()
    scratch_blocks = net_blocks(Path(args.scratch).read_text())
    patched_blocks = net_blocks(patched)
    changed = Path(args.nets).read_text().split()
    pieces = []
    last = 0
    unrouted = []
    for name in sorted(changed, key=lambda n: patched_blocks[n][0] if n in patched_blocks else -1):
        if name not in patched_blocks or name not in scratch_blocks:
            fail(f"{name} is missing from the patched or the scratch DEF")
        start, end, block = patched_blocks[name]
        routed = scratch_blocks[name][2]
        if terms(block) != terms(routed):
            fail(f"{name}: the scratch copy has other pins")
        if "+ ROUTED" not in routed and len(terms(routed)) > 1:
            unrouted.append(name)
        pieces.append(patched[last:start])
        pieces.append(routed)
        last = end
    pieces.append(patched[last:])
    if unrouted:
        fail(f"not routed: {', '.join(unrouted[:10])}")
    Path(args.out).write_text("".join(pieces))
    print(f"eco splice: wiring of {len(changed)} nets taken from the scratch copy")


if __name__ == "__main__":
    main()
