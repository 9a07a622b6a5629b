import argparse
import os
import sys

import klayout.db as db

# TM2.bR
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
SHOWN = 10

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top")
parser.add_argument("--map", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
parser.add_argument("--out", default="build/checks/tm2_spacing")
parser.add_argument("--allow-empty", action="store_true", help="pass a layout without TopMetal2 (a level whose top supply layer is TopMetal1)")

# klayout -b -r hands its -rd values over as globals, and leaves sys.argv empty.
given = [f"--{name.replace('_', '-')}={globals()[name]}" for name in ("gds", "top", "map", "out") if name in globals()]
if globals().get("allow_empty", "0") not in ("0", ""):
    given.append("--allow-empty")
args = parser.parse_args(given or sys.argv[1:])


def finish(lines, failed):
    os.makedirs(args.out, exist_ok=True)
    name = args.top or os.path.splitext(os.path.basename(args.gds))[0]
    with open(os.path.join(args.out, f"{name}.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    # KLayout turns sys.exit with a message into exit code 0, so the code is given as a number.
    sys.exit(1 if failed else 0)


# LAYER FROM THE MAP FILE
if not os.path.isfile(args.map):
    finish([f"FAIL tm2_spacing: no layer map {args.map}"], True)
layer = None
for line in open(args.map):
    fields = line.split()
    if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
        layer = (int(fields[2]), int(fields[3]))
        break
if layer is None:
    finish([f"FAIL tm2_spacing: {args.map} has no TopMetal2 drawing layer"], True)

# LAYOUT
if not os.path.isfile(args.gds):
    finish([f"FAIL tm2_spacing: no GDS {args.gds}"], True)
layout = db.Layout()
layout.read(args.gds)
if args.top:
    top = layout.cell(args.top)
    if top is None:
        finish([f"FAIL tm2_spacing: {args.gds} has no cell {args.top}"], True)
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        finish([f"FAIL tm2_spacing: {args.gds} has {len(tops)} top cells; give --top"], True)
    top = tops[0]
    args.top = top.name

# Fill (datatype 22) and pin shapes are left out, as in the kit's deck.
index = layout.find_layer(*layer)
metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
metal.merge()
header = [f"TM2.bR on {args.gds}, cell {top.name}, TopMetal2 {layer[0]}/{layer[1]} flattened",
          f"rule: {SPACE_UM} um between lines where one is wider than {WIDE_UM} um and they run side by side over {RUN_UM} um"]
if metal.is_empty():
    if args.allow_empty:
        finish(header + ["PASS tm2_spacing: no TopMetal2 shapes, nothing checked"], False)
    finish(header + ["FAIL tm2_spacing: no TopMetal2 shapes (--allow-empty for a level without TopMetal2)"], True)

# CHECK
dbu = layout.dbu
half_wide = round(WIDE_UM / 2 / dbu)
wide = metal.sized(-half_wide).sized(half_wide)
# Without shielding: with it, two wide lines hide each other, as each is also its own wide part.
# Such a pair is then found from both sides, and counted once.
found = metal.separation_check(wide, round(SPACE_UM / dbu), False, db.Region.Euclidian, None,
                               round(RUN_UM / dbu) + 1, None, False)
pairs = {}
for pair in found.each():
    key = tuple(sorted(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second)))
    pairs.setdefault(key, pair)
pairs = sorted(pairs.values(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom))

lines = header + [f"TopMetal2 polygons: {metal.count()}, of them with parts wider than {WIDE_UM} um: {metal.interacting(wide).count()}",
                  f"violations: {len(pairs)}"]
for pair in pairs[:SHOWN]:
    box = pair.bbox()
    lines.append(f"  space {pair.distance() * dbu:.3f} um, run {max(pair.first.length(), pair.second.length()) * dbu:.1f} um,"
                 f" box ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
if len(pairs) > SHOWN:
    lines.append(f"  ... {len(pairs) - SHOWN} more")
failed = bool(pairs)
lines.append(f"{'FAIL' if failed else 'PASS'} tm2_spacing: {len(pairs)} violations")
finish(lines, failed)
