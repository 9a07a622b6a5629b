import json
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
flow = os.environ["FLOW_DIR"]
chains = int(os.environ["SCAN_CHAINS"])
not_last = re.compile(os.environ["SCAN_NOT_LAST"].strip())
heads_pattern = os.environ["SCAN_HEADS"].strip()
tails_pattern = os.environ["SCAN_TAILS"].strip()

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {flow}/common/load.tcl")
design.evalTclString(f"read_db {build}/gpl_noscan.odb")
block = design.getBlock()


def plain(name):
    return name.replace("\\", "")


def endpoint(name):
    """A port, or an instance pin written as instance/pin."""
    if "/" in name:
        inst_name, pin_name = name.rsplit("/", 1)
        inst = block.findInst(inst_name)
        if inst is None:
            raise SystemExit(f"scan: no instance {inst_name}")
        return inst.findITerm(pin_name)
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan: no port {name}")
    return bterm


def location(term):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    found, x, y = term.getAvgXY()
    if not found:
        box = term.getInst().getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    return (x, y)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def output_net(inst):
    pin = inst.findITerm("Q")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_q_{len(list(block.getNets()))}")
        pin.connect(net)
    return net


def inverted_clock(inst):
    """A flop on the falling edge: its clock comes straight from an inverter."""
    net = inst.findITerm("CLK").getNet()
    for term in net.getITerms() if net else []:
        if term.isOutputSignal() and "inv" in term.getInst().getMaster().getName():
            return True
    return False


# SCAN ENABLE AND CHAIN ENDS
enable = endpoint(os.environ["SCAN_ENABLE"].strip()).getNet()
heads = [endpoint(heads_pattern.format(chain)) for chain in range(chains)]
tails = [endpoint(tails_pattern.format(chain)) for chain in range(chains)]
head_nets = [head.getNet() for head in heads]
if None in head_nets or enable is None:
    raise SystemExit("scan: a chain head or the scan enable has no net")
anchors = []
for head, tail in zip(heads, tails):
    (hx, hy), (tx, ty) = location(head), location(tail)
    anchors.append(((hx + tx) / 2, (hy + ty) / 2))

# GROUPS
# Flops are split evenly along the axis on which the chain ends are spread,
# and each group goes to the chain whose ends lie at the same rank.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
if len(flops) < chains:
    raise SystemExit(f"scan: only {len(flops)} scan flops")
spread_x = max(a[0] for a in anchors) - min(a[0] for a in anchors)
spread_y = max(a[1] for a in anchors) - min(a[1] for a in anchors)
axis = 1 if spread_y >= spread_x else 0
flops.sort(key=lambda inst: (centre(inst)[axis], centre(inst)[1 - axis]))
order = sorted(range(chains), key=lambda chain: anchors[chain][axis])
groups = {}
for rank, chain in enumerate(order):
    groups[chain] = flops[rank * len(flops) // chains:(rank + 1) * len(flops) // chains]


# ORDER WITHIN A CHAIN
# The group is cut in two along its short side; the chain runs out along the
# half nearer its head and back along the other half towards its tail.
def route(group, head_point, tail_point):
    xs = [centre(inst)[0] for inst in group]
    ys = [centre(inst)[1] for inst in group]
    long_axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    short_axis = 1 - long_axis
    middle = sorted(centre(inst)[short_axis] for inst in group)[len(group) // 2]
    first = [inst for inst in group if centre(inst)[short_axis] < middle]
    second = [inst for inst in group if centre(inst)[short_axis] >= middle]
    if abs(head_point[short_axis] - middle) > 0 and head_point[short_axis] > middle:
        first, second = second, first
    low = sum(centre(inst)[long_axis] for inst in group) / len(group)
    outward = head_point[long_axis] < low
    first.sort(key=lambda inst: centre(inst)[long_axis], reverse=not outward)
    second.sort(key=lambda inst: centre(inst)[long_axis], reverse=outward)
    path = first + second
    falling = [inst for inst in path if inverted_clock(inst)]
    path = falling + [inst for inst in path if inst not in falling]

    # No chain may end on a synchronizer's first stage.
    for index in range(len(path) - 1, -1, -1):
        if not not_last.search(plain(path[index].getName())):
            path.append(path.pop(index))
            break
    return path


# STITCH
report = []
for chain in range(chains):
    path = route(groups[chain], location(heads[chain]), location(tails[chain]))
    previous = head_nets[chain]
    for inst in path:
        inst.findITerm("SCE").connect(enable)
        inst.findITerm("SCD").connect(previous)
        previous = output_net(inst)
    tail = tails[chain]
    tail.disconnect()
    tail.connect(previous)
    report.append({
        "chain": chain,
        "head": heads_pattern.format(chain),
        "tail": tails_pattern.format(chain),
        "length": len(path),
        "first": plain(path[0].getName()),
        "last": plain(path[-1].getName()),
    })
    print(f"scan: chain {chain} {len(path)} flops, last {plain(path[-1].getName())}")

with open(f"{build}/scan_chains.json", "w") as handle:
    json.dump(report, handle, indent=2)
design.evalTclString("save_stage gpl")
