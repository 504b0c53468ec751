# ==============================================================================
# power_groups.py   Sign-off power by cell class, unit and flop load
# ==============================================================================
# Run: python3 flow/power_groups.py [SIGNOFF_FOLDER]
import argparse
import json
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "p2c"}
CLOCK_PINS = {
    "flop": {"CLK"},
    "clock gate": {"CLK"},
    "latch": {"GATE", "GATE_N"},
    "SRAM": {"A_CLK", "B_CLK"},
}
REGISTER_CLASSES = ("flop", "latch", "clock gate", "SRAM")
UNPINNED_CLASSES = ("fill and decap", "pad ring fill", "pad")

CLASS_ORDER = [
    "tree buffer",
    "clock gate",
    "clock mux",
    "flop",
    "latch",
    "delay: hold",
    "delay: hold_pin",
    "delay: rx_lane_delay",
    "delay: other",
    "logic",
    "SRAM",
    "pad",
    "tie",
    "antenna",
    "fill and decap",
    "pad ring fill",
]

MASTER_CLASSES = [
    (r"RM_IHPSG13_\w+", "SRAM"),
    (r"sg13g2_IOPad\w+", "pad"),
    (r"sg13g2_(Filler\d+|Corner)|bondpad_\w+", "pad ring fill"),
    (r"sg13g2_(fill|decap)_\d+", "fill and decap"),
    (r"sg13g2_tie(hi|lo)", "tie"),
    (r"sg13g2_antennanp", "antenna"),
    (r"sg13g2_s?lgcp_\d+", "clock gate"),
    (r"sg13g2_s?df\w+_\d+", "flop"),
    (r"sg13g2_dl[hl]\w*_\d+", "latch"),
    (r"sg13g2_dlygate\w+", "delay"),
    (r"sg13g2_(a\d+o?i?|o\d+a?i?|and\d|or\d|nand\d+b?|nor\d+b?|xn?or2|mux\d|buf|inv|ebufn|einvn)_\d+",
     "logic"),
]
MASTER_CLASSES = [(re.compile(pattern + r"$"), name) for pattern, name in MASTER_CLASSES]

DELAY_NAMES = [
    (re.compile(r"hold_pin\d+$"), "delay: hold_pin"),
    (re.compile(r"hold\d+$"), "delay: hold"),
    (re.compile(r"rx_lane_delay\d+$"), "delay: rx_lane_delay"),
]

BINS = [(0.01, "<1%"), (0.05, "1-5%"), (0.20, "5-20%"), (0.50, "20-50%"), (None, ">50%")]

UNATTRIBUTED = "(unattributed)"
PAD_RING = "(pad ring)"


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def open_input(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    return open(path, encoding="utf-8")


def read_instances(path):
    instances = {}
    with open_input(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                powers = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            if abs(sum(powers[:3]) - powers[3]) > 1e-9 * max(1.0, abs(powers[3])) + 1e-15:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in instances:
                raise InputError(f"{path}:{number}: instance {fields[0]} given twice")
            instances[fields[0]] = (fields[1], powers)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open_input(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            # The table ends where the Tcl that applies it begins.
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse {line!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line!r}")
        else:
            raise InputError(f"{path}: no Tcl follows the table, so it may be cut short")
    return activity


def read_check_figures(path):
    with open_input(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    try:
        check = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
        items = [(item["name"], item["status"], item["text"]) for item in check["items"]]
    except (KeyError, TypeError):
        raise InputError(f"{path}: no power check with figures and items")
    return check["status"], figures, items


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    \s*(?:
      (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<select>\[\s*\d+\s*(?::\s*\d+\s*)?\])
    | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
    | (?P<number>\d+)
    | (?P<mark>[(){},.;])
    )""", re.VERBOSE)


class Netlist:
    def __init__(self):
        self.names = []
        self.masters = []
        self.pins = []
        self.index = {}
        self.net_index = {}
        self.net_names = []
        self.drivers = []
        self.loads = []
        self.ports = {}

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
            self.drivers.append(None)
            self.loads.append([])
        return self.net_index[name]


def tokenize(path, text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    position = 0
    length = len(text)
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise InputError(f"{path}:{line}: cannot parse {text[position:position + 40].strip()!r}")
            break
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        elif kind == "select":
            value = value.replace(" ", "")
        tokens.append((kind, value))
        position = match.end()
        if position >= length:
            break
    return tokens


def read_netlist(path):
    with open_input(path) as stream:
        tokens = tokenize(path, stream.read())
    netlist = Netlist()
    vectors = {}
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: ends inside a statement")
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise InputError(f"{path}: expected {value or kind} at {token[1]!r}, token {position}")
        position += 1
        return token[1]

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def reference():
        kind, value = peek()
        if kind == "mark" and value == "{":
            take()
            bits = []
            while True:
                bits.extend(reference())
                if peek()[1] == ",":
                    take()
                    continue
                take("mark", "}")
                return bits
        if kind == "constant":
            take()
            return [None]
        name = take("name")
        if peek()[0] == "select":
            select = take()[1:-1]
            if ":" in select:
                high, low = (int(part) for part in select.split(":"))
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{select}]"]
        return reference_bits(name, vectors.get(name))

    take("name", "module")
    take("name")
    take("mark", "(")
    while peek()[1] != ")":
        take()
    take("mark", ")")
    take("mark", ";")

    while True:
        keyword = take("name")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            span = None
            if peek()[0] == "select":
                high, low = take()[1:-1].split(":")
                span = (int(high), int(low))
            while True:
                name = take("name")
                if span:
                    vectors[name] = span
                if keyword != "wire":
                    for bit in reference_bits(name, span):
                        netlist.ports[bit] = keyword
                if peek()[1] == ",":
                    take()
                    continue
                take("mark", ";")
                break
            continue
        master = keyword
        name = take("name")
        if name in netlist.index:
            raise InputError(f"{path}: instance {name} given twice")
        take("mark", "(")
        connections = []
        while peek()[1] != ")":
            take("mark", ".")
            pin = take("name")
            take("mark", "(")
            bits = [] if peek()[1] == ")" else reference()
            take("mark", ")")
            if len(bits) == 1:
                connections.append((pin, bits[0]))
            else:
                for offset, bit in enumerate(bits):
                    connections.append((f"{pin}[{len(bits) - 1 - offset}]", bit))
            if peek()[1] == ",":
                take()
        take("mark", ")")
        take("mark", ";")
        identifier = len(netlist.names)
        netlist.index[name] = identifier
        netlist.names.append(name)
        netlist.masters.append(master)
        pins = []
        for pin, bit in connections:
            if bit is None:
                continue
            net = netlist.net(bit)
            pins.append((pin, net))
        netlist.pins.append(pins)
    if position != len(tokens):
        raise InputError(f"{path}: text after endmodule")
    for port, direction in netlist.ports.items():
        if port in netlist.net_index and direction == "input":
            netlist.drivers[netlist.net_index[port]] = (-1, port)
    return netlist


def reference_bits(name, span):
    if not span:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def is_output(pin):
    base = pin.split("[")[0]
    if base == "pad":
        # The pad pin faces the package, so it neither drives nor loads the core.
        return None
    return base in OUTPUT_PINS


def connect(netlist):
    netlist.outputs = [[] for _ in netlist.names]
    netlist.inputs = [[] for _ in netlist.names]
    for identifier, pins in enumerate(netlist.pins):
        for pin, net in pins:
            direction = is_output(pin)
            if direction is None:
                continue
            (netlist.outputs if direction else netlist.inputs)[identifier].append(net)
            if direction:
                if netlist.drivers[net] is not None and netlist.drivers[net][0] >= 0:
                    other = netlist.drivers[net]
                    raise InputError(f"net {netlist.net_names[net]} is driven by {netlist.names[other[0]]}"
                                     f" and {netlist.names[identifier]}")
                netlist.drivers[net] = (identifier, pin)
            else:
                netlist.loads[net].append((identifier, pin))


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def master_class(master):
    for pattern, name in MASTER_CLASSES:
        if pattern.match(master):
            return name
    return None


def delay_class(name):
    for pattern, label in DELAY_NAMES:
        if pattern.match(name):
            return label
    return "delay: other"


def find_tree(netlist, kinds):
    # Clock pins
    sinks = set()
    for identifier, kind in enumerate(kinds):
        for pin, net in netlist.pins[identifier]:
            if pin in CLOCK_PINS.get(kind, ()):
                sinks.add((identifier, pin))
    # Cells that can pass a clock
    candidates = {}
    for identifier, kind in enumerate(kinds):
        if re.match(r"sg13g2_(buf|inv|dlygate\w+)_", netlist.masters[identifier]):
            candidates[identifier] = {"A"}
        elif re.match(r"sg13g2_mux2_", netlist.masters[identifier]):
            candidates[identifier] = {"A0", "A1"}

    # Largest set driving only clock loads
    members = set(candidates)

    def clock_load(load):
        identifier, pin = load
        return (load in sinks or (identifier in members and pin in candidates[identifier])
                or kinds[identifier] == "antenna" or (kinds[identifier] == "pad" and pin == "c2p"))

    changed = True
    while changed:
        changed = False
        for identifier in list(members):
            loads = [load for net in netlist.outputs[identifier] for load in netlist.loads[net]]
            if not all(clock_load(load) for load in loads):
                members.discard(identifier)
                changed = True

    # Members that reach a clock pin
    reaching = set()
    changed = True
    while changed:
        changed = False
        for identifier in members - reaching:
            loads = [load for net in netlist.outputs[identifier] for load in netlist.loads[net]]
            if any(load in sinks or load[0] in reaching for load in loads):
                reaching.add(identifier)
                changed = True

    # Dummy loads and forwarded clocks hang on a clock net but reach no clock pin.
    tree = set(reaching)
    changed = True
    while changed:
        changed = False
        for identifier in members - tree:
            for pin, net in netlist.pins[identifier]:
                if pin not in candidates[identifier]:
                    continue
                driver = netlist.drivers[net]
                if (driver is not None and driver[0] in tree) or any(
                        load in sinks or load[0] in reaching for load in netlist.loads[net]):
                    tree.add(identifier)
                    changed = True
                    break
    return tree, sinks


def classify(instances, netlist):
    kinds = []
    for identifier, name in enumerate(netlist.names):
        if name not in instances:
            raise InputError(f"netlist instance {name} is not in instances.tsv")
        master = netlist.masters[identifier]
        if instances[name][0] != master:
            raise InputError(f"{name} is {master} in the netlist and {instances[name][0]} in instances.tsv")
        kind = master_class(master)
        if kind is None:
            raise InputError(f"{name}: no class for cell {master}")
        kinds.append(kind)
    tree, sinks = find_tree(netlist, kinds)

    classes = {}
    for identifier, name in enumerate(netlist.names):
        kind = kinds[identifier]
        if identifier in tree and kind == "logic":
            kind = "clock mux" if "mux" in netlist.masters[identifier] else "tree buffer"
        if kind == "delay":
            kind = delay_class(name)
        classes[name] = kind
    for name, (master, _) in instances.items():
        if name in classes:
            continue
        kind = master_class(master)
        if kind is None:
            raise InputError(f"{name}: no class for cell {master}")
        supply = re.match(r"sg13g2_IOPad(IO)?V(dd|ss)$", master)
        if kind not in UNPINNED_CLASSES or (kind == "pad" and not supply):
            raise InputError(f"{name} ({master}) is not in the netlist")
        classes[name] = kind
    return classes, tree, sinks


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def split_name(name):
    parts = []
    depth = 0
    start = 0
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            parts.append(name[start:position])
            start = position + 1
    parts.append(name[start:])
    return parts


def unit_of_name(name):
    if name.startswith("u_pad_") or name.startswith("IO_"):
        return PAD_RING
    if not name.startswith("u_core."):
        return None
    scope = split_name(name)[:-1]
    if len(scope) >= 3 and scope[1].startswith("u_line_"):
        return ".".join(scope[:3])
    return ".".join(scope[:2])


def cone_sets(netlist, start_nets, stops, through, forward):
    memo = {}
    for root in start_nets:
        if root in memo:
            continue
        stack = [(root, False)]
        active = set()
        while stack:
            net, done = stack.pop()
            if done:
                found = set()
                for neighbour, next_nets in step(netlist, net, forward):
                    if neighbour in stops:
                        found.add(neighbour)
                    elif neighbour in through:
                        for other in next_nets:
                            found |= memo[other]
                memo[net] = frozenset(found)
                active.discard(net)
                continue
            if net in memo:
                continue
            active.add(net)
            stack.append((net, True))
            for neighbour, next_nets in step(netlist, net, forward):
                if neighbour in through and neighbour not in stops:
                    for other in next_nets:
                        if other in active:
                            raise InputError(f"combinational loop through net {netlist.net_names[other]}")
                        if other not in memo:
                            stack.append((other, False))
    return memo


def step(netlist, net, forward):
    if forward:
        for identifier, _ in netlist.loads[net]:
            yield identifier, netlist.outputs[identifier]
    else:
        driver = netlist.drivers[net]
        if driver is not None and driver[0] >= 0:
            yield driver[0], netlist.inputs[driver[0]]


def gather(memo, nets):
    return frozenset().union(*(memo[net] for net in nets))


def attribute(instances, netlist, classes, tree, sinks):
    units = {}
    traced = set()
    registers = {identifier for identifier, name in enumerate(netlist.names)
                 if classes[name] in REGISTER_CLASSES}
    combinational = {identifier for identifier, name in enumerate(netlist.names)
                     if identifier not in registers and classes[name] != "pad"}

    # Named cells
    for name in instances:
        unit = unit_of_name(name)
        if unit is not None:
            units[name] = {unit: 1.0}

    # Cones
    sink_cells = {identifier for identifier, _ in sinks}
    tree_nets = [net for identifier in tree
                 for net in netlist.outputs[identifier] + netlist.inputs[identifier]]
    tree_reach = cone_sets(netlist, tree_nets, sink_cells, tree, True)

    every_net = range(len(netlist.net_names))
    forward = cone_sets(netlist, every_net, registers, combinational, True)
    backward = cone_sets(netlist, every_net, registers, combinational, False)

    def register_share(found):
        weights = defaultdict(float)
        for register in found:
            for unit, part in units.get(netlist.names[register], {}).items():
                weights[unit] += part
        total = sum(weights.values())
        return {unit: weight / total for unit, weight in weights.items()} if total else {}

    # Unnamed registers go first, since the cells before them may reach them.
    pending = [identifier for identifier in registers if netlist.names[identifier] not in units]
    while pending:
        for identifier in pending:
            result = register_share(gather(forward, netlist.outputs[identifier]))
            if result:
                units[netlist.names[identifier]] = result
                traced.add(netlist.names[identifier])
        left = [identifier for identifier in pending if netlist.names[identifier] not in units]
        if len(left) == len(pending):
            break
        pending = left

    # Tree cells
    for identifier in sorted(tree):
        if netlist.names[identifier] in units:
            continue
        found = gather(tree_reach, netlist.outputs[identifier])
        net = dict(netlist.pins[identifier]).get("A")
        while not found and net is not None:
            found = tree_reach[net]
            driver = netlist.drivers[net]
            net = dict(netlist.pins[driver[0]]).get("A") if driver and driver[0] in tree else None
        result = register_share(found)
        if result:
            units[netlist.names[identifier]] = result
            traced.add(netlist.names[identifier])

    # Antenna diodes have no output, so they follow the net they sit on.
    for identifier in sorted(combinational - tree):
        name = netlist.names[identifier]
        if name in units:
            continue
        nets = netlist.outputs[identifier] or netlist.inputs[identifier]
        found = gather(forward, nets) or gather(backward, netlist.inputs[identifier])
        result = register_share(found)
        if result:
            units[name] = result
            traced.add(name)
    return units, traced


# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

def clock_root(netlist, classes, identifier):
    net = dict(netlist.pins[identifier]).get("CLK")
    if net is None:
        raise InputError(f"flop {netlist.names[identifier]} has no clock net")
    gated = False
    while True:
        driver = netlist.drivers[net]
        if driver is None:
            raise InputError(f"clock net {netlist.net_names[net]} has no driver")
        source = driver[0]
        kind = classes[netlist.names[source]] if source >= 0 else None
        if kind == "tree buffer":
            net = dict(netlist.pins[source])["A"]
        elif kind == "clock gate":
            gated = True
            net = dict(netlist.pins[source])["CLK"]
        else:
            return net, driver, gated


def clock_label(netlist, net, driver):
    source = driver[0]
    if source >= 0 and netlist.masters[source].startswith("sg13g2_IOPad"):
        port = dict(netlist.pins[source]).get("pad")
        if port is not None:
            return netlist.net_names[port]
    return re.sub(r"^u_core\.", "", netlist.net_names[net])


def pin_rate(activity, name):
    if name not in activity:
        raise InputError(f"no activity for {name}")
    return activity[name][0]


def solve(matrix, vector):
    size = len(vector)
    matrix = [row[:] for row in matrix]
    vector = vector[:]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda row: abs(matrix[row][pivot]))
        matrix[pivot], matrix[best] = matrix[best], matrix[pivot]
        vector[pivot], vector[best] = vector[best], vector[pivot]
        if abs(matrix[pivot][pivot]) < 1e-12 * max(1.0, max(abs(value) for row in matrix for value in row)):
            return None
        for row in range(size):
            if row != pivot:
                factor = matrix[row][pivot] / matrix[pivot][pivot]
                for column in range(size):
                    matrix[row][column] -= factor * matrix[pivot][column]
                vector[row] -= factor * vector[pivot]
    return [vector[row] / matrix[row][row] for row in range(size)]


def fit_energy(samples):
    """Energy per toggle of each input rate, least squares with no term below zero."""
    size = len(samples[0][0])
    best = None
    for mask in range(1, 2 ** size):
        used = [index for index in range(size) if mask >> index & 1]
        if len(samples) < 2 * len(used):
            continue
        matrix = [[sum(rates[row] * rates[column] for rates, _ in samples) for column in used]
                  for row in used]
        vector = [sum(rates[row] * power for rates, power in samples) for row in used]
        solution = solve(matrix, vector)
        if solution is None or min(solution) < 0:
            continue
        coefficients = [0.0] * size
        for index, value in zip(used, solution):
            coefficients[index] = value
        residual = sum((power - sum(c * r for c, r in zip(coefficients, rates))) ** 2
                       for rates, power in samples)
        if best is None or residual < best[1]:
            best = (coefficients, residual)
    if best is None:
        return None
    mean = sum(power for _, power in samples) / len(samples)
    spread = sum((power - mean) ** 2 for _, power in samples)
    return best[0], 1.0 - best[1] / spread if spread else 1.0


def flop_loads(instances, activity, netlist, classes, units):
    roots = {}
    flops = []
    for identifier, name in enumerate(netlist.names):
        if classes[name] != "flop":
            continue
        net, driver, gated = clock_root(netlist, classes, identifier)
        if net not in roots:
            source = driver[1] if driver[0] < 0 else f"{netlist.names[driver[0]]}.{driver[1]}"
            roots[net] = {"label": clock_label(netlist, net, driver), "driver": driver,
                          "cycles": pin_rate(activity, source) / 2.0, "flops": 0, "gated": 0}
        root = roots[net]
        root["flops"] += 1
        root["gated"] += gated
        clock = pin_rate(activity, f"{name}.CLK")
        d_rate, d_high = activity.get(f"{name}.D", (None, None))
        q_rate, q_high = activity.get(f"{name}.Q", (None, None))
        if d_rate is None or q_rate is None:
            raise InputError(f"no activity for {name}.D or {name}.Q")
        held = d_high * q_high + (1 - d_high) * (1 - q_high)
        flops.append({
            "name": name,
            "master": netlist.masters[identifier],
            "root": net,
            "gated": gated,
            "load": q_rate / root["cycles"],
            "quiet": q_rate == 0 and d_rate == 0,
            "rates": (clock * held, clock * (1 - held), d_rate, q_rate),
            "internal": instances[name][1][0],
        })

    # Clock-pin energy per cell
    energy = {}
    for master in sorted({flop["master"] for flop in flops}):
        samples = [flop for flop in flops if flop["master"] == master]
        fit = fit_energy([(flop["rates"], flop["internal"]) for flop in samples])
        if fit is None:
            raise InputError(f"the internal power of {master} cannot be fitted ({len(samples)} flops)")
        quiet = [flop for flop in samples if flop["quiet"]]
        predicted = sum(sum(c * r for c, r in zip(fit[0], flop["rates"])) for flop in quiet)
        energy[master] = {"fit": fit[0], "r2": fit[1], "flops": len(samples), "quiet": len(quiet),
                          "ratio": predicted / sum(flop["internal"] for flop in quiet) if quiet else None}
    for flop in flops:
        fit = energy[flop["master"]]["fit"]
        flop["clock_pin"] = fit[0] * flop["rates"][0] + fit[1] * flop["rates"][1]
        share = units.get(flop["name"], {})
        flop["unit"] = next(iter(share)) if len(share) == 1 else UNATTRIBUTED
    return roots, energy, flops


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def table(title, header, rows, notes=()):
    print(title)
    print("=" * len(title))
    for note in notes:
        print(note)
    if notes:
        print()
    columns = list(zip(*([header] + [row for row in rows if row])))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("-" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(widths[index]) if index == 0 else str(cell).rjust(widths[index])
                         for index, cell in enumerate(cells))

    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row) if row else rule)
    print(rule)
    print()


def milliwatts(value):
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def unit_order(unit):
    special = {PAD_RING: 1, UNATTRIBUTED: 2}
    return (special.get(unit, 0), unit)


def check_table(status, figures, items):
    groups = [
        ("clock network", "clock_power_mw"),
        ("sequential", "sequential_power_mw"),
        ("SRAMs", "macro_power_mw"),
        ("pads", "pad_power_mw"),
        ("combinational", "combinational_power_mw"),
        ("internal", "internal_power_mw"),
        ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"),
        ("total", "power_mw"),
    ]
    rows = []
    for label, key in groups:
        if key not in figures:
            raise InputError(f"report.json: the power check gives no {key}")
        rows.append((label, key, f"{figures[key]:.3f}"))
    table("Power check figures (report.json)", ("group", "figure", "mW"), rows,
          [f"power check: {status}"] + [f"{name}: {result}, {text}" for name, result, text in items])


def class_tables(instances, classes):
    total = [sum(powers[part] for _, powers in instances.values()) for part in range(4)]
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, powers) in instances.items():
        entry = sums[classes[name]]
        entry[0] += 1
        for part in range(4):
            entry[part + 1] += powers[part]
    rows = []
    for kind in CLASS_ORDER:
        if kind in sums:
            count, internal, switching, leakage, whole = sums[kind]
            rows.append((kind, count, milliwatts(internal), milliwatts(switching), f"{leakage * 1e6:.1f}",
                         milliwatts(whole), f"{100 * whole / total[3]:.1f}"))
    rows.append(())
    rows.append(("total", len(instances), milliwatts(total[0]), milliwatts(total[1]), f"{total[2] * 1e6:.1f}",
                 milliwatts(total[3]), "100.0"))
    header = ("class", "cells", "internal mW", "switching mW", "leakage uW", "total mW", "%")
    table("Power by cell class", header, rows,
          ["Tree buffers and clock muxes drive only clock pins, other clock cells, antenna diodes",
           "and output pads, and reach a clock pin. Dummy loads and forwarded-clock cells on a clock",
           "net count as tree buffers too."])

    by_name = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_cell = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, powers) in instances.items():
        if classes[name] in ("tree buffer", "clock gate", "clock mux"):
            prefix = "(named in RTL)" if name.startswith("u_core.") else re.sub(r"_?\d.*$", "", name)
            for entry in (by_name[(classes[name], master, prefix)], by_cell[(classes[name], master)]):
                entry[0] += 1
                entry[1] += powers[0]
                entry[2] += powers[1]
                entry[3] += powers[3]
    header = ("cells", "internal mW", "switching mW", "total mW")
    rows = [(kind, master, count, milliwatts(internal), milliwatts(switching), milliwatts(whole))
            for (kind, master), (count, internal, switching, whole) in sorted(by_cell.items())]
    table("Clock network by cell", ("class", "cell") + header, rows)
    rows = [(kind, master, prefix, count, milliwatts(internal), milliwatts(switching), milliwatts(whole))
            for (kind, master, prefix), (count, internal, switching, whole) in sorted(by_name.items())]
    table("Clock network by cell and name", ("class", "cell", "name") + header, rows,
          ["name is the instance name up to its first number."])


def unit_table(instances, classes, units, traced):
    columns = ["tree", "gate", "flop", "logic", "SRAM", "other"]
    column_of = {"tree buffer": "tree", "clock mux": "tree", "clock gate": "gate", "flop": "flop",
                 "logic": "logic", "SRAM": "SRAM"}
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, (master, powers) in instances.items():
        column = column_of.get(classes[name], "other")
        for unit, part in units.get(name, {UNATTRIBUTED: 1.0}).items():
            by_unit[unit][column] += powers[3] * part
            by_unit[unit]["total"] += powers[3] * part
            if name in traced:
                by_unit[unit]["traced"] += powers[3] * part
    rows = []
    for unit in sorted(by_unit, key=unit_order):
        rows.append([unit] + [milliwatts(by_unit[unit][column]) for column in columns + ["total", "traced"]])
    rows.append(())
    rows.append(["total"] + [milliwatts(sum(values[column] for values in by_unit.values()))
                             for column in columns + ["total", "traced"]])
    left = defaultdict(int)
    for name in instances:
        if name not in units:
            left[classes[name]] += 1
    table("Power by unit (mW)", ["unit"] + columns + ["total", "traced"], rows,
          ["A unit is the hierarchy under u_core, one level below it and two below each line.",
           "Registers, gates, SRAMs and other cells named in the RTL go by name. Cells named without",
           "hierarchy are traced through the netlist. A tree buffer or clock mux goes to the units",
           "of the clock pins it reaches through the tree (a dummy load or forwarded-clock cell to",
           "those of its input net), and any other cell to the units of the registers its output",
           "first reaches through combinational cells, or failing that of the registers that first",
           "reach its inputs. Each is split by register count.",
           "tree: tree buffers and clock muxes. other: delay cells, latches, pads, ties, antenna",
           "diodes, fill and decap. traced: the part of the total placed by tracing.",
           "Unattributed cells: " + (", ".join(f"{count} {kind}" for kind, count in sorted(left.items()))
                                     or "none")])


def clock_tables(netlist, roots, energy):
    rows = []
    for net, root in sorted(roots.items(), key=lambda item: -item[1]["flops"]):
        source = root["driver"][0]
        driver = "port" if source < 0 else f"{netlist.masters[source]} {netlist.names[source]}"
        rows.append((root["label"], netlist.net_names[net], driver, f"{root['cycles'] / 1e6:.3f}",
                     root["flops"], root["gated"]))
    table("Clock roots of the flops", ("clock", "root net", "driver", "MHz", "flops", "gated"), rows,
          ["A flop's root is found by going back from its clock pin through tree buffers and clock",
           "gates. The rate is half the root's toggle rate in the workload run."])

    rows = []
    for master, entry in energy.items():
        ratio = f"{entry['ratio']:.3f}" if entry["ratio"] is not None else "none"
        rows.append((master, entry["flops"], *(f"{value * 1e15:.2f}" for value in entry["fit"]),
                     f"{entry['r2']:.3f}", entry["quiet"], ratio))
    header = ("cell", "flops", "CLK held fJ", "CLK moved fJ", "D fJ", "Q fJ", "R2", "quiet", "fit/tool")
    table("Flop internal energy per toggle", header, rows,
          ["Each cell's internal power is fitted over its flops, by least squares with no constant",
           "and no negative term, against four rates: CLK toggles while D equals Q (held), CLK",
           "toggles while D differs from Q (moved), and the D and Q toggle rates. The library's",
           "clock-pin energy depends on the D and Q states, and the held share is taken from their",
           "static probabilities, treated as independent. A flop's clock-pin power is the sum of",
           "its two CLK terms. quiet counts the flops whose D and Q never toggle, and fit/tool is",
           "the fitted over the tool's internal power summed over them. The clock net's switching",
           "power belongs to the tree."])


def flop_table(flops):
    per_unit = defaultdict(list)
    for flop in flops:
        per_unit[flop["unit"]].append(flop)
    labels = {}
    rows = []
    for unit in sorted(per_unit, key=unit_order):
        rows.append(flop_row(unit, per_unit[unit]))
    rows.append(())
    rows.append(flop_row("total", flops))
    table("Flops by unit", ("unit", "clocks", "flops", "gated", "mean %") + tuple(label for _, label in BINS)
          + ("clock pin mW",), rows,
          ["Load share is the share of cycles in which Q changes: the Q toggle rate over the cycle",
           "rate of the flop's root clock (core_clk 133.33 MHz, other clocks at their own rate).",
           "A flop that loads the value it already holds is not seen, so it loads in more cycles",
           "than this share. The bins count flops by load share."])


def flop_row(unit, entries):
    counts = [0] * len(BINS)
    for flop in entries:
        for index, (limit, _) in enumerate(BINS):
            if limit is None or flop["load"] < limit:
                counts[index] += 1
                break
    clocks = sorted({flop["label"] for flop in entries})
    mean = 100 * sum(flop["load"] for flop in entries) / len(entries)
    return (unit, " ".join(clocks) if len(clocks) <= 3 else f"{len(clocks)} clocks", len(entries),
            sum(flop["gated"] for flop in entries), f"{mean:.2f}", *counts,
            milliwatts(sum(flop["clock_pin"] for flop in entries)))


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by cell class, unit and flop load.")
    parser.add_argument("folder", nargs="?", default="build/signoff/arneb_sru")
    folder = parser.parse_args().folder

    try:
        status, figures, items = read_check_figures(os.path.join(folder, "report.json"))
        instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        netlist = read_netlist(os.path.join(folder, "layout", "final.v"))
        connect(netlist)
        classes, tree, sinks = classify(instances, netlist)
        units, traced = attribute(instances, netlist, classes, tree, sinks)
        roots, energy, flops = flop_loads(instances, activity, netlist, classes, units)
        for flop in flops:
            flop["label"] = roots[flop["root"]]["label"]

        print(f"Sign-off folder {folder}: {len(instances)} instances in power/instances.tsv,"
              f" {len(netlist.names)} in layout/final.v, {len(activity)} pins in activity/activity.tcl")
        print()
        check_table(status, figures, items)
        class_tables(instances, classes)
        unit_table(instances, classes, units, traced)
        clock_tables(netlist, roots, energy)
        flop_table(flops)
    except InputError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
