# ==============================================================================
# gate_groups.py -- enabled register groups too small to gate
# ==============================================================================

import argparse
import collections
import json
import re
import sys

ENABLED_TYPES = {"$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffe", "$sdffce"}
FINE_ENABLED = re.compile(r"^\$_(DFFE|ALDFFE|DFFSRE|SDFFE|SDFFCE)_([NP])[NP01]*([NP])_$")


def polarity(cell, name):
    value = cell["parameters"].get(name, "1")
    return int(value, 2) & 1 if isinstance(value, str) else value & 1


def group_key(cell):
    """Clock bit, enable bit and their polarities, as clockgate groups them."""
    ports = cell["connections"]
    clock, enable = ports.get("CLK", ports.get("C")), ports.get("EN", ports.get("E"))
    if clock is None or enable is None or len(clock) != 1 or len(enable) != 1:
        return None
    if not isinstance(clock[0], int) or not isinstance(enable[0], int):
        return None
    if cell["type"] in ENABLED_TYPES:
        return (clock[0], enable[0], polarity(cell, "CLK_POLARITY"), polarity(cell, "EN_POLARITY"))
    fine = FINE_ENABLED.match(cell["type"])
    if fine:
        return (clock[0], enable[0], fine.group(2) == "P", fine.group(3) == "P")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the gated units")
    parser.add_argument("min_bits", type=int)
    parser.add_argument("selection", help="cells to keep their enable as logic")
    parser.add_argument("report")
    args = parser.parse_args()

    with open(args.netlist) as source:
        modules = json.load(source)["modules"]

    small = []
    lines = [f"{'module':64s} {'gates':>5s} {'bits':>6s} {'left':>6s}"]
    totals = [0, 0, 0]
    for module_name, module in sorted(modules.items()):
        if module.get("attributes", {}).get("blackbox"):
            continue
        groups = collections.defaultdict(list)
        for cell_name, cell in module["cells"].items():
            key = group_key(cell)
            if key is not None:
                width = len(cell["connections"]["Q"])
                groups[key].append((cell_name, width))
        gates = bits = left = 0
        for cells in groups.values():
            width = sum(w for _, w in cells)
            if width >= args.min_bits:
                gates += 1
                bits += width
            else:
                left += width
                small.extend(f"{module_name}/{name}" for name, _ in cells)
        if groups:
            lines.append(f"{module_name:64s} {gates:5d} {bits:6d} {left:6d}")
            totals = [totals[0] + gates, totals[1] + bits, totals[2] + left]
    lines.append(f"{'total':64s} {totals[0]:5d} {totals[1]:6d} {totals[2]:6d}")

    with open(args.selection, "w") as out:
        out.write("".join(f"{name}\n" for name in small))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"gate groups: {totals[0]} of at least {args.min_bits} bits hold {totals[1]} "
          f"register bits, {totals[2]} bits stay ungated")
    if totals[0] == 0:
        sys.exit("gate_groups.py: no register group to gate")


if __name__ == "__main__":
    main()
