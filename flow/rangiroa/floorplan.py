import math
import os
import sys

import odb

from layout import setting
from padring import PadRing

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pads  # noqa: E402

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def partition_cell_area(path):
    """Placed standard-cell area of the hardened partition."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    total = 0
    for inst in block.getInsts():
        if inst.getMaster().getType().startswith("CORE"):
            total += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    return total / block.getDbUnitsPerMicron() ** 2


def plan(fp):
    utilization = setting("CORE_UTILIZATION", kind=float) / 100
    growth = setting("AREA_GROWTH", kind=float)
    notch_size = setting("NOTCH_SIZE", kind=float)
    io_offset = setting("IO_OFFSET", kind=float)
    ring_space = setting("CORE_RING_SPACE", kind=float)
    halo = setting("MACRO_HALO", kind=float)
    pin_halo = setting("MACRO_PIN_HALO", kind=float)
    corr_halo = setting("CORR_HALO", kind=float)
    east_margin = setting("FB_EAST_MARGIN", kind=float)
    collar_rows = setting("FB_COLLAR_ROWS", kind=int)
    row_fill = setting("FB_REGISTER_FILL", kind=float)
    pad_w, pad_h = fp.master_size("sg13g2_IOPadIn")
    sram_w, sram_h = fp.master_size(SRAM)
    corr_w, corr_h = fp.master_size("corr")
    row_h = 3.78

    # FRAME BUFFER CHANNEL
    # The pin channel of a facing pair holds both macros' 64 read registers
    # and the collars between them.
    flop_w, _ = fp.master_size("sg13g2_sdfrbpq_1")
    register_rows = math.ceil(64 * flop_w / (sram_w * row_fill))
    channel = (2 * register_rows + collar_rows) * row_h + 2 * pin_halo
    pair_h = 2 * sram_h + channel

    # CORE SIZE
    # The L (core square less the notch) holds both levels' cells and all
    # twelve macros at the planned utilization, unless the stack of corr,
    # a frame buffer pair and the notch needs more height.
    frame_buffers = fp.indexed(fp.insts_of(SRAM), setting("FB_PATTERN"))
    if len(frame_buffers) != 8:
        raise SystemExit(f"floorplan: expected 8 frame buffers, found {len(frame_buffers)}")
    chip_cells = fp.std_cell_area()
    corr_cells = partition_cell_area(setting("CORR_DATABASE"))
    contents = chip_cells * growth + corr_cells + 12 * sram_w * sram_h
    side_utilization = math.sqrt(contents / utilization + notch_size ** 2)
    side_stack = corr_h + corr_halo + pair_h + 2 * halo + notch_size + halo
    side = max(side_utilization, side_stack)
    core_w = fp.snap(side, 0.48)
    core_h = fp.snap(side, row_h)

    # The outline is fixed at RTL freeze, so later cells raise the
    # utilization instead of the die.
    fixed = setting("CORE_SIZE", default="")
    if fixed:
        core_w, core_h = (float(value) for value in fixed.split())
        if side_stack > core_h + 0.01:
            raise SystemExit(f"floorplan: the stack needs {side_stack:.2f} um, the fixed core is {core_h:.2f} um")

    inset = io_offset + pad_h + ring_space
    core_x0 = fp.snap(inset, 0.48)
    core_y0 = fp.snap(inset, row_h)
    core = (core_x0, core_y0, core_x0 + core_w, core_y0 + core_h)

    # The pad cells, fillers and corners of a side join their wells, implants
    # and buses by abutment, so each side between two corners is a whole
    # number of I/O sites. The die is the outline's, cut down to that.
    site = fp.master_size("sg13g2_Filler200")[0]
    ring = 2 * (io_offset + pad_h)
    die_w = ring + fp.snap_down(fp.snap(core[2] + inset, 0.48) - ring, site)
    die_h = ring + fp.snap_down(fp.snap(core[3] + inset, row_h) - ring, site)
    die = (0, 0, die_w, die_h)
    fp.initialize(die, core)

    # NOTCH
    # The lower-left corner is kept for the ADC of the next revision: no rows,
    # no cells, no routing and no grid.
    notch = (core[0], core[1], core[0] + fp.snap(notch_size, 0.48), core[1] + fp.snap(notch_size, row_h))
    fp.add_obstacle(notch)
    fp.placement_blockage(notch)
    fp.routing_blockage(notch)

    # CORRELATOR
    # The partition fills the top-left corner, its pins on its east edge.
    corr = fp.insts_of("corr")[0]
    corr_box = (core[0], core[3] - corr_h, core[0] + corr_w, core[3])
    fp.place(corr, corr_box[0], corr_box[1], "R0")
    fp.add_obstacle(corr_box, corr_halo)

    # FRAME BUFFERS
    # Facing pairs, upper macro R0 and lower MX, so that both pin rows look
    # into the channel between them. Three pairs stand in a column near the
    # east edge below corr; the fourth fills the strip between the notch and corr.
    def place_pair(upper, lower, x, y):
        fp.place(lower, x, y, "MX")
        fp.place(upper, x, y + sram_h + channel, "R0")
        for inst in (upper, lower):
            x0, y0, x1, y1 = fp.bbox_um(inst)
            if inst is upper:
                fp.add_obstacle((x0 - halo, y0 - pin_halo, x1 + halo, y1 + halo))
            else:
                fp.add_obstacle((x0 - halo, y0 - halo, x1 + halo, y1 + pin_halo))

    strip = (notch[3], corr_box[1])
    strip_y = fp.snap(strip[0] + (strip[1] - strip[0] - pair_h) / 2, row_h)
    place_pair(frame_buffers[7], frame_buffers[6], core[0], strip_y)
    # A macro blocks Metal1 to Metal4, so nothing crosses the column. The
    # pairs stand back to back with only their halos between them, because
    # cells placed there could reach their own pin channel only around the
    # column's end.
    column_x = fp.snap(core[2] - east_margin - sram_w, 0.48)
    column_top = corr_box[1] - corr_halo
    back_gap = 2 * halo
    spare = (column_top - core[1] - 3 * pair_h - 2 * back_gap) / 2
    if spare < 2 * halo:
        raise SystemExit(f"floorplan: frame buffer column does not fit ({spare:.1f} um spare)")
    pair_y = [fp.snap(core[1] + spare + pair * (pair_h + back_gap), row_h) for pair in range(3)]
    for pair, y in enumerate(pair_y):
        place_pair(frame_buffers[2 * pair + 1], frame_buffers[2 * pair], column_x, y)

    # The spare height below and above each stack of pairs holds no rows,
    # for the same reason: the placer counts a cell there as near the outer
    # macro's pin channel, straight through the macro, while its wires reach
    # that channel only round the stack's end. Without rows there, the
    # channel logic that does not fit its channel, such as parts of a BIST
    # collar's compare tree, and any repair or clock buffer legalized out of
    # a full channel stay at the channel's ends.
    spare_strips = [
        (column_x - halo, core[1], column_x + sram_w + halo, pair_y[0] - halo),
        (column_x - halo, pair_y[2] + pair_h + halo, column_x + sram_w + halo, column_top),
        (core[0], notch[3], core[0] + sram_w + halo, strip_y - halo),
        (core[0], strip_y + pair_h + halo, core[0] + sram_w + halo, corr_box[1] - corr_halo),
    ]
    for x0, y0, x1, y1 in spare_strips:
        if y1 > y0:
            fp.add_obstacle((x0, y0, x1, y1))

    rows = fp.cut_rows()
    registers = sum(fp.place_pin_registers(inst, "A_DOUT", pin_halo, depth=register_rows + 1)
                    for inst in frame_buffers)

    # PAD RING
    ring = PadRing(fp, die, io_offset, pad_h, pad_w, setting("BONDPAD"), site)
    def slot_start(side_name, index):
        packed = pads.PACKED.get(side_name, 0)
        if index < packed:
            return index * pads.PACKED_PITCH + (pads.PACKED_PITCH - pad_w) / 2
        spread = (ring.inner_length(side_name) - packed * pads.PACKED_PITCH) / (pads.SLOTS - packed)
        return packed * pads.PACKED_PITCH + (index - packed) * spread + (spread - pad_w) / 2

    pad_sides = {}
    # Port pins sit on the bond pads on Metal5, the top signal layer.
    layer = fp.tech.findLayer("Metal5")
    for side_name, names in pads.SIDES.items():
        if len(names) != pads.SLOTS:
            raise SystemExit(f"floorplan: {side_name} lists {len(names)} slots")
        position = 0.0
        for index, name in enumerate(names):
            if name == "-":
                continue
            start = fp.snap_down(slot_start(side_name, index), site)
            ring.fill(side_name, position, start)
            position = start + pad_w
            inst_name = f"u_pad_{name}"
            inst = fp.block.findInst(inst_name)
            if inst is None:
                kind = name.split("_")[0]
                inst = odb.dbInst_create(fp.block, ring.master(pads.SUPPLY_MASTERS[kind]), inst_name)
            ring.put(inst, side_name, start, pad_w)
            pad_sides[inst_name] = side_name
            bond = ring.bond(inst, side_name)
            outer = inst.findITerm("pad")
            if outer is not None and outer.getNet() is not None:
                # The board side joins the bond pad by abutment, so the
                # signal router leaves it alone.
                outer.getNet().setSpecial()
                for bterm in outer.getNet().getBTerms():
                    for pin in list(bterm.getBPins()):
                        odb.dbBPin_destroy(pin)
                    pin = odb.dbBPin_create(bterm)
                    box = bond.getBBox()
                    odb.dbBox_create(pin, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    pin.setPlacementStatus("FIRM")
        ring.fill(side_name, position, ring.inner_length(side_name))
    ring.corners()
    unplaced = [inst.getName() for inst in fp.block.getInsts()
                if inst.getMaster().isPad() and not inst.isPlaced()]
    if unplaced:
        raise SystemExit(f"floorplan: pads without a slot: {unplaced}")

    l_area = core_w * core_h - (notch[2] - notch[0]) * (notch[3] - notch[1])
    return {
        "die_um": [die_w, die_h],
        "core_um": [core_w, core_h],
        "notch_um": list(notch),
        "corr_um": list(corr_box),
        "l_area_um2": round(l_area, 1),
        "chip_cell_area_um2": round(chip_cells, 1),
        "corr_cell_area_um2": round(corr_cells, 1),
        "side_for_utilization_um": round(side_utilization, 1),
        "side_for_stack_um": round(side_stack, 1),
        "planned_utilization_pct": round(100 * contents / l_area, 2),
        "frame_buffer_channel_um": round(channel, 2),
        "row_segments": rows,
        "read_registers": registers,
        "pad_sides": pad_sides,
        "io_fillers": ring.fillers,
    }
