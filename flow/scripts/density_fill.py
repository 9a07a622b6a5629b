import json
import math
import os

import pya

design = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]

layout = pya.Layout()
layout.read(f"{build}/final.gds")
top = layout.cell(design)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def drawn(number, datatype=0):
    return pya.Region(top.begin_shapes_rec(layer(number, datatype)))


# BLOCKED AREA
# Fill stays inside the seal ring and off every pad, bond pad and corner
# cell, whose own rules fill them already.
with open(f"{build}/floorplan.json") as handle:
    die_w, die_h = json.load(handle)["die_um"]
margin = float(os.environ["FILL_EDGE_MARGIN"])
die = pya.Region(pya.Box(0, 0, um(die_w), um(die_h)))
blocked = die - pya.Region(pya.Box(um(margin), um(margin), um(die_w - margin), um(die_h - margin)))
cell_outlines = pya.Region()
for inst in top.each_inst():
    cell_outlines.insert(inst.bbox())
    if inst.cell.name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        blocked.insert(inst.bbox().enlarged(um(2.0), um(2.0)))

# Activ fill stays off every cell outline, which covers the wells, contacts
# and devices that its rules keep it from.
device_blocked = blocked + cell_outlines.merged().sized(um(1.5))


# ROW ORIGIN
# Metal1 between the rails only takes bars placed on the rows' own pitch.
row_origin = None
with open(f"{build}/final.def") as handle:
    for line in handle:
        if line.startswith("ROW "):
            row_origin = float(line.split()[4]) / float(units)
            break
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = line.split()[3]
if row_origin is None:
    raise RuntimeError("fill: no rows in the DEF")


def fill(keep_off, target, width, height, x_pitch, y_pitch, y_origin):
    """Rectangles on a fixed pitch that touch nothing kept off."""
    shapes = pya.Region()
    first_y = y_origin + math.ceil((margin - y_origin) / y_pitch) * y_pitch
    for y in range(um(first_y), um(die_h - margin - height), um(y_pitch)):
        for x in range(um(margin), um(die_w - margin - width), um(x_pitch)):
            shapes.insert(pya.Box(x, y, x + um(width), y + um(height)))
    kept = shapes.not_interacting(keep_off)
    top.shapes(target).insert(kept)
    return kept.count()


# LAYERS
# Name, drawn layer, the space kept to drawn shapes, then each pass's
# rectangle, pitch and origin; the fill goes on datatype 22. Later passes take
# the gaps that earlier ones leave, such as those between Metal1 rails.
squares = [(3.0, 3.0, 4.2, 4.2, margin), (1.6, 1.6, 2.2, 2.2, margin), (1.0, 1.0, 1.5, 1.5, margin)]
rails = [(1.2, 2.0, 1.7, 3.78, row_origin + 0.89)]
metals = [
    ("Metal1", 8, 0.45, squares[:2] + rails + squares[2:]),
    ("Metal2", 10, 0.45, squares),
    ("Metal3", 30, 0.45, squares),
    ("Metal4", 50, 0.45, squares),
    ("Metal5", 67, 0.45, squares),
    ("TopMetal1", 126, 3.2, [(6.0, 6.0, 10.0, 10.0, margin)]),
    ("TopMetal2", 134, 3.2, [(6.0, 6.0, 10.0, 10.0, margin)]),
]
for name, number, space, passes in metals:
    keep_off = blocked + drawn(number).sized(um(space))
    target = layer(number, 22)
    counts = []
    for width, height, x_pitch, y_pitch, y_origin in passes:
        counts.append(fill(keep_off, target, width, height, x_pitch, y_pitch, y_origin))
        keep_off = keep_off + pya.Region(top.shapes(target)).sized(um(space))
    print(f"fill: {name} {' + '.join(str(count) for count in counts)} shapes", flush=True)

count = fill(device_blocked + drawn(1).sized(um(0.5)), layer(1, 22), 3.6, 3.6, 4.6, 4.6, margin)
print(f"fill: Activ {count} squares", flush=True)

options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(f"{build}/final.gds.tmp", options)
os.replace(f"{build}/final.gds.tmp", f"{build}/final.gds")
