import argparse
import json
import os
import re
import sys

import odb

# TARGETS
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 3.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 8
CHAIN_SPREAD = 0.05
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MANUFACTURING_GRID = 0.005
MIN_HALO = 2.0
NOTCH_MIN = 790.0
PADS_PER_SIDE = 20
SYNC_FIRST_STAGE = r"\.stage(\[\d+\])?_reg$"
EXCLUDED_CELLS = re.compile(r"sg13g2_(fill|decap)")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["corr", "rangiroa"])
parser.add_argument("--stage", default="place")
parser.add_argument("--build", default="build")
args = parser.parse_args()

failures = []
databases = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


def settings_of(level, stage):
    """The settings that the run used, as its input stamps recorded them."""
    values = {}
    for part in ["floorplan", "pdn", "gpl", "place"]:
        path = f"{args.build}/{level}/{part}.inputs"
        if os.path.isfile(path):
            for line in open(path):
                if "=" in line and "  " not in line.split("=", 1)[0]:
                    key, value = line.rstrip("\n").split("=", 1)
                    values[key] = value.strip()
        if part == stage:
            break
    return values


def load(level, stage):
    path = f"{args.build}/{level}/{stage}.odb"
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database {path}")
    stamp = f"{args.build}/{level}/{stage}.inputs"
    if os.path.isfile(stamp) and os.path.getmtime(stamp) > os.path.getmtime(path):
        sys.exit(f"check_floorplan: {path} is older than its inputs; rerun the stage")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    databases.append(database)
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return (um(block, box.xMin()), um(block, box.yMin()), um(block, box.xMax()), um(block, box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def wire_shapes(wire):
    """Every segment and via box of a routed net's wire, in database units.
    dbWire.getBBox() comes to Python as an unreadable std::optional, so the
    wire's paths are walked instead."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape.getBox()


def cell_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or master.isCover():
            continue
        if master.getType().startswith("CORE_SPACER") or EXCLUDED_CELLS.match(master.getName()):
            continue
        total += master.getWidth() * master.getHeight()
    return total / block.getDbUnitsPerMicron() ** 2


def sram_area(block):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if inst.getMaster().getName() == SRAM) / block.getDbUnitsPerMicron() ** 2


def reachable(net):
    """The net and every net behind buffers and delay cells that it drives."""
    nets, queue = [], [net]
    while queue:
        current = queue.pop()
        if current is None or current in nets:
            continue
        nets.append(current)
        for term in current.getITerms():
            if term.isInputSignal() and re.match(r"sg13g2_(buf|dlygate)", term.getInst().getMaster().getName()):
                queue += [out.getNet() for out in term.getInst().getITerms() if out.isOutputSignal()]
    return nets


def first_scan_net(net, depth=8):
    """The net behind a pad that reaches exactly one scan input, through gating logic."""
    found, frontier, seen = [], [net], set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for term in current.getITerms():
                inst = term.getInst()
                if term.getMTerm().getName() == "SCD" and inst.getMaster().getName().startswith("sg13g2_sdf"):
                    found.append(current)
                elif term.isInputSignal() and not inst.getMaster().isSequential() and \
                        inst.getMaster().getType() == "CORE":
                    following += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
        frontier = following
    return found[0] if len(found) == 1 else None


def trace_chain(block, start_net, tail_match, limit=100000):
    """Follow scan data from a net through SCD pins and buffers to the tail."""
    flops = []
    net = start_net
    while net is not None and len(flops) <= limit:
        nets = reachable(net)
        terms = [term for each in nets for term in each.getITerms()]
        bterms = [bterm for each in nets for bterm in each.getBTerms()]
        if any(tail_match(term) for term in terms + bterms):
            return flops, True
        following = [term.getInst() for term in terms if term.getMTerm().getName() == "SCD"
                     and term.getInst().getMaster().getName().startswith("sg13g2_sdf")]
        if len(following) != 1:
            return flops, False
        flops.append(following[0])
        net = following[0].findITerm("Q").getNet()
    return flops, False


def check_chains(block, heads, tail_match, not_last):
    lengths = []
    covered = set()
    for chain, head in enumerate(heads):
        flops, ended = trace_chain(block, head, lambda term, chain=chain: tail_match(term, chain))
        lengths.append(len(flops))
        covered.update(inst.getName() for inst in flops)
        check(f"scan chain {chain}", ended and flops != [],
              f"{len(flops)} flops, {'reaches' if ended else 'does not reach'} its tail")
        if flops:
            last = plain(flops[-1].getName())
            check(f"scan chain {chain} end", not re.search(not_last, last), f"last flop {last}")
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    check("scan coverage", scan_flops == covered, f"{len(covered)} of {len(scan_flops)} scan flops on the chains")
    return lengths


def spread_ok(lengths):
    return max(lengths) > 0 and (max(lengths) - min(lengths)) / max(lengths) <= CHAIN_SPREAD


def bonded(bterm):
    """A chip port on a bond pad, outside the routed core."""
    net = bterm.getNet()
    return net is not None and any(term.getInst().getMaster().isPad() for term in net.getITerms())


def check_layers(block, settings):
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    check("signal layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and
          SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high), f"run routed signals on {low}..{high}")
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or any(bonded(bterm) for bterm in net.getBTerms()):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                above.add(net.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or bonded(bterm):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    above.add(bterm.getName())
    check("signal wires and pins", not above, f"{len(above)} above Metal5" + (f": {sorted(above)[:5]}" if above else ""))


def check_macro_basics(block, macros, core):
    grid = int(round(MANUFACTURING_GRID * block.getDbUnitsPerMicron()))
    for inst in macros:
        box = inst.getBBox()
        name = plain(inst.getName())
        inside = box_um(block, box)
        check(f"macro {name} placed", inst.isFixed() and core[0] <= inside[0] and core[1] <= inside[1] and
              inside[2] <= core[2] and inside[3] <= core[3] and
              box.xMin() % grid == 0 and box.yMin() % grid == 0,
              f"{inst.getPlacementStatus()} at {inside[0]:.3f} {inside[1]:.3f} {inst.getOrient()}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(box_um(block, first.getBBox()), box_um(block, second.getBBox())):
                check("macro overlap", False, f"{plain(first.getName())} and {plain(second.getName())}")
    # Global placement leaves cells off the rows, so cells count once legalized.
    halos = [(x0 - MIN_HALO, y0 - MIN_HALO, x1 + MIN_HALO, y1 + MIN_HALO)
             for x0, y0, x1, y1 in (box_um(block, inst.getBBox()) for inst in macros)]
    rows = sum(1 for row in block.getRows() for halo in halos if overlaps(box_um(block, row.getBBox()), halo))
    cells = 0
    if args.stage != "gpl":
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.isPad() or master.isCover():
                continue
            cells += sum(1 for halo in halos if overlaps(box_um(block, inst.getBBox()), halo))
    check("macro halos", rows == 0 and cells == 0,
          f"{rows} rows and {cells} placed cells within {MIN_HALO} um of a macro")


def check_wide_spacing(block):
    """TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
    side for more than 50 um (the kit's TM2.bR), in the grid and the ring too."""
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != "TopMetal2":
                    continue
                x0, y0, x1, y1 = box_um(block, shape)
                if min(x1 - x0, y1 - y0) > 5.0:
                    shapes.append((x0, y0, x1, y1))
    close = 0
    for index, a in enumerate(shapes):
        for b in shapes[index + 1:]:
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x > 0 and gap_y < 0:
                run, gap = min(a[3], b[3]) - max(a[1], b[1]), gap_x
            elif gap_y > 0 and gap_x < 0:
                run, gap = min(a[2], b[2]) - max(a[0], b[0]), gap_y
            else:
                continue
            if run > 50.0 and gap < 5.0:
                close += 1
    check("TopMetal2 wide spacing", close == 0,
          f"{close} pairs of wide lines closer than 5 um over 50 um, of {len(shapes)} wide lines")


# CORR
def check_corr(stage):
    block = load("corr", stage)
    settings = settings_of("corr", stage)
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cell_area(block) + sram_area(block)) / core_area
    check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}% of the core (target {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT})")

    # BANKS
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    check("history banks", len(banks) == 4, f"{len(banks)} SRAMs")
    check_macro_basics(block, banks, core)
    for inst in banks:
        bank = int(re.search(r"g_bank\W*(\d+)", inst.getName()).group(1))
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        if bank < 2:
            ok = inst.getOrient() == "R0" and abs(y1 - core[3]) < 1.0
        else:
            ok = inst.getOrient() == "MX" and abs(y0 - core[1]) < 1.0
        check(f"bank {bank} orientation", ok, f"{inst.getOrient()}, {'top' if bank < 2 else 'bottom'} edge")

    # PINS
    band = (max(box_um(block, b.getBBox())[3] for b in banks if b.getOrient() == "MX"),
            min(box_um(block, b.getBBox())[1] for b in banks if b.getOrient() == "R0"))
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            wrong.append(bterm.getName())
            continue
        x0, y0, x1, y1 = box_um(block, pins[0].getBBox())
        if abs(x1 - die[2]) > 0.01 or not band[0] <= y0 <= band[1]:
            wrong.append(bterm.getName())
    check("pin side", not wrong, f"{len(wrong)} signal pins off the east edge's band" +
          (f": {wrong[:5]}" if wrong else ""))
    check_layers(block, settings)

    # SCAN
    chains = int(settings.get("SCAN_CHAINS", "0"))
    check("scan chain count", chains == CHAINS, f"{chains} chains")
    heads = [block.findBTerm(f"scan_in[{chain}]").getNet() for chain in range(CHAINS)]

    def tail(term, chain):
        return hasattr(term, "getBPins") and term.getName() == f"scan_out[{chain}]"
    lengths = check_chains(block, heads, tail, SYNC_FIRST_STAGE)
    check("scan lengths", spread_ok(lengths), f"{min(lengths)}..{max(lengths)} flops")
    return lengths


# CHIP
def check_rangiroa(stage, corr_lengths):
    block = load("rangiroa", stage)
    settings = settings_of("rangiroa", stage)
    plan = json.load(open(f"{args.build}/rangiroa/floorplan.json"))
    corr_block = load("corr", "place")
    core = box_um(block, block.getCoreArea())
    notch = tuple(plan["notch_um"])

    # UTILIZATION OF THE L
    check("notch size", notch[2] - notch[0] >= NOTCH_MIN and notch[3] - notch[1] >= NOTCH_MIN and
          abs(notch[0] - core[0]) < 1 and abs(notch[1] - core[1]) < 1,
          f"{notch[2] - notch[0]:.1f} x {notch[3] - notch[1]:.1f} um at the core's lower-left corner")
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    contents = cell_area(block) + cell_area(corr_block) + sram_area(block) + sram_area(corr_block)
    utilization = 100 * contents / l_area
    check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}% of the L (target {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT})")

    # NOTCH KEEP-OUT
    inside = [plain(inst.getName()) for inst in block.getInsts()
              if not inst.getMaster().isPad() and not inst.getMaster().isCover()
              and overlaps(box_um(block, inst.getBBox()), notch)]
    check("notch cells", not inside, f"{len(inside)} instances in the notch" + (f": {inside[:3]}" if inside else ""))
    rows = [row.getName() for row in block.getRows() if overlaps(box_um(block, row.getBBox()), notch)]
    check("notch rows", not rows, f"{len(rows)} rows in the notch")
    grid = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box_um(block, shape), notch):
                    grid += 1
    check("notch grid", grid == 0, f"{grid} supply shapes in the notch")
    wires = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
            if any(overlaps(box_um(block, box), notch) for box in wire_shapes(wire)):
                wires += 1
    check("notch wires", wires == 0, f"{wires} signal nets wired through the notch")
    blocked = set()
    for obstruction in block.getObstructions():
        if overlaps(box_um(block, obstruction.getBBox()), notch):
            blocked.add(obstruction.getBBox().getTechLayer().getName())
    missing = [layer for layer in SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"] if layer not in blocked]
    check("notch blockage", not missing, "routing blocked on every layer" if not missing else f"open on {missing}")

    # PADS
    pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
    die = box_um(block, block.getDieArea())
    sides = {}
    for inst in pads:
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        distance = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        side = min(distance, key=distance.get)
        sides.setdefault(side, []).append((inst, (x0 + x1) / 2, (y0 + y1) / 2))
    for side, members in sorted(sides.items()):
        check(f"pads {side}", len(members) <= PADS_PER_SIDE, f"{len(members)} pads")
    expected = plan["pad_sides"]
    wrong = []
    for side, members in sides.items():
        for inst, _, _ in members:
            name = plain(inst.getName())
            if expected.get(name) != side:
                wrong.append(f"{name} on {side}")
    check("pad sides", not wrong and len(expected) == len(pads), f"{len(wrong)} pads off their side" +
          (f": {wrong[:4]}" if wrong else f", {len(pads)} pads"))
    mid_y, mid_x = (core[1] + core[3]) / 2, (core[0] + core[2]) / 2
    adc_west = [y for inst, _, y in sides.get("west", []) if re.search(r"adc_(i|clk)", inst.getName())]
    adc_south = [x for inst, x, _ in sides.get("south", []) if re.search(r"adc_q", inst.getName())]
    check("ADC pads", adc_west and adc_south and max(adc_west) < mid_y and max(adc_south) < mid_x,
          "adc_clk and adc_i on the lower west edge, adc_q on the left of the south edge")

    # MACROS
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    blocks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "corr"]
    check("frame buffers", len(srams) == 8, f"{len(srams)} SRAMs")
    check("corr instance", len(blocks) == 1 and blocks[0].getOrient() == "R0",
          f"{len(blocks)} placed, {blocks[0].getOrient() if blocks else '-'}")
    check_macro_basics(block, srams + blocks, core)
    pairs = 0
    for upper in srams:
        if upper.getOrient() != "R0":
            continue
        ux0, uy0, _, _ = box_um(block, upper.getBBox())
        for lower in srams:
            lx0, _, _, ly1 = box_um(block, lower.getBBox())
            if lower.getOrient() == "MX" and abs(lx0 - ux0) < 1 and 0 < uy0 - ly1 < 200:
                pairs += 1
    check("frame buffer pairs", pairs == 4, f"{pairs} facing pairs (R0 above MX)")
    check_layers(block, settings)
    check_wide_spacing(block)

    # SCAN
    corr_inst = blocks[0] if blocks else None
    heads = []
    for chain in range(CHAINS):
        pad = block.findInst(f"u_pad_adc_i_{chain}")
        heads.append(first_scan_net(pad.findITerm("p2c").getNet()) if pad else None)

    def at_corr(term, chain):
        return hasattr(term, "getInst") and corr_inst is not None and \
            term.getInst().getName() == corr_inst.getName() and term.getMTerm().getName() == f"scan_in[{chain}]"

    # A chain reaches corr through the flow's copy of the test_mode gate
    def tail(term, chain):
        if at_corr(term, chain):
            return True
        if not hasattr(term, "getInst") or not term.getInst().getName().startswith(f"scan_tail_gate_{chain}_"):
            return False
        inst = term.getInst()
        for _ in range(4):
            net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
            if any(at_corr(load, chain) for load in loads):
                return True
            gates = [load.getInst() for load in loads if load.getInst().getName().startswith(f"scan_tail_gate_{chain}_")]
            if len(gates) != 1:
                return False
            inst = gates[0]
        return False
    lengths = check_chains(block, heads, tail, SYNC_FIRST_STAGE)
    totals = [own + inner for own, inner in zip(lengths, corr_lengths)]
    check("scan lengths", spread_ok(totals), f"{min(totals)}..{max(totals)} flops through both levels")


corr_lengths = check_corr(args.stage if args.level == "corr" else "place")
if args.level == "rangiroa":
    check_rangiroa(args.stage, corr_lengths)

print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed")
sys.exit(1 if failures else 0)
