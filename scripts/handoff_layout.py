import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

# GDS layer numbers of the sky130 metals, with their pin and label datatypes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5

failures = 0


def verdict(passed, item, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {message}")
    if not passed:
        failures += 1


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="dcr")
parser.add_argument("--sram", default="sky130_sram_2kbyte_1rw1r_32x512_8")
args = parser.parse_args()

# LEF
# Pin shapes carry their pin name as property 1.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.pin_property_name = 1
options.lefdef_config = config
lef = db.Layout()
try:
    lef.read(args.lef, options)
except RuntimeError as error:
    verdict(False, "lef_read", str(error).splitlines()[0])
    sys.exit(1)
macro = lef.cell(args.top)
if macro is None:
    verdict(False, "lef_read", f"no macro {args.top} in {args.lef}")
    sys.exit(1)
outline = [shape.box for layer in lef.layer_indexes() if lef.get_info(layer).name == "OUTLINE"
           for shape in macro.shapes(layer).each() if shape.is_box()]
if len(outline) != 1:
    verdict(False, "lef_read", f"{len(outline)} outline boxes in macro {args.top}")
    sys.exit(1)
lef_outline = outline[0]

lef_pins = defaultdict(list)
unnamed = 0
for layer in lef.layer_indexes():
    info = lef.get_info(layer)
    metal, _, purpose = info.name.partition(".")
    if purpose != "PIN" or metal not in METALS:
        continue
    for shape in macro.shapes(layer).each():
        name = shape.property(1)
        if name is None or not shape.is_box():
            unnamed += 1
            continue
        lef_pins[name].append((metal, shape.box))
verdict(len(lef_pins) > 0 and unnamed == 0, "lef_read",
        f"macro {args.top} {lef_outline.width() / 1000:.3f} x {lef_outline.height() / 1000:.3f} um, "
        f"{len(lef_pins)} pins, {sum(len(shapes) for shapes in lef_pins.values())} pin shapes, "
        f"{unnamed} unnamed or not rectangular")

# GDS
gds = db.Layout()
try:
    gds.read(args.gds)
except RuntimeError as error:
    verdict(False, "gds_read", str(error).splitlines()[0])
    sys.exit(1)
tops = [cell.name for cell in gds.top_cells()]
verdict(tops == [args.top], "gds_read", f"top cells {', '.join(tops)}, {gds.cells()} cells")
top = gds.cell(args.top)
if top is None:
    sys.exit(1)


def layer_index(layout, number, datatype):
    return layout.find_layer(number, datatype)


# OUTLINE
# The GDS has no outline layer, so its extent must be the LEF die box exactly.
gds_box = top.bbox()
verdict(gds_box == lef_outline, "outline", f"GDS extent {gds_box}, LEF outline {lef_outline} (dbu)")

# PINS
gds_pin_boxes = {}
gds_labels = defaultdict(list)
for metal, number in METALS.items():
    pin_layer = layer_index(gds, number, PIN_DATATYPE)
    gds_pin_boxes[metal] = set()
    if pin_layer is not None:
        gds_pin_boxes[metal] = {shape.box for shape in top.shapes(pin_layer).each() if shape.is_box()}
    label_layer = layer_index(gds, number, LABEL_DATATYPE)
    if label_layer is not None:
        for shape in top.shapes(label_layer).each():
            if shape.is_text():
                gds_labels[shape.text.string].append((metal, shape.text.trans.disp))

missing = sorted(set(lef_pins) - set(gds_labels))
extra = sorted(set(gds_labels) - set(lef_pins))
verdict(not missing and not extra, "pin_names",
        f"{len(lef_pins)} in the LEF, {len(gds_labels)} labelled in the GDS"
        + (f", missing in the GDS {' '.join(missing[:8])}" if missing else "")
        + (f", only in the GDS {' '.join(extra[:8])}" if extra else ""))

moved = []
for name, shapes in sorted(lef_pins.items()):
    absent = [box for metal, box in shapes if box not in gds_pin_boxes[metal]]
    stray = [point for metal, point in gds_labels.get(name, [])
             if not any(lef_metal == metal and box.contains(point) for lef_metal, box in shapes)]
    if absent or stray:
        moved.append(name)
verdict(lef_pins and not moved, "pin_positions",
        f"every LEF pin shape drawn on its metal's pin layer in the GDS and every GDS label inside its LEF pin"
        if not moved else f"{len(moved)} pins differ: {' '.join(moved[:8])}")

# MACROS
# Every SRAM instance of the netlist must be placed in the GDS with its full layout merged, which
# the abstract alone would not give (it has no diffusion).
with open(args.netlist) as netlist:
    sram_count = len(re.findall(rf"^\s*{re.escape(args.sram)}\s+\S+\s*\(", netlist.read(), re.M))
sram = gds.cell(args.sram)
placed = 0 if sram is None else sum(1 for instance in top.each_inst() if instance.cell_index == sram.cell_index())
diffusion = layer_index(gds, 65, 20)
devices = 0
if sram is not None and diffusion is not None:
    devices = sum(1 for _ in sram.begin_shapes_rec(diffusion).each())
verdict(sram_count > 0 and placed == sram_count and devices > 0, "sram_merged",
        f"{args.sram}: {sram_count} in the netlist, {placed} placed in the GDS, "
        f"{devices} diffusion shapes in its layout")

empty = [cell.name for cell in gds.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.is_top()]
verdict(not empty, "cells_merged", f"no empty cell among {gds.cells() - 1}" if not empty
        else f"{len(empty)} empty cells: {' '.join(empty[:8])}")

sys.exit(1 if failures else 0)
