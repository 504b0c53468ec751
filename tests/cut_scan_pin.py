#!/usr/bin/env python3
# ==============================================================================
# cut_scan_pin.py -- netlist copy with one scan flop pin cut
# ==============================================================================
"""Usage: cut_scan_pin.py NETLIST.v OUT.v PIN [NET]

Copies a netlist with PIN of the middle scan flop, in file order, moved to NET
(left open when NET is omitted), and prints that flop's name."""

import re
import sys

SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\(.*?\);", re.M | re.S)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, target, pin = sys.argv[1:4]
    net = sys.argv[4] if len(sys.argv) == 5 else ""
    with open(source) as netlist:
        text = netlist.read()
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        sys.exit(f"no scan flop in {source}")
    flop = flops[len(flops) // 2]
    body, count = re.subn(rf"\.{pin}\((\\\S+\s|[^()]*?)\)", f".{pin}({net})", flop.group(0))
    if count != 1:
        sys.exit(f"{flop.group(1)} has no pin {pin}")
    with open(target, "w") as out:
        out.write(text[:flop.start()] + body + text[flop.end():])
    print(f"{pin} of {flop.group(1)} cut")


if __name__ == "__main__":
    main()
