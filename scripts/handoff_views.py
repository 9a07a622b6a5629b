import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join("scripts", "handoff_views.tcl")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")

# The same strings as the flow's scaled copies, so that the files match
CAPACITANCE_SCALE = {"slow": "1.12", "typ": "1.0", "fast": "0.88"}

# Log lines that mean a session did not read its inputs whole
FATAL_LOG = re.compile(r"^(\[ERROR|\[WARNING (STA|ORD|ODB)-|Error)")

parser = argparse.ArgumentParser()
parser.add_argument("--chip", required=True, help="the chip's build folder")
parser.add_argument("--corr", required=True, help="the partition's build folder")
parser.add_argument("--chip-run", default="", help="the run that made the chip's build folder")
parser.add_argument("--corr-run", default="", help="the run that made the partition's build folder")
parser.add_argument("--out", required=True)
parser.add_argument("--liberty", action="append", nargs="+", default=[], metavar=("CORNER", "FILE"),
                    help="the kit's Liberty files of one corner, pads and SRAM included")
parser.add_argument("--bondpad", default="bondpad_70x70")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


class Failure(Exception):
    pass


def fail(text):
    print(f"handoff: {text}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", ROOT, *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def checkout_source(path):
    changed = git("status", "--porcelain", "--", path)
    return f"{path} at {COMMIT}" + (" with local changes" if changed else "")


# INPUTS
os.chdir(ROOT)
if not args.chip_run or not args.corr_run:
    fail(f"name the runs that made {args.chip} and {args.corr} (CHIP_RUN=... CORR_RUN=...)")

kit_libraries = {}
for entry in args.liberty:
    if entry[0] not in CORNERS or len(entry) < 2:
        fail(f"--liberty takes a corner ({', '.join(CORNERS)}) and its files")
    kit_libraries.setdefault(entry[0], []).extend(entry[1:])

chip, corr = args.chip, args.corr
inputs = {
    "corr": {
        "gds": f"{corr}/views/corr.gds",
        "lef": f"{corr}/views/corr.lef",
        "netlist": f"{corr}/final.v",
        "spef": f"{corr}/final.spef",
        "views stamp": f"{corr}/views.stamp",
        "views inputs": f"{corr}/views.inputs",
        **{f"liberty {corner}": f"{corr}/views/corr_{corner}.lib" for corner in CORNERS},
        **{f"sdc {mode}": f"constraints/corr_{mode}.sdc" for mode in MODES},
    },
    "rangiroa": {
        "gds": f"{chip}/final.gds",
        "database": f"{chip}/final.odb",
        "netlist": f"{chip}/final.v",
        "spef": f"{chip}/final.spef",
        **{f"sdc {mode}": f"constraints/rangiroa_{mode}.sdc" for mode in MODES},
    },
    "kit": {f"liberty {corner}": path for corner in CORNERS for path in kit_libraries.get(corner, [])},
}

missing = [f"{level} {name}: {path}" for level, files in inputs.items() for name, path in files.items()
           if not os.path.isfile(path) or os.path.getsize(path) == 0]
missing += [f"kit liberty {corner}: none given" for corner in CORNERS if corner not in kit_libraries]
if missing:
    fail("missing inputs:\n  " + "\n  ".join(missing))

# The partition's views must come from its present layout: the stamp of the
# views stage holds the inputs it was written from.
with open(inputs["corr"]["views stamp"]) as stamp, open(inputs["corr"]["views inputs"]) as current:
    if stamp.read() != current.read():
        fail(f"the views in {corr}/views are older than its layout (views.stamp differs from views.inputs)")

# The chip's GDS is taken only once the seal ring and fill are in it.
with open(inputs["rangiroa"]["gds"], "rb") as handle:
    stream = handle.read()
for name in (b"sealring", b"rangiroa_fill_"):
    if name not in stream:
        fail(f"{inputs['rangiroa']['gds']} holds no {name.decode()} cell")
del stream

# COLLECTION
# A failed collection leaves no hand-off folder behind.
out = args.out
partial = out + ".partial"
for folder in (out, partial):
    shutil.rmtree(folder, ignore_errors=True)
for folder in ("corr", "rangiroa", "logs"):
    os.makedirs(f"{partial}/{folder}")
manifest = []


def record(level, view, name, run, source):
    manifest.append((level, view, f"{level}/{name}", run, source))


def copy(level, view, source, name, run):
    shutil.copyfile(source, f"{partial}/{level}/{name}")
    record(level, view, name, run, source)


def scale_spef(level, source, corner, run):
    name = f"{level}_{corner}.spef"
    scale = CAPACITANCE_SCALE[corner].encode()
    units = 0
    with open(source, "rb") as spef, open(f"{partial}/{level}/{name}", "wb") as scaled:
        for line in spef:
            if line.startswith(b"*C_UNIT 1 PF"):
                line = b"*C_UNIT " + scale + b" PF" + line[len(b"*C_UNIT 1 PF"):]
                units += 1
            scaled.write(line)
    if units != 1:
        raise Failure(f"{source} has {units} '*C_UNIT 1 PF' lines, so its capacitance cannot be scaled")
    record(level, f"spef {corner}", name, run, f"{source}, capacitance x {CAPACITANCE_SCALE[corner]}")


def drop_output_arcs(path):
    """Remove timing groups whose related pin is an output, and return their count."""
    with open(path) as lib:
        text = lib.read()
    outputs = set(re.findall(r'pin\("([^"]+)"\) \{\s*direction : output;', text))
    kept, dropped, position = [], 0, 0
    for match in re.finditer(r"[ \t]*timing\(\) \{", text):
        if match.start() < position:
            continue
        depth, end = 0, match.end() - 1
        while True:
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
            if depth == 0:
                break
        related = re.search(r'related_pin : "([^"]+)";', text[match.start():end])
        if related and related.group(1) in outputs:
            kept.append(text[position:match.start()])
            position = end + 1 if text[end:end + 1] == "\n" else end
            dropped += 1
    kept.append(text[position:])
    with open(path, "w") as lib:
        lib.write("".join(kept))
    return dropped


def session(name, environment):
    log_path = f"{partial}/logs/{name}.log"
    command = [args.openroad, "-no_init", "-exit", "-threads", str(args.threads), TCL]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        fatal = [line.rstrip() for line in log if FATAL_LOG.match(line)]
    if result.returncode != 0 or fatal:
        shown = "; ".join(fatal[:5]) or f"exit code {result.returncode}"
        raise Failure(f"session {name} failed ({shown}), see {log_path}")


try:
    COMMIT = git("rev-parse", "--short", "HEAD")
    made_here = checkout_source(TCL)

    # PARTITION
    run = args.corr_run
    copy("corr", "gds", inputs["corr"]["gds"], "corr.gds", run)
    copy("corr", "lef", inputs["corr"]["lef"], "corr.lef", run)
    for corner in CORNERS:
        copy("corr", f"liberty {corner}", inputs["corr"][f"liberty {corner}"], f"corr_{corner}.lib", run)
    copy("corr", "netlist", inputs["corr"]["netlist"], "corr.v", run)
    for corner in CORNERS:
        scale_spef("corr", inputs["corr"]["spef"], corner, run)
    for mode in MODES:
        path = inputs["corr"][f"sdc {mode}"]
        shutil.copyfile(path, f"{partial}/corr/corr_{mode}.sdc")
        record("corr", f"sdc {mode}", f"corr_{mode}.sdc", run, checkout_source(path))

    # CHIP
    run = args.chip_run
    database = inputs["rangiroa"]["database"]
    copy("rangiroa", "gds", inputs["rangiroa"]["gds"], "rangiroa.gds", run)
    copy("rangiroa", "netlist", inputs["rangiroa"]["netlist"], "rangiroa.v", run)
    for corner in CORNERS:
        scale_spef("rangiroa", inputs["rangiroa"]["spef"], corner, run)
    for mode in MODES:
        path = inputs["rangiroa"][f"sdc {mode}"]
        shutil.copyfile(path, f"{partial}/rangiroa/rangiroa_{mode}.sdc")
        record("rangiroa", f"sdc {mode}", f"rangiroa_{mode}.sdc", run, checkout_source(path))

    session("rangiroa_lef", {"HANDOFF_ODB": database, "HANDOFF_BONDPAD": args.bondpad,
                             "HANDOFF_LEF": f"{partial}/rangiroa/rangiroa.lef"})
    record("rangiroa", "lef", "rangiroa.lef", run, f"write_abstract_lef on {database}, {made_here}")

    # Each corner is written in a session of its own, because with several
    # corners loaded every view gets the slow corner's clock-to-output.
    for corner in CORNERS:
        name = f"rangiroa_{corner}.lib"
        libraries = kit_libraries[corner] + [f"{partial}/corr/corr_{corner}.lib"]
        session(f"rangiroa_{corner}", {
            "HANDOFF_ODB": database,
            "HANDOFF_SDC": inputs["rangiroa"]["sdc func"],
            "HANDOFF_SPEF": f"{partial}/rangiroa/rangiroa_{corner}.spef",
            "HANDOFF_LIBERTY": " ".join(libraries),
            "HANDOFF_LIBRARY": f"rangiroa_{corner}",
            "HANDOFF_LIB": f"{partial}/rangiroa/{name}",
        })
        with open(f"{partial}/rangiroa/{name}") as lib:
            if 'cell ("rangiroa")' not in lib.read():
                raise Failure(f"{name} holds no cell rangiroa")

        # out_clk is a clock generated on an output port, and the model
        # relates its arcs to the port itself, which readers reject
        # (STA-1212). They are dropped.
        dropped = drop_output_arcs(f"{partial}/rangiroa/{name}")
        record("rangiroa", f"liberty {corner}", name, run,
               f"write_timing_model on {database} with its extracted wires, func mode, "
               f"{dropped} arcs from output pins dropped, {made_here}")

    # MANIFEST
    rows = ["sha256\tfile\tlevel\tview\trun\tsource"]
    for level, view, path, run, source in manifest:
        rows.append("\t".join([sha256(f"{partial}/{path}"), path, level, view, run, source]))
    with open(f"{partial}/manifest.tsv", "w") as handle:
        handle.write("\n".join(rows) + "\n")
except (Failure, OSError) as error:
    fail(f"{error}; the partial collection is in {partial}")

os.rename(partial, out)
print(f"handoff: {len(manifest)} views of corr (run {args.corr_run}) and rangiroa (run {args.chip_run}) "
      f"in {out}, listed in {out}/manifest.tsv")
