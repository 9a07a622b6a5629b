"""Antenna ratios of a GDS by a stricter reading of the kit's antenna deck.

The kit's antenna deck counts a gate as protected when any diffusion of its
net has an area over 0.16 um2, even one that only a higher metal joins to the
gate; during the etch of a lower metal such a gate has no protection yet.
This script writes a copy of the kit's deck in the build folder (the kit's
file is read, never copied into the project) in which a diffusion protects a
gate only at the layers where the net as etched so far already joins it,
runs it on a GDS and lists every gate over the deck's ratio limits. The
sign-off command's antenna check (the router's model on the routed wires,
with each macro's antenna figures from its LEF) does not read the layout
this way, and its DRC run does not include the antenna deck, so this check
stands beside them. --reading kit runs the kit's deck as it is instead.

The check fails on any gate over a limit, and when the deck cannot be
derived (an edit that finds no match), KLayout fails or the report is
missing or holds no antenna rule.
"""
import argparse
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", default="build/checks/antenna_strict")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--shown", type=int, default=20)
parser.add_argument("--reading", choices=("strict", "kit"), default="strict",
                    help="kit: the kit's deck as it is, for comparison")
args = parser.parse_args()

summary_lines = []


def say(line=""):
    summary_lines.append(line)
    print(line, flush=True)


def finish(failed):
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, f"{args.top}_{args.reading}.txt"), "w") as summary:
        summary.write("\n".join(summary_lines) + "\n")
    sys.exit(1 if failed else 0)


deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(deck_dir, "antenna.drc")
if not os.path.isfile(kit_deck):
    say(f"FAIL antenna_strict: no antenna deck at {kit_deck}")
    finish(True)
if not os.path.isfile(args.gds):
    say(f"FAIL antenna_strict: no GDS at {args.gds}")
    finish(True)

# THE STRICT DECK
# Each edit must apply, or the deck is not the one this check means.
with open(kit_deck) as f:
    text = f.read()
edits = [
    # no gate counts as having a diode
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # the ratio of a gate with a diode is not set to zero either: give the
    # ratio expression the diode layer ...
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # ... and count the ratio in full only where no diode joins the net at
    # this layer or below
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    # the deck's helper files stay in the kit
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
]
if args.reading == "kit":
    edits = edits[3:]
for pattern, replacement in edits:
    text, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        say(f"FAIL antenna_strict: the kit's antenna deck has no match for {pattern!r}; the strict copy cannot be made")
        finish(True)
os.makedirs(args.out, exist_ok=True)
deck = os.path.join(args.out, f"{args.reading}.drc")
with open(deck, "w") as f:
    f.write(text)

# RUN
# The deck reads a relative report path from the GDS's folder.
report = os.path.abspath(os.path.join(args.out, f"{args.top}_{args.reading}.lyrdb"))
log = os.path.join(args.out, f"{args.top}_{args.reading}.log")
if os.path.exists(report):
    os.remove(report)
start = time.time()
with open(log, "w") as out:
    rc = subprocess.call(
        [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
         "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
        stdout=out, stderr=subprocess.STDOUT)
elapsed = time.time() - start
if rc != 0 or not os.path.isfile(report):
    say(f"FAIL antenna_strict: KLayout exited with {rc} after {elapsed:.0f} s; see {log}")
    finish(True)

# READ THE REPORT
import klayout.rdb as rdb  # noqa: E402

db = rdb.ReportDatabase("")
db.load(report)
limits = {}
for category in db.each_category():
    match = re.search(r"(?:=|:) *([0-9]+(?:\.[0-9]+)?)\.?$", category.description)
    if category.name().startswith("Ant.") and match:
        limits[category.name()] = float(match.group(1))
if not any(name.startswith("Ant.b_") for name in limits):
    say(f"FAIL antenna_strict: the report {report} holds no metal ratio rule (Ant.b_*)")
    finish(True)

LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# The property that holds each rule's figure (the deck's cumulative steps)
SHORT = {"Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1", "TopMetal2": "tm2",
         "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def rule_property(rule):
    layer = rule.split("_", 1)[-1]
    if rule[:6] in ("Ant.b_", "Ant.e_"):
        return "m1_ratio" if layer == "Metal1" else f"sum_m1_{SHORT.get(layer, '?')}"
    if rule[:6] in ("Ant.d_", "Ant.f_"):
        return "sum_v1" if layer == "Via1" else f"sum_v1_{SHORT.get(layer, '?')}"
    return None


# A gate appears once for each rule that it breaks; keep its highest figure,
# the rules it breaks and the layer figures that make the ratio.
gates = {}
for item in db.each_item():
    category = db.category_by_id(item.category_id()).name()
    shape = None
    props = {}
    for value in item.each_value():
        text = value.to_s()
        tag = db.tag_name(value.tag_id) if value.tag_id else ""
        if text.startswith("polygon:") or text.startswith("box:"):
            shape = text.split(":", 1)[1].strip()
        elif tag and text.startswith("float:"):
            props[tag] = float(text.split(":", 1)[1])
    wanted = rule_property(category)
    if shape is None or (wanted is not None and wanted not in props):
        say(f"FAIL antenna_strict: an item of {category} has no gate shape or no {wanted}: {sorted(props)[:6]}")
        finish(True)
    figure = props[wanted] if wanted else max(props.values(), default=float("nan"))
    cell = db.cell_by_id(item.cell_id()).name()
    gate = gates.setdefault((cell, shape), {"ratio": 0.0, "rules": set(), "props": props})
    gate["ratio"] = max(gate["ratio"], figure)
    gate["rules"].add(category)

# The gates of one input (the n and p transistors behind one pin or cell
# input) share the net, and so its figures: count them as one input.
inputs = {}
for (cell, shape), gate in gates.items():
    layers = tuple(round(gate["props"].get(f"{short}_ratio", 0.0), 3) for short in ("m1", "m2", "m3", "m4", "m5", "tm1", "tm2"))
    key = (cell, round(gate["ratio"], 3), layers)
    inputs.setdefault(key, []).append(shape)

reading = ("kit deck with a diffusion protecting a gate only once the layers etched so far join them"
           if args.reading == "strict" else "kit deck as it is")
say(f"antenna_strict: {args.gds} ({args.top}), {reading}, {elapsed:.0f} s on {args.threads} threads")
say(f"rules read: {len(limits)}; gates over a limit: {len(gates)}, on {len(inputs)} inputs (gates that share every figure)")
if gates:
    say("")
    say("  ratio  cell        gates  first rule broken  Metal1..TopMetal2 ratios          first gate (um, in the cell's coordinates)")
    for (cell, ratio, layers), shapes in sorted(inputs.items(), key=lambda kv: -kv[0][1])[: args.shown]:
        rules = gates[(cell, shapes[0])]["rules"]
        first = min(rules, key=lambda rule: LAYER_ORDER.index(rule.split("_", 1)[-1]) if rule.split("_", 1)[-1] in LAYER_ORDER else 99)
        layer_text = " ".join(f"{v:.1f}" for v in layers)
        say(f"  {ratio:5.1f}  {cell:10s}  {len(shapes):5d}  {first:17s}  {layer_text:32s}  {sorted(shapes)[0][:40]}")
    worst = max(gate["ratio"] for gate in gates.values())
    say("")
    say(f"FAIL antenna_strict: {len(gates)} gates on {len(inputs)} inputs over the limit, worst ratio {worst:.1f}")
    finish(True)
say("PASS antenna_strict: no gate over a limit")
finish(False)
