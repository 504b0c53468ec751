#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py -- placed design against the floorplan and scan plan
# ==============================================================================
"""Usage: check_floorplan.py PLACED.odb | FACTS.json
       check_floorplan.py --routed FINAL.odb

An .odb is read in OpenROAD's Python, its facts are written beside it as
JSON, and then judged; a .json of facts is judged directly."""

import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.62
EDGE_BAND = (335.0, 360.0)
HALO = 40.0
CHANNEL_OPEN = 290.0
NARROW_GAP = 200.0
ROW_HEIGHT = 3.78
CHAINS = 4
# A pad's core-side pin lies 24 um outside the core, and legalization moves a
# launch cell a few rows, so a cell beside its pad is within 80 um of the pin.
PORT_CELL_REACH = 80.0
PORT_CELL_PADS = ["u_pad_txa_data0", "u_pad_txa_data1", "u_pad_txa_frame", "u_pad_txa_clk",
                  "u_pad_txb_data0", "u_pad_txb_data1", "u_pad_txb_frame", "u_pad_txb_clk",
                  "u_pad_vcxo_ctrl"]

# Pad edges by port, from the plan
PLAN_EDGES = [
    (r"^(rxa|txa)_", "west"),
    (r"^(rxb|txb)_", "east"),
    (r"^(core_clk|tx_clk|rst_n|spi_\w+|vcxo_ctrl)$", "south"),
    (r"^(test_mode|scan_en|scan_in\d|scan_out\d)$", "north"),
    (r"^(vdd|vss)_([nsew])\d$", None),
    (r"^(iovdd|iovss)_([nsew])$", None),
]
SIDE = {"n": "north", "s": "south", "e": "east", "w": "west"}


# ------------------------------------------------------------------------------
# Facts from the database (runs inside openroad -python)
# ------------------------------------------------------------------------------

def extract(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(b):
        return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]

    def area(master):
        return master.getWidth() * master.getHeight() / dbu / dbu

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
             "macros": [], "pads": [], "blockages": [], "supply_layers": {},
             "cell_area": 0.0, "macro_area": 0.0, "chains": [], "scan_flops": 0,
             "plain_flops": [], "routing_layers": [
                 block.getMinRoutingLayer(), block.getMaxRoutingLayer()]}
    tech_layers = {layer.getRoutingLevel(): layer.getName()
                   for layer in db.getTech().getLayers() if layer.getRoutingLevel()}
    facts["routing_layers"] = [tech_layers.get(level, "") for level in facts["routing_layers"]]

    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isPad() or master.isCover():
            if name.startswith("u_pad_"):
                facts["pads"].append({"name": name, "master": master.getName(),
                                      "box": box(inst.getBBox())})
            continue
        if master.isBlock():
            facts["macro_area"] += area(master)
            facts["macros"].append({"name": name, "master": master.getName(),
                                    "orient": inst.getOrient(), "box": box(inst.getBBox())})
            continue
        if master.isFiller():
            continue
        facts["cell_area"] += area(master)
        if inst.findITerm("SCD"):
            facts["scan_flops"] += 1
        elif re.match(r"sg13g2_dfrbpq?_\d", master.getName()):
            q = inst.findITerm("Q").getNet()
            loads = [t for t in q.getITerms() if t.isInputSignal()] if q else []
            facts["plain_flops"].append({"name": name, "q_loads": [
                t.getInst().getMaster().getName() for t in loads]})

    for blockage in block.getBlockages():
        facts["blockages"].append({"box": box(blockage.getBBox()), "soft": blockage.isSoft()})

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = facts["supply_layers"].setdefault(net.getName(), {})
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layers.setdefault(wire.getTechLayer().getName(), []).append(box(wire))

    def clock_root(iterm):
        net = iterm.getNet()
        while net:
            driver = net.getFirstOutput()
            if not driver:
                break
            cell = driver.getInst().getMaster().getName()
            if re.match(r"sg13g2_(buf|inv)_", cell):
                net = driver.getInst().findITerm("A").getNet()
            elif cell == "sg13g2_slgcp_1":
                net = driver.getInst().findITerm("CLK").getNet()
            else:
                break
        return net.getName() if net else ""

    def chain_inputs(net):
        """Chain pins that a net reaches, through repair and hold buffers."""
        found, nets = [], [net]
        while nets:
            for term in nets.pop().getITerms():
                if not term.isInputSignal():
                    continue
                inst = term.getInst()
                cell = inst.getMaster().getName()
                pin = term.getMTerm().getName()
                if re.match(r"sg13g2_(buf|dlygate)", cell):
                    out = inst.findITerm("X").getNet()
                    if out:
                        nets.append(out)
                elif (pin == "SCD" or (pin == "D" and cell == "sg13g2_dllrq_1")
                      or (pin == "c2p" and inst.getName().startswith("u_pad_scan_out"))):
                    found.append(term)
        return found

    for k in range(CHAINS):
        chain = {"index": k, "flops": 0, "lockups": 0, "tree_changes": 0,
                 "unlatched_changes": 0, "ends_at": "", "error": ""}
        start = block.findInst(f"u_pad_scan_in{k}")
        net = start.findITerm("p2c").getNet() if start else None
        previous_tree = None
        latched = False
        for _ in range(200000):
            if not net:
                chain["error"] = "chain is open"
                break
            sinks = chain_inputs(net)
            if len(sinks) != 1:
                chain["error"] = f"net {net.getName()} feeds {len(sinks)} chain inputs"
                break
            sink = sinks[0]
            inst = sink.getInst()
            pin = sink.getMTerm().getName()
            if pin == "c2p":
                chain["ends_at"] = inst.getName()
                break
            if pin == "D":
                chain["lockups"] += 1
                latched = True
            else:
                tree = clock_root(inst.findITerm("CLK"))
                if previous_tree is not None and tree != previous_tree:
                    chain["tree_changes"] += 1
                    if not latched:
                        chain["unlatched_changes"] += 1
                previous_tree = tree
                latched = False
                chain["flops"] += 1
            net = inst.findITerm("Q").getNet()
        facts["chains"].append(chain)

    # Cells that drive the transmit and VCXO pads
    facts["port_cells"] = []
    for pad in PORT_CELL_PADS:
        inst = block.findInst(pad)
        term = inst.findITerm("c2p") if inst else None
        driver = term.getNet().getFirstOutput() if term and term.getNet() else None
        if not driver:
            facts["port_cells"].append({"pad": pad, "driver": "", "master": "", "distance": -1.0})
            continue
        found, pin_x, pin_y = term.getAvgXY()
        cell = driver.getInst()
        box_ = cell.getBBox()
        centre_x = (box_.xMin() + box_.xMax()) / 2
        centre_y = (box_.yMin() + box_.yMax()) / 2
        facts["port_cells"].append({
            "pad": pad, "driver": cell.getName(), "master": cell.getMaster().getName(),
            "distance": (abs(centre_x - pin_x) + abs(centre_y - pin_y)) / dbu})

    facts["settings"] = read_settings()
    with open(json_path, "w") as out:
        json.dump(facts, out, indent=1)


def read_settings():
    """Values of the flow's own files that the plan fixes."""
    def text(path):
        with open(os.path.join(ROOT, path)) as source:
            return source.read()

    config = text("flow/config.mk")
    settings = {}
    for key in ("MACRO_PLACE_HALO", "DONT_BUFFER_PORTS", "DONT_USE_CELLS"):
        match = re.search(rf"^export {key}\s*\+?=\s*(.*)$", config, re.M)
        settings[key] = match.group(1).strip() if match else None
    for path, key in (("flow/outline.tcl", "utilization"), ("flow/outline.tcl", "edge_band"),
                      ("flow/macros.tcl", "halo"), ("flow/macros.tcl", "channel")):
        match = re.search(rf"^set {key}\s+(\S+)", text(path), re.M)
        settings[key] = float(match.group(1)) if match else None
    match = re.search(r"set_routing_layers -signal (\S+)", text("flow/fastroute.tcl"))
    settings["signal_layers"] = match.group(1) if match else None
    return settings


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(b, d):
    return [b[0] - d, b[1] - d, b[2] + d, b[3] + d]


def clip(b, c):
    return [max(b[0], c[0]), max(b[1], c[1]), min(b[2], c[2]), min(b[3], c[3])]


def near(a, b):
    return all(abs(x - y) < 0.01 for x, y in zip(a, b))


def judge(facts):
    failures = []
    fail = failures.append
    die, core = facts["die"], facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    utilization = (facts["cell_area"] + facts["macro_area"]) / core_area
    print(f"utilization {utilization:.3f} (cells {facts['cell_area']:.0f} um2, "
          f"macros {facts['macro_area']:.0f} um2, core {core_area:.0f} um2)")
    start = facts.get("start_utilization")
    if start is None:
        fail("no starting utilization (floorplan database missing)")
    else:
        print(f"starting utilization {start:.3f}")
        if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
            fail(f"starting utilization {start:.3f}, target {UTILIZATION}")
    if utilization > PLACED_UTILIZATION_MAX:
        fail(f"placed utilization {utilization:.3f} above {PLACED_UTILIZATION_MAX}")

    # Transmit and VCXO launch cells beside their pads
    port_cells = facts.get("port_cells")
    if not port_cells:
        fail("no transmit or VCXO pad drivers read")
    for entry in port_cells or []:
        pad, driver = entry["pad"], entry["driver"]
        if pad.endswith("_clk"):
            if not driver.endswith("u_fwd_clk.u_delay"):
                fail(f"{pad} is driven by {driver or 'nothing'}, not its forwarded-clock delay cell")
        elif not re.match(r"sg13g2_s?dfrbp", entry["master"]):
            fail(f"{pad} is driven by {driver or 'nothing'} ({entry['master']}), not its launch register")
        if entry["distance"] < 0 or entry["distance"] > PORT_CELL_REACH:
            fail(f"{pad} driver {driver} is {entry['distance']:.0f} um from its pad pin, "
                 f"not beside its pad (limit {PORT_CELL_REACH:.0f} um)")

    # Outline margins
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    for side, margin in zip(("west", "south", "east", "north"), margins):
        if not EDGE_BAND[0] <= margin <= EDGE_BAND[1]:
            fail(f"{side} margin {margin:.1f} um outside {EDGE_BAND}")

    # Macros, orientation and pins
    macros = {}
    for macro in facts["macros"]:
        for line in ("u_line_a", "u_line_b"):
            for role in ("u_echo_ph0", "u_echo_ph1", "u_ring"):
                if line in macro["name"] and role in macro["name"]:
                    macros[(line, role)] = macro
    if len(macros) != 6 or len(facts["macros"]) != 6:
        fail(f"expected six SRAMs by line and role, found {len(facts['macros'])}")
    wanted = {"u_echo_ph0": "R0", "u_echo_ph1": "MX", "u_ring": "R0"}
    for (line, role), macro in macros.items():
        if macro["orient"] != wanted[role]:
            fail(f"{macro['name']} is {macro['orient']}, plan wants {wanted[role]}")
        west = (macro["box"][0] + macro["box"][2]) / 2 < (core[0] + core[2]) / 2
        if west != (line == "u_line_a"):
            fail(f"{macro['name']} is in the wrong half")

    # Halos
    hard = [b["box"] for b in facts["blockages"] if not b["soft"]]
    soft = [b["box"] for b in facts["blockages"] if b["soft"]]
    for macro in facts["macros"]:
        halo = clip(grow(macro["box"], HALO), core)
        if not any(near(halo, b) for b in hard):
            fail(f"{macro['name']} has no {HALO:.0f} um halo")

    # Echo channels
    for line in ("u_line_a", "u_line_b"):
        ph0, ph1 = macros.get((line, "u_echo_ph0")), macros.get((line, "u_echo_ph1"))
        if not ph0 or not ph1:
            continue
        open_height = ph0["box"][1] - ph1["box"][3] - 2 * HALO
        print(f"{line} echo channel: {open_height:.1f} um open")
        if open_height < CHANNEL_OPEN:
            fail(f"{line} echo channel has {open_height:.1f} um open, needs {CHANNEL_OPEN}")
        channel = [max(ph0["box"][0], ph1["box"][0]), ph1["box"][3] + HALO,
                   min(ph0["box"][2], ph1["box"][2]), ph0["box"][1] - HALO]
        for b in hard + soft:
            if overlap(b, channel):
                fail(f"{line} echo channel carries a blockage at {b}")
        # Ring under phase 1, halo to halo
        ring = macros.get((line, "u_ring"))
        if ring:
            ring_gap = ph1["box"][1] - ring["box"][3] - 2 * HALO
            print(f"{line} ring gap: {ring_gap:.1f} um open")
            if not 0.0 <= ring_gap < ROW_HEIGHT:
                fail(f"{line} ring gap of {ring_gap:.1f} um between the halos can hold cells")
    for b in soft:
        if min(b[2] - b[0], b[3] - b[1]) > NARROW_GAP:
            fail(f"soft blockage {b} is wider than a narrow gap")

    # Pads on their plan edges
    for pad in facts["pads"]:
        port = pad["name"][len("u_pad_"):]
        edge = None
        for pattern, side in PLAN_EDGES:
            match = re.match(pattern, port)
            if match:
                edge = side or SIDE[match.group(2)]
                break
        if edge is None:
            fail(f"pad {pad['name']} has no plan edge")
            continue
        b = pad["box"]
        distance = {"west": b[0] - die[0], "east": die[2] - b[2],
                    "south": b[1] - die[1], "north": die[3] - b[3]}
        if min(distance, key=distance.get) != edge:
            fail(f"pad {pad['name']} is not on the {edge} edge")
    if len(facts["pads"]) < 58:
        fail(f"expected 58 pads, found {len(facts['pads'])}")

    # Scan chains
    in_chains = sum(c["flops"] for c in facts["chains"])
    for chain in facts["chains"]:
        k = chain["index"]
        print(f"chain {k}: {chain['flops']} flops, {chain['lockups']} lockup latches")
        if chain["error"]:
            fail(f"chain {k}: {chain['error']}")
        if chain["ends_at"] != f"u_pad_scan_out{k}":
            fail(f"chain {k} ends at '{chain['ends_at']}', not u_pad_scan_out{k}")
        if chain["unlatched_changes"]:
            fail(f"chain {k} changes clock tree {chain['unlatched_changes']} times without a lockup latch")
    if len(facts["chains"]) != CHAINS:
        fail(f"expected {CHAINS} chains, found {len(facts['chains'])}")
    if in_chains != facts["scan_flops"]:
        fail(f"{facts['scan_flops'] - in_chains} scan flops are in no chain")
    lengths = [c["flops"] for c in facts["chains"]]
    if lengths and max(lengths) - min(lengths) > max(lengths) // 50 + 1:
        fail(f"chains are unbalanced: {lengths}")
    for flop in facts["plain_flops"]:
        if len(flop["q_loads"]) != 1 or not flop["q_loads"][0].startswith("sg13g2_"):
            fail(f"plain flop {flop['name']} is not a synchronizer's first stage")

    # Routing layers
    if facts["settings"]["signal_layers"] != "Metal2-Metal5":
        fail(f"signal layers are {facts['settings']['signal_layers']}, plan wants Metal1 to Metal5")
    srams = [m["box"] for m in facts["macros"]]
    for net in ("VDD", "VSS"):
        layers = facts["supply_layers"].get(net, {})
        for layer, wires in layers.items():
            if layer == "Metal5":
                # Via-stack landings from Metal1 to TopMetal1 are left out.
                straps = [w for w in wires if max(w[2] - w[0], w[3] - w[1]) > 10.0]
                stray = [w for w in straps if not any(overlap(w, s) for s in srams)]
                if stray:
                    fail(f"{net} has {len(stray)} Metal5 wires away from the SRAMs")
            elif layer not in ("Metal1", "TopMetal1", "TopMetal2"):
                fail(f"{net} has supply wires on {layer}")
        for layer in ("TopMetal1", "TopMetal2"):
            if layer not in layers:
                fail(f"{net} has no {layer} ring or grid")

    # Flow settings
    settings = facts["settings"]
    if (settings["MACRO_PLACE_HALO"] or "").split() != ["40", "40"]:
        fail(f"MACRO_PLACE_HALO is {settings['MACRO_PLACE_HALO']}")
    if settings["DONT_BUFFER_PORTS"] != "1":
        fail("DONT_BUFFER_PORTS is not 1")
    if "sg13g2_IOPad*" not in (settings["DONT_USE_CELLS"] or ""):
        fail("pads are not in DONT_USE_CELLS")
    if settings["utilization"] != UTILIZATION:
        fail(f"outline utilization is {settings['utilization']}")
    if settings["halo"] != HALO:
        fail(f"macro halo is {settings['halo']}")
    if (settings["channel"] or 0) - 2 * HALO < CHANNEL_OPEN:
        fail(f"echo channel setting {settings['channel']} leaves under {CHANNEL_OPEN} um open")

    return failures


def report_routed(odb_path):
    facts_path = os.path.splitext(odb_path)[0] + ".floorplan.json"
    command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
               "--extract", odb_path, facts_path]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    with open(facts_path) as source:
        facts = json.load(source)
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (facts["cell_area"] + facts["macro_area"]) / core_area
    print(f"utilization after routing {utilization:.3f} (cells {facts['cell_area']:.0f} um2, "
          f"macros {facts['macro_area']:.0f} um2, core {core_area:.0f} um2; "
          f"fill and decap cells left out) of {odb_path}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--routed":
        report_routed(sys.argv[2])
        return
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    if path.endswith(".odb"):
        facts_path = os.path.splitext(path)[0] + ".floorplan.json"
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                   "--extract", path, facts_path]
        subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
        start_odb = os.path.join(os.path.dirname(path), "2_floorplan.odb")
        start_path = os.path.splitext(start_odb)[0] + ".floorplan.json"
        subprocess.run(command[:-2] + [start_odb, start_path], check=True,
                       stdout=subprocess.DEVNULL)
        with open(start_path) as source:
            start = json.load(source)
        with open(facts_path) as source:
            facts = json.load(source)
        core = start["core"]
        facts["start_utilization"] = (start["cell_area"] + start["macro_area"]) / (
            (core[2] - core[0]) * (core[3] - core[1]))
        with open(facts_path, "w") as out:
            json.dump(facts, out, indent=1)
        path = facts_path
    with open(path) as source:
        facts = json.load(source)
    failures = judge(facts)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--extract":
        extract(sys.argv[2], sys.argv[3])
    else:
        main()
