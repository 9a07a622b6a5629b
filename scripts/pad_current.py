import argparse
import csv
import json
import os
import re
import sys

# PAD LIMITS
# The kit gives no current rating for its supply pads, neither in the I/O
# library's documents nor in its LEF or Liberty. The limit here is the
# narrowest cross-section of the pad's own supply net between the bond pad
# edge (the pin at y 0 to 3 um) and the pad ring's bus, measured per metal
# layer on the kit's sg13g2_io.gds, times that layer's DCCURRENTDENSITY in the
# technology LEF (mA per um of width, the process specification's section
# Maximum Current Densities, 11 years at 105 C).
PAD_WIDTHS_UM = {
    "sg13g2_IOPadVdd": {"TopMetal2": 54.99},        # slotted plate from the bond pin to the vdd bus
    "sg13g2_IOPadVss": {"Metal2": 55.41},           # only Metal2 joins the bond pin to the vss bus
    "sg13g2_IOPadIOVdd": {"TopMetal2": 54.99},
    "sg13g2_IOPadIOVss": {"Metal2": 57.93},
}
CORE_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
IO_PADS = {"IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}

parser = argparse.ArgumentParser()
parser.add_argument("--run", default="build/signoff/rangiroa", help="the chip's sign-off run")
parser.add_argument("--def", dest="layout", help="the run's layout, for the pads' places; default RUN/layout/final.def")
parser.add_argument("--pad-lef", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"))
parser.add_argument("--feed-margin", type=float, default=20.0,
                    help="um around each feed point's box in which the IR run's nodes belong to the feed")
parser.add_argument("--core-pads", type=int, default=6, help="core supply pairs")
parser.add_argument("--io-pads", type=int, default=4, help="I/O supply pairs")
parser.add_argument("--volts", type=float, default=1.08, help="core supply at the slow corner")
parser.add_argument("--io-volts", type=float, default=3.0, help="I/O supply at the slow corner of the kit's I/O Liberty")
parser.add_argument("--even-share", action="store_true", help="share the total power evenly instead of reading each feed point")
parser.add_argument("--tech-lef", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
parser.add_argument("--label", default="", help="printed with the results, e.g. for a stand-in run")
parser.add_argument("--scale-current", type=float, metavar="FACTOR",
                    help="planted fault: every current of the run and its total power times FACTOR")
parser.add_argument("--out", default="build/checks/pad_current")
args = parser.parse_args()

lines = [f"supply pad current, sign-off run {args.run}" + (f" ({args.label})" if args.label else "")
         + (f", PLANTED FAULT: currents times {args.scale_current:g}" if args.scale_current else "")]
scale = args.scale_current or 1.0


def stop(message):
    lines.append(f"FAIL pad_current: {message}")
    finish(True)


def finish(failed):
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


def read(path):
    if not os.path.isfile(path):
        stop(f"no {path}")
    return open(path).read()


# CURRENT DENSITIES
lef = read(args.tech_lef)
density = {}
for layer, body in re.findall(r"^LAYER (\w+)\s*$(.*?)^END \1", lef, re.M | re.S):
    found = re.search(r"DCCURRENTDENSITY AVERAGE ([\d.]+)", body)
    if found:
        density[layer] = float(found.group(1))
# The feed points in the IR run's script are in database units, the LEF's.
units = re.search(r"DATABASE MICRONS (\d+)", lef)
if not units:
    stop(f"{args.tech_lef} gives no DATABASE MICRONS")
units = int(units.group(1))
limits = {}
for pad, widths in PAD_WIDTHS_UM.items():
    missing = [layer for layer in widths if layer not in density]
    if missing:
        stop(f"{args.tech_lef} gives no DCCURRENTDENSITY for {missing}")
    limits[pad] = sum(width * density[layer] for layer, width in widths.items())
    lines.append(f"limit {pad}: {limits[pad]:.1f} mA ({', '.join(f'{layer} {w} um at {density[layer]} mA/um' for layer, w in widths.items())})")

# RUN FIGURES
try:
    figures = json.loads(read(os.path.join(args.run, "report.json")))["figures"]
    power_mw = float(figures["power_mw"]) * scale
    pad_mw = float(figures["pad_power_mw"]) * scale
except (ValueError, KeyError, TypeError) as error:
    stop(f"{args.run}/report.json has no power_mw or pad_power_mw ({error!r})")
lines.append(f"power {power_mw:.2f} mW, of it pads {pad_mw:.2f} mW")
rows = []
problems = []


# PAD PLACES
# Each feed point lies on its supply pad, so it takes the name of the pad
# whose outline holds it.
pad_lef = read(args.pad_lef)
sizes = {name: (float(width), float(height)) for name, width, height in
         re.findall(r"^MACRO (\w+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", pad_lef, re.M | re.S)}
layout = read(args.layout or os.path.join(args.run, "layout", "final.def"))
pads = []
for name, cell, x, y, orientation in re.findall(r"^\s*- (\S+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                              layout, re.M):
    if cell not in sizes:
        stop(f"{args.pad_lef} has no size of {cell}")
    width, height = sizes[cell]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    pads.append((name, cell, int(x) / units, int(y) / units, width, height))
if not pads:
    stop("the layout places no pad")


def pad_at(x, y):
    for name, cell, x0, y0, width, height in pads:
        if x0 <= x <= x0 + width and y0 <= y <= y0 + height:
            return name, cell
    return None, None


def feed_points(net):
    """Current out of each feed point of the static IR run, in mA at the run's supply, with its pad."""
    script = read(os.path.join(args.run, "ir", f"{net}.tcl"))
    volts = re.search(r'^set ::so::volts "([\d.]+)"', script, re.M)
    sources = re.search(r"^set ::so::sources (.*)$", script, re.M)
    total = re.search(r"^Total power\s*:\s*([\d.eE+-]+) W", read(os.path.join(args.run, "ir", f"{net}.log")), re.M)
    if not (volts and sources and total):
        stop(f"{args.run}/ir/{net}.tcl or .log lacks the supply, the feed points or the total power")
    boxes = [[int(value) / units for value in corners] for _, *corners in
             re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))]
    if not boxes:
        stop(f"{args.run}/ir/{net}.tcl: no feed point read")

    # The solver joins a feed point to the nodes of every layer whose wires
    # cross its box, and a wide bus has its nodes on its centre line outside
    # the box. So the nodes of all layers within the margin belong to the
    # feed, and its current is that of the segments that leave them. The
    # current file holds magnitudes alone, and all of them flow outwards there.
    margin = args.feed_margin

    def feed(x, y):
        for number, (x0, y0, x1, y1) in enumerate(boxes):
            if x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin:
                return number
        return None

    amps = [0.0] * len(boxes)
    layers = [{} for _ in boxes]
    path = os.path.join(args.run, "ir", f"{net}.current.csv")
    if not os.path.isfile(path):
        stop(f"no {path}")
    try:
        for row in csv.DictReader(open(path)):
            inside = feed(float(row["Node0 X location"]), float(row["Node0 Y location"]))
            outside = feed(float(row["Node1 X location"]), float(row["Node1 Y location"]))
            if (inside is None) != (outside is None):
                number = outside if inside is None else inside
                layer = row["Node1 Layer"] if inside is None else row["Node0 Layer"]
                current = abs(float(row["Current"])) * scale
                amps[number] += current
                layers[number][layer] = layers[number].get(layer, 0.0) + current
    except (KeyError, ValueError, TypeError) as error:
        stop(f"{path}: unreadable row ({error!r})")
    expected = float(total.group(1)) * scale / float(volts.group(1))
    lines.append(f"{net}: feed points carry {sum(amps) * 1e3:.2f} mA, the run's total power "
                 f"{float(total.group(1)) * scale:.4g} W needs {expected * 1e3:.2f} mA at {volts.group(1)} V")
    # The log prints the total power to three digits
    if abs(sum(amps) - expected) > 0.02 * expected:
        stop(f"{net}: feed points carry {sum(amps) * 1e3:.2f} mA, the run's total power needs {expected * 1e3:.2f} mA")
    # Feed points on one pad add up
    named = {}
    for number, (x0, y0, x1, y1) in enumerate(boxes):
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        pad, cell = pad_at(x, y)
        if pad is None:
            stop(f"{net} feed point ({x:.1f}, {y:.1f}) lies on no pad")
        entry = named.setdefault(pad, {"place": f"({x:.1f}, {y:.1f})", "cell": cell, "amps": 0.0, "layers": {}})
        entry["amps"] += amps[number]
        for layer, value in layers[number].items():
            entry["layers"][layer] = entry["layers"].get(layer, 0.0) + value
    points = []
    for pad, entry in named.items():
        share = ", ".join(f"{layer} {value * 1e3:.1f}" for layer, value in
                          sorted(entry["layers"].items(), key=lambda item: -item[1]) if value >= 5e-5)
        points.append((f"{pad} {entry['place']}", entry["cell"], entry["amps"] * 1e3, share))
    return float(volts.group(1)), points


# CORE SUPPLY PADS
# Currents are taken at the slow corner's supply with the run's power, which
# raises them by the ratio of the supplies.
for net, pad in CORE_PADS.items():
    if args.even_share:
        share = (power_mw - pad_mw) / args.volts / args.core_pads
        lines.append(f"{net}: assumed even share of the core power, {args.core_pads} pads")
        rows += [(f"{net} pad {number}", pad, share) for number in range(1, args.core_pads + 1)]
        continue
    volts, points = feed_points(net)
    lines.append(f"{net}: per feed point of the IR run at {volts} V, scaled to {args.volts} V; by layer at the feed, mA")
    lines += [f"  {name}: {share}" for name, _, _, share in points]
    if len(points) != args.core_pads:
        problems.append(f"{net} is fed at {len(points)} pads in the IR run, of {args.core_pads} "
                        "(give one source per pad, or --even-share)")
    fed = {name.split()[0] for name, _, _, _ in points}
    unfed = sorted(name for name, cell, *_ in pads if cell == pad and name not in fed)
    if unfed:
        problems.append(f"{net} pads without a feed point in the IR run: {', '.join(unfed)}")
    for name, cell, milliamps, _ in points:
        if cell != pad:
            problems.append(f"{net} feed point {name} lies on a {cell}, not a {pad}")
        rows.append((name, pad, milliamps * volts / args.volts))

# I/O SUPPLY PADS
# The IR run leaves pads out, so their power is shared evenly, all of it drawn from the I/O supply.
if args.io_pads:
    if pad_mw <= 0:
        stop("the run has no pad power, so the I/O supply current is unknown")
    share = pad_mw / args.io_volts / args.io_pads
    lines.append(f"IOVDD, IOVSS: assumed even share of the pad power at {args.io_volts} V, {args.io_pads} pads")
    for net, pad in IO_PADS.items():
        placed = sorted(name for name, cell, *_ in pads if cell == pad)
        if len(placed) != args.io_pads:
            problems.append(f"{net}: the layout places {len(placed)} {pad}, --io-pads says {args.io_pads}")
        rows += [(f"{name} (even share)", pad, share) for name in placed]

# REPORT
over = 0
lines.append(f"{'pad (feed point, um)':<40} {'cell':<18} {'mA':>8} {'limit mA':>9}")
for name, pad, milliamps in rows:
    over += milliamps > limits[pad]
    lines.append(f"{name:<40} {pad:<18} {milliamps:8.2f} {limits[pad]:9.1f}{'  OVER' if milliamps > limits[pad] else ''}")
if not rows:
    stop("no pad to judge")
if over:
    problems.insert(0, f"{over} of {len(rows)} pads over the limit")
lines.append(f"worst pad at {max(milliamps / limits[pad] for _, pad, milliamps in rows):.1%} of its limit")
lines += [f"FAIL pad_current: {problem}" for problem in problems] or [f"PASS pad_current: {len(rows)} pads within the limit"]
finish(bool(problems))
