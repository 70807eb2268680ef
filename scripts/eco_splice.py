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
    parser.add_argument("--guides", nargs=2, metavar=("START", "SCRATCH"),
                        help="global-route guides of the start and of the scratch route, merged as the wiring is")
    parser.add_argument("--guides-out")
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
    if args.guides:
        start, scratch = (guide_blocks(path) for path in args.guides)
        missing = [name for name in changed if name not in scratch and len(terms(patched_blocks[name][2])) > 1]
        if missing:
            fail(f"no scratch guides for {', '.join(missing[:10])}")
        merged = {name: block for name, block in start.items() if name not in changed}
        merged.update({name: scratch[name] for name in changed if name in scratch})
        Path(args.guides_out).write_text("".join(merged[name] for name in sorted(merged)))
        print(f"eco splice: guides of {len(merged)} nets, {sum(1 for n in changed if n in scratch)} from the scratch copy")


def guide_blocks(path):
    """Each net's block of a guide file: its name, then its boxes between parentheses."""
    blocks = {}
    for match in re.finditer(r"^(\S+)\n\(\n.*?^\)\n", Path(path).read_text(), re.M | re.S):
        blocks[match.group(1).replace("\\", "")] = match.group(0)
    if not blocks:
        fail(f"{path}: no guides")
    return blocks


if __name__ == "__main__":
    main()
