import re

from layout import setting

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def plan(fp):
    utilization = setting("CORE_UTILIZATION", kind=float) / 100
    growth = setting("AREA_GROWTH", kind=float)
    margin = setting("CORE_MARGIN", kind=float)
    gap = setting("BANK_GAP", kind=float)
    halo = setting("MACRO_HALO", kind=float)
    pin_halo = setting("MACRO_PIN_HALO", kind=float)

    # OUTLINE
    # Two banks side by side set the width; the height gives the utilization.
    banks = fp.indexed(fp.insts_of(SRAM), setting("BANK_PATTERN"))
    if len(banks) != 4:
        raise SystemExit(f"floorplan: expected 4 history banks, found {len(banks)}")
    sram_w, sram_h = fp.master_size(SRAM)
    cell_area = fp.std_cell_area()
    contents = cell_area * growth + 4 * sram_w * sram_h
    core_w = fp.snap(2 * sram_w + gap, 0.48)
    core_h = fp.snap(contents / utilization / core_w, 3.78)
    fixed_height = setting("CORE_HEIGHT", default="")
    if fixed_height:
        core_h = fp.snap(float(fixed_height), 3.78)
    core_x0 = fp.snap(margin, 0.48)
    core_y0 = fp.snap(margin, 3.78)
    core = (core_x0, core_y0, core_x0 + core_w, core_y0 + core_h)
    die = (0, 0, fp.snap(core[2] + margin, 0.48), core[3] + core_y0)
    fp.initialize(die, core)

    # HISTORY BANKS
    # Banks 0 and 1 stand at the top edge with their pins down, banks 2 and 3 at
    # the bottom edge mirrored so that their pins face up into the band.
    left, right = core[0], core[2] - sram_w
    top, bottom = core[3] - sram_h, core[1]
    fp.place(banks[0], left, top, setting("TOP_BANK_ORIENT"))
    fp.place(banks[1], right, top, setting("TOP_BANK_ORIENT"))
    fp.place(banks[2], left, bottom, setting("BOTTOM_BANK_ORIENT"))
    fp.place(banks[3], right, bottom, setting("BOTTOM_BANK_ORIENT"))

    # BAND
    # Rows run only in the band between the bank rows; the gap between two
    # banks is left to the power straps and the routing.
    band = (core[1] + sram_h + pin_halo, core[3] - sram_h - pin_halo)
    fp.add_obstacle((core[0], band[1], core[2], core[3]))
    fp.add_obstacle((core[0], core[1], core[2], band[0]))
    rows = fp.cut_rows()

    # READ REGISTERS
    # Each A_DOUT pin drives one register, fixed in front of the pin so that
    # the read path has no wire to cross.
    registers = sum(fp.place_pin_registers(bank, "A_DOUT", pin_halo) for bank in banks)

    # PINS
    # Every port sits on the east edge, which faces the chip logic. Each scan
    # chain's ends sit together, one pair per eighth of the band.
    ports = [bterm.getName() for bterm in fp.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    scan = [name for name in ports if name.startswith(("scan_in[", "scan_out["))]
    groups = ["smp_", "det_", "rst_n", "clk", "test_mode", "scan_en", "cfg_", "bist_"]
    ordered = []
    for prefix in groups:
        ordered += sorted((name for name in ports if name.startswith(prefix) and name not in scan), key=bit_order)
    missing = set(ports) - set(ordered) - set(scan)
    if missing:
        raise SystemExit(f"floorplan: ports without a place: {sorted(missing)}")
    chains = len(scan) // 2
    chunk = len(ordered) / chains
    pins = []
    for chain in range(chains):
        pins += ordered[round(chain * chunk):round((chain + 1) * chunk)]
        middle = len(pins) - round(chunk / 2)
        pins[middle:middle] = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    fp.place_pins(pins, "east", band[0] + halo, band[1] - halo, setting("PIN_LAYER"))

    core_area = core_w * core_h
    return {
        "die_um": [die[2] - die[0], die[3] - die[1]],
        "core_um": [core_w, core_h],
        "band_um": [band[0], band[1]],
        "cell_area_um2": round(cell_area, 1),
        "sram_area_um2": round(4 * sram_w * sram_h, 1),
        "planned_utilization_pct": round(100 * contents / core_area, 2),
        "floorplan_utilization_pct": round(100 * (cell_area + 4 * sram_w * sram_h) / core_area, 2),
        "row_segments": rows,
        "read_registers": registers,
    }
