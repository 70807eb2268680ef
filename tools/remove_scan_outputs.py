#!/usr/bin/env python3
"""Copy of a flat netlist without the scan_out port, for the equivalence check."""

import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\s*\)", ")", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = text[header_end:]
body = re.sub(r"^\s*output\s*\[7:0\]\s*scan_out\s*;\n", "", body, flags=re.M)
body = re.sub(r"^\s*assign\s+scan_out\[\d+\]\s*=[^;]*;\n", "", body, flags=re.M)
inner = sorted(set(re.findall(r"\bscan_out\[(\d+)\]", body)))
body = re.sub(r"\bscan_out\[(\d+)\]", r"scan_out_\1_unread", body)
declarations = "".join(f"\n  wire scan_out_{bit}_unread;" for bit in inner)
sys.stdout.write(header + body[:1] + declarations + body[1:])
