"""The chip's pad ring by the kit's main and maximal DRC decks.

The sign-off command's DRC takes the kit's pad cells as black boxes, checking
only the design's own shapes against their metal, and leaves the maximal
deck's extra rules out of a large design's release. Faults between pad cells,
fillers and corners (a gap between two cells, which the cells' wells,
implants and supply buses cannot close by abutment) are therefore checked
here: the frame from the die edge to DEPTH um inside it is cut out of the
GDS and both decks of the kit run on the cut, each with every rule it holds,
the recommended ones too.

The cut keeps every cell instance and every top-level shape that overlaps
the frame whole, so that it makes no edge of its own: a wire into the core
ends where it ends in the chip, not on the cut line. Density rules belong to
the whole die and are not part of either deck.

The check fails on any marker, and when a deck cannot run (no deck, a KLayout
error, no report, or a report without any rule).
"""
import argparse
import collections
import os
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--depth", type=float, required=True, help="um from the die edge into the die")
parser.add_argument("--out", default="build/checks/ring_drc")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--shown", type=int, default=3, help="markers listed per rule")
parser.add_argument("--plant-gap", action="store_true",
                    help="a planted fault: leave the narrowest I/O filler of the ring out of the cut")
args = parser.parse_args()

DRC_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECKS = {"main": os.path.join(DRC_DIR, "ihp-sg13g2.drc"),
         "maximal": os.path.join(DRC_DIR, "rule_decks", "sg13g2_maximal.drc")}
lines = []


def say(line=""):
    lines.append(line)
    print(line, flush=True)


def finish(failed):
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


for name, deck in DECKS.items():
    if not os.path.isfile(deck):
        say(f"FAIL ring_drc: no {name} deck at {deck}")
        finish(True)
if not os.path.isfile(args.gds):
    say(f"FAIL ring_drc: no GDS at {args.gds}")
    finish(True)

# CUT
start = time.time()
layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    say(f"FAIL ring_drc: no cell {args.top} in {args.gds}")
    finish(True)
die = top.dbbox()
depth = args.depth
inner = kdb.DBox(die.left + depth, die.bottom + depth, die.right - depth, die.top - depth)
if inner.empty() or inner.width() <= 0 or inner.height() <= 0:
    say(f"FAIL ring_drc: a depth of {depth} um leaves no inner area in the die {die}")
    finish(True)
sides = [kdb.DBox(die.left, die.bottom, die.right, inner.bottom), kdb.DBox(die.left, inner.top, die.right, die.top),
         kdb.DBox(die.left, die.bottom, inner.left, die.top), kdb.DBox(inner.right, die.bottom, die.right, die.top)]
sides = [box.to_itype(layout.dbu) for box in sides]

cut_name = f"{args.top}_ring"
cut = layout.create_cell(cut_name)
inner_box = inner.to_itype(layout.dbu)
cells = collections.Counter()
counts = {"instances": 0, "shapes": 0}


def collect(cell, trans):
    """Copy what of the cell overlaps the frame into the cut, in top coordinates.

    An instance that stays out of the inner area is copied whole. One that
    reaches into it, such as the seal ring or a fill holder that spans the
    die, is opened, and so on down, unless it has no instances of its own.
    """
    back = trans.inverted()
    seen = set()
    for box in sides:
        local = box.transformed(back)
        for inst in cell.each_overlapping_inst(local):
            key = (inst.cell_index, str(inst.cplx_trans), inst.is_regular_array(), str(inst.a), str(inst.b))
            if key in seen:
                continue
            seen.add(key)
            placed = inst.bbox().transformed(trans)
            if placed.overlaps(inner_box) and inst.cell.child_cells() > 0 and not inst.is_regular_array():
                collect(inst.cell, trans * inst.cplx_trans)
                continue
            copy = inst.cell_inst.dup()
            copy.transform(trans)
            cut.insert(copy)
            cells[inst.cell.name] += 1
            counts["instances"] += 1
    for layer in layout.layer_indexes():
        taken = set()
        for box in sides:
            for shape in cell.shapes(layer).each_overlapping(box.transformed(back)):
                text = shape.to_s()
                if text in taken:
                    continue
                taken.add(text)
                cut.shapes(layer).insert(shape, trans)
                counts["shapes"] += 1


collect(top, kdb.ICplxTrans())
if args.plant_gap:
    fillers = [inst for inst in cut.each_inst() if inst.cell.name.startswith("sg13g2_Filler")]
    if not fillers:
        say("FAIL ring_drc: no I/O filler to leave out for the planted gap")
        finish(True)
    narrowest = min(fillers, key=lambda inst: (min(inst.bbox().width(), inst.bbox().height()), inst.bbox().left, inst.bbox().bottom))
    say(f"ring_drc: planted fault: {narrowest.cell.name} at {narrowest.dbbox()} left out, a gap in the ring")
    cells[narrowest.cell.name] -= 1
    narrowest.delete()
path = os.path.abspath(os.path.join(args.out, f"{cut_name}.gds"))
os.makedirs(args.out, exist_ok=True)
options = kdb.SaveLayoutOptions()
options.select_cell(cut.cell_index())
layout.write(path, options)
pads = sum(count for name, count in cells.items() if name.startswith("sg13g2_IOPad"))
fillers = sum(count for name, count in cells.items() if name.startswith("sg13g2_Filler"))
corners = cells.get("sg13g2_Corner", 0)
say(f"ring_drc: {args.gds} ({args.top}), the frame {depth:g} um deep: {pads} pad cells, {fillers} I/O fillers, "
    f"{corners} corners, {counts['instances']} instances and {counts['shapes']} shapes, cut in {time.time() - start:.0f} s")
if pads == 0 or corners != 4:
    say(f"FAIL ring_drc: the cut holds {pads} pad cells and {corners} corners; it is not the pad ring")
    finish(True)

# RUN
# Both decks at once, each on its own threads
runs = {}
for name, deck in DECKS.items():
    report = os.path.abspath(os.path.join(args.out, f"{name}.lyrdb"))
    if os.path.exists(report):
        os.remove(report)
    log = open(os.path.join(args.out, f"{name}.log"), "w")
    process = subprocess.Popen(
        [args.klayout, "-b", "-r", deck, "-rd", f"input={path}", "-rd", f"topcell={cut_name}",
         "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"],
        stdout=log, stderr=subprocess.STDOUT)
    runs[name] = (process, report, log, time.time())
failed = False
results = {}
for name, (process, report, log, began) in runs.items():
    rc = process.wait()
    log.close()
    elapsed = time.time() - began
    if rc != 0 or not os.path.isfile(report):
        say(f"FAIL ring_drc: the {name} deck exited with {rc} after {elapsed:.0f} s; see {log.name}")
        failed = True
        continue
    db = rdb.ReportDatabase("")
    db.load(report)
    rules = {category.name(): category.description for category in db.each_category()}
    if not rules:
        say(f"FAIL ring_drc: the {name} deck's report {report} holds no rule")
        failed = True
        continue
    markers = collections.defaultdict(list)
    for item in db.each_item():
        category = db.category_by_id(item.category_id()).name()
        cell = db.cell_by_id(item.cell_id()).name()
        where = next((value.to_s() for value in item.each_value()), "")
        markers[category].append(f"{cell}: {where[:110]}")
    results[name] = (len(rules), markers, elapsed)

# REPORT
for name, (rule_count, markers, elapsed) in results.items():
    total = sum(len(found) for found in markers.values())
    say("")
    say(f"{name} deck: {rule_count} rules, {total} markers on {len(markers)} rules, {elapsed:.0f} s on {args.threads} threads")
    for rule in sorted(markers):
        say(f"  {rule:14s} {len(markers[rule]):5d}")
        for where in markers[rule][: args.shown]:
            say(f"      {where}")
    if total:
        failed = True
say("")
if failed:
    broken = sorted({rule for _, markers, _ in results.values() for rule in markers})
    say(f"FAIL ring_drc: markers on {len(broken)} rules in the pad ring: {' '.join(broken)}" if broken
        else "FAIL ring_drc: a deck did not run")
    finish(True)
say("PASS ring_drc: no marker from either deck in the pad ring")
finish(False)
