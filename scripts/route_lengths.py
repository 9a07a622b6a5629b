import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Global-route against routed length of the frame buffers' nets")
parser.add_argument("--odb", default="build/rangiroa/final.odb")
parser.add_argument("--count", type=int, default=20)
parser.add_argument("--pattern", default=r"^gen_frame\\\[\d\\\]")
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
member = re.compile(args.pattern)

# GUIDE LENGTH
# A guide spans a run of gcells along its layer; the global route's wire
# runs from the first gcell's centre to the last one's.
def guide_length(net):
    total = 0
    for guide in net.getGuides():
        box = guide.getBox()
        total += max(box.dx(), box.dy()) - min(box.dx(), box.dy())
    return total / dbu

rows = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    names = [iterm.getInst().getName() for iterm in net.getITerms()]
    if not any(member.search(name) for name in names):
        continue
    wire = net.getWire()
    if wire is None or not len(net.getGuides()):
        continue
    routed = wire.getLength() / dbu
    planned = guide_length(net)
    rows.append((routed - planned, net.getName(), planned, routed))

if not rows:
    sys.exit("route lengths: no routed frame buffer net with guides found")
rows.sort(reverse=True)
print(f"route lengths: {len(rows)} frame buffer nets in {args.odb}")
print(f"{'net':60s} {'global um':>10s} {'routed um':>10s} {'ratio':>6s}")
for extra, name, planned, routed in rows[:args.count]:
    ratio = routed / planned if planned > 0 else float("inf")
    print(f"{name[:60]:60s} {planned:10.1f} {routed:10.1f} {ratio:6.2f}")
planned_total = sum(row[2] for row in rows)
routed_total = sum(row[3] for row in rows)
print(f"route lengths: all {len(rows)} nets, global {planned_total:.0f} um, routed {routed_total:.0f} um, "
      f"ratio {routed_total / planned_total:.3f}")
