# ----------------------------------------------------------------------------
# check_gds.py: GDS of a stepping against its abstract LEF
# ----------------------------------------------------------------------------
# Variables from the command line: gds, lef and top. Every pin rectangle of the abstract must be
# in the GDS on its layer's pin datatype with a label of its name, and covered on the drawing
# datatype, so that the chip's wires join it; the GDS's outline must be the abstract's size.

import re
import sys

import klayout.db as db

# sky130 GDS layer numbers of the routing layers; pins are datatype 16, drawings 20, labels 5
LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
failed = 0


def verdict(condition, text):
    global failed
    print("%s  %s" % ("PASS" if condition else "FAIL", text))
    if not condition:
        failed += 1


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
size = None
pins = {}
pin = None
layer = None
with open(lef) as file:
    for line in file:
        found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if found and size is None:
            size = (float(found.group(1)), float(found.group(2)))
        found = re.match(r"\s*PIN\s+(\S+)", line)
        if found:
            pin = found.group(1)
            pins[pin] = []
        if pin and re.match(r"\s*END\s+%s\s*$" % re.escape(pin), line):
            pin = None
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found and pin:
            pins[pin].append((layer, tuple(float(value) for value in found.groups())))

if size is None or not pins:
    print("FAIL  no size or pins in %s" % lef)
    sys.exit(1)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds)
tops = list(layout.top_cells())
verdict(len(tops) == 1 and tops[0].name == top, "top cells %s" % " ".join(cell.name for cell in tops))
cell = tops[0]
box = cell.bbox().to_dtype(layout.dbu)
verdict(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.right - size[0]) < 1e-3
        and abs(box.top - size[1]) < 1e-3,
        "outline %.3f x %.3f um from (%.3f, %.3f), abstract %.3f x %.3f um"
        % (box.width(), box.height(), box.left, box.bottom, size[0], size[1]))


labels = {}
for name, number in LAYERS.items():
    index = layout.find_layer(number, 5)
    if index is None:
        continue
    for shape in cell.shapes(index).each():
        if shape.is_text():
            text = shape.text
            labels.setdefault((name, text.string), []).append(
                db.DPoint(text.x * layout.dbu, text.y * layout.dbu))

missing_pin = []
missing_drawing = []
missing_label = []
rectangles = 0
indexes = {}
for name, shapes in sorted(pins.items()):
    for layer, (x1, y1, x2, y2) in shapes:
        if layer not in LAYERS:
            continue
        rectangles += 1
        wanted = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
        covered = {}
        for datatype in (16, 20):
            if (layer, datatype) not in indexes:
                indexes[(layer, datatype)] = layout.find_layer(LAYERS[layer], datatype)
            index = indexes[(layer, datatype)]
            near = db.Region()
            if index is not None:
                near = db.Region(cell.begin_shapes_rec_touching(index, wanted))
            covered[datatype] = (db.Region(wanted) - near).is_empty()
        if not covered[16]:
            missing_pin.append(name)
        if not covered[20]:
            missing_drawing.append(name)
        if not any(x1 - 1e-3 <= point.x <= x2 + 1e-3 and y1 - 1e-3 <= point.y <= y2 + 1e-3
                   for point in labels.get((layer, name), [])):
            missing_label.append(name)

verdict(not missing_pin, "pin rectangles %d, %d not on the pin datatype%s"
        % (rectangles, len(missing_pin), (", first " + missing_pin[0]) if missing_pin else ""))
verdict(not missing_drawing, "pin rectangles %d, %d not drawn%s"
        % (rectangles, len(missing_drawing), (", first " + missing_drawing[0]) if missing_drawing else ""))
verdict(not missing_label, "pin rectangles %d, %d without their label%s"
        % (rectangles, len(missing_label), (", first " + missing_label[0]) if missing_label else ""))

# Every labelled pin of the GDS is a pin of the abstract
extra = sorted({text for (_, text) in labels if text not in pins})
verdict(not extra, "GDS labels without an abstract pin %d%s" % (len(extra), (", first " + extra[0]) if extra else ""))

print("checks failed %d" % failed)
sys.exit(1 if failed else 0)
