#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py -- scan chain lengths traced through a netlist
# ==============================================================================
"""Usage: scan_chains.py NETLIST.v [CHAINS]

Prints one line 'chain K FLOPS LATCHES' for each chain, or a FAIL line for a
chain that does not run from scan_in[K] to scan_out[K]."""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")

# Cells that a chain net may pass through unchanged: repair buffers and hold delays
FEEDTHROUGH = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
LOCKUP = "sg13g2_dllrq_1"


def read_netlist(path):
    """Instances by name, and the input pins on each net."""
    with open(path) as source:
        text = source.read()
    instances = {}
    loads = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


def chain_inputs(net, instances, loads, end):
    """Chain pins that a net reaches through feedthrough cells."""
    found = []
    nets = [net]
    while nets:
        for name, pin in loads.get(nets.pop(), []):
            cell, pins = instances[name]
            if FEEDTHROUGH.match(cell) and pin == "A":
                if pins.get("X"):
                    nets.append(pins["X"])
            elif (pin == "SCD" or (cell == LOCKUP and pin == "D")
                  or (name == end and pin == "c2p")):
                found.append((name, pin))
    return found


def trace(k, instances, loads):
    """Flop and latch counts of chain k, or an error."""
    start = instances.get(f"u_pad_scan_in{k}")
    end = f"u_pad_scan_out{k}"
    if start is None or end not in instances:
        return None, f"chain {k}: scan_in{k} or scan_out{k} pad is not in the netlist"
    net = start[1].get("p2c")
    flops = latches = 0
    seen = set()
    while True:
        if not net:
            return None, f"chain {k}: open after {flops} flops"
        sinks = chain_inputs(net, instances, loads, end)
        if len(sinks) != 1:
            return None, (f"chain {k}: net {net} reaches {len(sinks)} chain inputs "
                          f"after {flops} flops")
        name, pin = sinks[0]
        if name == end:
            return (flops, latches), None
        if name in seen:
            return None, f"chain {k}: loops back at {name}"
        seen.add(name)
        if pin == "D":
            latches += 1
        else:
            flops += 1
        net = instances[name][1].get("Q")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    chains = int(sys.argv[2]) if len(sys.argv) == 3 else 4
    instances, loads = read_netlist(sys.argv[1])
    scan_flops = sum(1 for cell, pins in instances.values() if "SCD" in pins)
    failures = 0
    traced = 0
    for k in range(chains):
        counts, error = trace(k, instances, loads)
        if error:
            print(f"FAIL: {error}")
            failures += 1
            continue
        print(f"chain {k} {counts[0]} {counts[1]}")
        traced += counts[0]
    if not failures and traced != scan_flops:
        print(f"FAIL: {scan_flops - traced} of {scan_flops} scan flops are in no chain")
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
