# ==============================================================================
# readback_gds.py -- hand-off GDS read back against the abstract
# ==============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL: readback gds: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Abstract and layer map
# ------------------------------------------------------------------------------

def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        fail(f"no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    origin = re.search(r"ORIGIN ([-\d.]+) ([-\d.]+)", body)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        pins[pin.group(1)] = shapes
    offset = [float(value) for value in origin.groups()] if origin else [0.0, 0.0]
    return name, [float(value) for value in size.groups()], offset, pins


def read_layer_map(path):
    drawing = {}
    labels = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        if words[0] == "NAME":
            labels[words[1].split("/")[0]] = (int(words[2]), int(words[3]))
        elif "NET" in words[1].split(","):
            drawing[words[0]] = (int(words[2]), int(words[3]))
    return drawing, labels


# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("lef")
parser.add_argument("layer_map")
arguments = parser.parse_args()

name, (width, height), (origin_x, origin_y), pins = read_abstract(arguments.lef)
drawing, labels = read_layer_map(arguments.layer_map)

layout = kdb.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
top = tops[0]
if top.name != name:
    fail(f"top cell {top.name}, abstract {name}")
dbu = layout.dbu

# The seal ring and fill must stay inside the abstract's outline.
outline = kdb.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y)
bounds = top.dbbox()
if not outline.contains(bounds.p1) or not outline.contains(bounds.p2):
    fail(f"extent {bounds} beyond the outline {outline}")

# Each signal pin of the abstract must be covered by drawn metal of its
# layer and carry a label with its name.
missing_labels = []
for pin, shapes in sorted(pins.items()):
    if not shapes:
        fail(f"pin {pin} has no shape in the abstract")
    for layer, rect in shapes:
        if layer not in drawing:
            fail(f"pin {pin}: layer {layer} is not in the layer map")
        box = kdb.DBox(*rect).moved(-origin_x, -origin_y).to_itype(dbu)
        index = layout.find_layer(*drawing[layer])
        if index is None:
            fail(f"pin {pin}: no {layer} ({drawing[layer][0]}/{drawing[layer][1]}) in the GDS")
        metal = kdb.Region(top.begin_shapes_rec_touching(index, box)) & kdb.Region(box)
        if metal.area() != box.area():
            fail(f"pin {pin}: {layer} covers {metal.area() * dbu * dbu:.1f} of "
                 f"{box.area() * dbu * dbu:.1f} um2 of the pin")
        found = False
        label_index = layout.find_layer(*labels.get(layer, (-1, -1)))
        if label_index is not None:
            for text in kdb.Texts(top.begin_shapes_rec_touching(label_index, box)).each():
                if text.string == pin and box.contains(text.bbox().center()):
                    found = True
        if not found:
            missing_labels.append(pin)

if missing_labels:
    fail(f"{len(missing_labels)} pins without a label: {', '.join(missing_labels)}")

print(f"readback gds: top cell {top.name}, extent {bounds.width():.3f} x {bounds.height():.3f} um "
      f"inside the outline {width:.3f} x {height:.3f} um, {len(pins)} signal pins drawn and labelled "
      f"at the abstract's shapes")
