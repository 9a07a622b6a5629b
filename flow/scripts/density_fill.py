import json
import math
import os
import time
import traceback

import pya

design = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]
margin = float(os.environ["FILL_EDGE_MARGIN"])
start = time.time()

layout = pya.Layout()
layout.read(f"{build}/final.gds")
top = layout.cell(design)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def report(text):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


# FILL AREA
# Fill stays inside the seal ring and off every pad, bond pad and corner
# cell, whose own rules fill them already.
with open(f"{build}/floorplan.json") as handle:
    die_w, die_h = json.load(handle)["die_um"]
inner = pya.Region(pya.Box(um(margin), um(margin), um(die_w - margin), um(die_h - margin)))

blocked = pya.Region()
cell_outlines = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        blocked.insert(inst.bbox().enlarged(um(2.0), um(2.0)))
    elif not name.startswith("VIA") and name != "sealring":
        cell_outlines.insert(inst.bbox())
open_area = inner - blocked

# Activ fill stays off every cell outline, which covers the wells, contacts
# and devices that its rules keep it from. The seal ring's outline spans the
# whole die and is left out, since the edge margin already clears it.
device_area = open_area - cell_outlines.sized(um(1.5))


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


def fillable(area, keep_layers, space, near):
    """The area less the shapes on the kept layers grown by the space.

    With near set, only shapes near the area are read, which suits an area
    that keeps clear of every cell. Otherwise the shapes are sized in the
    hierarchy, once per cell, because flattening them first (millions of via
    and macro shapes) takes minutes per layer.
    """
    if near:
        search = area.sized(um(space) + 1)
        shapes = pya.Region()
        for number, datatype in keep_layers:
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes.insert(pya.RecursiveShapeIterator(layout, top, index, search, False))
        return area - shapes.sized(um(space))
    store = pya.DeepShapeStore()
    scratch = layout.insert_layer(pya.LayerInfo())
    result = pya.Region(top.begin_shapes_rec(scratch), store)
    result.insert(area)
    for number, datatype in keep_layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            result -= pya.Region(top.begin_shapes_rec(index), store).sized(um(space))
    flat = pya.Region()
    flat.insert(result)
    return flat


def fill(region, label, unit, row_step, column_step, origin, space):
    """Place one fill cell on a fixed lattice wherever it fits, return the rest.

    The unit is a list of (layer, box); the first box is the one counted and
    kept apart. The rest is the region less every placed first box grown by
    the space, so a later pass keeps its own distance to this one.
    """
    holder = layout.create_cell(f"{design}_fill_{label}")
    cell = layout.create_cell(f"{design}_fill_{label}_unit")
    footprint = pya.Box()
    for number, box in unit:
        cell.shapes(layout.layer(number, 22)).insert(box)
        footprint += box
    target = layout.layer(unit[0][0], 22)

    # Tiles of about 100 um on the lattice keep every polygon small. A 1 nm
    # slot between tiles lies in the gap between footprints, so no cell is
    # lost at a tile edge.
    unit_x = math.gcd(row_step.x, column_step.x)
    unit_y = math.gcd(row_step.y, column_step.y)
    step_x = unit_x * max(1, round(um(100) / unit_x))
    step_y = unit_y * max(1, round(um(100) / unit_y))
    tiles = pya.Region()
    for x in range(origin.x - (origin.x // step_x + 1) * step_x, um(die_w), step_x):
        for y in range(origin.y - (origin.y // step_y + 1) * step_y, um(die_h), step_y):
            tiles.insert(pya.Box(x, y, x + step_x - 1, y + step_y - 1))

    holder.fill_region(region & tiles, cell.cell_index(), footprint, row_step, column_step,
                       origin, None, pya.Vector(), None)
    placed = pya.Region(holder.begin_shapes_rec(target))
    return holder, region - placed.sized(um(space)), placed.count()


def grid(number, width, height, x_pitch, y_pitch, y_origin, x_shift=0.0):
    return ([(number, pya.Box(0, 0, um(width), um(height)))],
            pya.Vector(um(x_pitch), 0), pya.Vector(0, um(y_pitch)),
            pya.Point(um(margin + x_shift), um(y_origin)))


# METAL LAYERS
# Name, layer, the space kept to drawn and no-fill shapes, then each pass's
# rectangle, pitch and origin; the fill goes on datatype 22. Later passes take
# the gaps that earlier ones leave, such as those between Metal1 rails.
squares = [(3.0, 3.0, 4.2, 4.2, margin), (1.6, 1.6, 2.2, 2.2, margin), (1.0, 1.0, 1.5, 1.5, margin)]
rails = [(1.2, 2.0, 1.7, 3.78, row_origin + 0.89)]

# Metal2 over the core is sparse routing between dense Via1 landings, and
# its 800 um windows there fall short of MFil.h with the common passes. It
# takes larger first squares, then the smallest squares again on grids
# shifted by half a pitch, which catch gaps the first grid misses. Metal3
# takes the same passes, since its windows over corr sit at the M3Fil.h
# minimum.
shifted = [(1.0, 1.0, 1.5, 1.5, margin + 0.75, 0.75), (1.0, 1.0, 1.5, 1.5, margin, 0.75),
           (1.0, 1.0, 1.5, 1.5, margin + 0.75, 0.0)]
metal2 = [(3.4, 3.4, 4.2, 4.2, margin)] + squares[1:] + shifted
metals = [
    ("Metal1", 8, 0.45, squares[:2] + rails + squares[2:]),
    ("Metal2", 10, 0.45, metal2),
    ("Metal3", 30, 0.45, metal2),
    ("Metal4", 50, 0.45, squares),
    ("Metal5", 67, 0.45, squares),
    ("TopMetal1", 126, 3.2, [(6.0, 6.0, 10.0, 10.0, margin)]),
    ("TopMetal2", 134, 3.2, [(6.0, 6.0, 10.0, 10.0, margin)]),
]


def fill_passes(region, name, passes, space):
    holders = []
    counts = []
    for index, (unit, row_step, column_step, origin) in enumerate(passes):
        holder, region, count = fill(region, f"{name}_{index}", unit, row_step, column_step,
                                     origin, space)
        holders.append(holder)
        counts.append(count)
    return holders, counts


def fill_metal(name, number, space, passes):
    region = fillable(open_area, [(number, 0), (number, 23)], space, False)
    return fill_passes(region, name, [grid(number, *rectangle) for rectangle in passes], space)


# DEVICE LAYERS
# Every Activ square carries two GatPoly bars across it with 0.3 um end caps
# (GFil.j asks 0.18), since the chip's drawn GatPoly alone stays under
# GFil.g. The bars turn by 90 degrees from one square to the next in a
# checkerboard, which keeps their ends GFil.c apart.
# The squares keep 0.5 um to drawn Activ and the bars 1.1 um to drawn Activ,
# GatPoly, Cont, pSD, nSD:block, SalBlock, TRANS, NWell and nBuLay.
activ = (1, pya.Box(0, 0, um(3.6), um(3.6)))
across = [activ] + [(5, pya.Box(um(-0.3), um(y), um(3.9), um(y + 1.0))) for y in (0.5, 2.3)]
along = [activ] + [(5, pya.Box(um(x), um(-0.3), um(x + 1.0), um(3.9))) for x in (0.5, 2.3)]
poly_keep = [(5, 0), (5, 23), (1, 0), (6, 0), (14, 0), (7, 21), (28, 0), (26, 0), (31, 0), (32, 0)]


def fill_devices(name):
    region = fillable(device_area, [(1, 0), (1, 23)], 0.5, True)
    region = fillable(region, poly_keep, 1.1, True)
    row_step = pya.Vector(um(9.2), 0)
    column_step = pya.Vector(um(4.6), um(4.6))
    passes = [(across, row_step, column_step, pya.Point(um(margin - 0.3), um(margin))),
              (along, row_step, column_step, pya.Point(um(margin + 4.6), um(margin - 0.3)))]
    return fill_passes(region, name, passes, 0.5)


layers = [(name, fill_metal, (name, number, space, passes)) for name, number, space, passes in metals]
layers.insert(5, ("Activ", fill_devices, ("Activ",)))


def fill_layer(name, method, arguments):
    holders, counts = method(*arguments)
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.clear_cells()
    for holder in holders:
        options.add_cell(holder.cell_index())
    layout.write(f"{build}/fill_{name}.gds", options)
    report(f"{name} {' + '.join(str(count) for count in counts)} shapes")


# WORKERS
# Each layer is filled in its own forked copy of the layout and comes back as
# a small GDS of fill cells. A worker that fails fails the whole stage.
jobs = min(int(os.environ.get("NUM_THREADS", "4")), 8)
running = {}
pending = list(layers)
failed = []
while pending or running:
    while pending and len(running) < jobs:
        layer_set = pending.pop(0)
        pid = os.fork()
        if pid == 0:
            status = 1
            try:
                fill_layer(*layer_set)
                status = 0
            except Exception:
                traceback.print_exc()
            finally:
                os._exit(status)
        running[pid] = layer_set[0]
    pid, status = os.wait()
    name = running.pop(pid)
    if status != 0:
        failed.append(name)
if failed:
    raise RuntimeError(f"fill: {', '.join(failed)} failed")

# MERGE
for name, *_ in layers:
    known = {cell.cell_index() for cell in layout.each_cell()}
    layout.read(f"{build}/fill_{name}.gds")
    for cell in layout.top_cells():
        if cell.cell_index() not in known:
            top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    os.remove(f"{build}/fill_{name}.gds")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(f"{build}/final.gds.tmp", options)
os.replace(f"{build}/final.gds.tmp", f"{build}/final.gds")
report("written")
