import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
from gate_sim import Failure  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--source", default="rtl", help="rtl, or a stage of the chip (synth, place, final)")
parser.add_argument("--netlist", nargs="+", help="netlist files of the chip and its partition")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                    help="simulate COPY in place of the RTL file FILE")
parser.add_argument("--release-cycles", type=int,
                    help="clk cycles after the release of rst_n; the RTL runs past the BIST limit by default")
parser.add_argument("--work", help="folder for the run, default build/dft/reset_SOURCE")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()


def rtl_netlist(work):
    """The chip RTL as Yosys elaborates it for synthesis, before any mapping."""
    files = json.load(open("designs/rangiroa.json"))["files"]
    replacements = dict(entry.split("=", 1) for entry in args.replace)
    unknown = set(replacements) - set(files)
    if unknown:
        raise Failure(f"not a file of the chip RTL: {' '.join(sorted(unknown))}")
    files = [gate_sim.need_file(replacements.get(path, path), "RTL file") for path in files]
    out = f"{work}/rtl.v"
    script = f"{work}/rtl.ys"
    with open(script, "w") as handle:
        for lib in [gate_sim.STDCELL_LIB, gate_sim.IO_LIB, gate_sim.SRAM_LIB]:
            handle.write(f"read_liberty -lib {gate_sim.need_file(lib, 'Liberty')}\n")
        handle.write(f"read_slang --ignore-assertions --keep-hierarchy --top rangiroa {' '.join(files)}\n")
        handle.write("hierarchy -check -top rangiroa\n")
        # No register may start from a declared value.
        handle.write("setattr -unset init\n")
        handle.write("proc\n")
        # Icarus has no model of the bitwise mux cell.
        handle.write("bwmuxmap\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {out}\n")
    gate_sim.run([gate_sim.need_tool("yosys"), "-q", "-s", script], f"{work}/rtl.log", 300)
    return [out]


failures = []
source = "netlist" if args.netlist else args.source

# A netlist takes about 17 ms a cycle in Icarus, so it stops after the first
# few hundred cycles unless told otherwise.
if args.release_cycles is None:
    args.release_cycles = 12100 if source == "rtl" else 400

try:
    if args.replace and source != "rtl":
        raise Failure("--replace applies to the RTL only")
    work = args.work or f"build/dft/reset_{source}"
    os.makedirs(work, exist_ok=True)

    # DESIGN
    if args.netlist:
        design = [gate_sim.need_file(path, "netlist") for path in args.netlist]
    elif source == "rtl":
        design = rtl_netlist(work)
    else:
        design = gate_sim.netlists_of_stage("rangiroa", source, work)
    print(f"design: {' '.join(design)}")
    if args.replace:
        print(f"replaced: {' '.join(args.replace)}")

    # SIMULATION
    sources = ["tb/reset/reset_x_tb.sv"] + gate_sim.cell_models(work) + design
    plusargs = [f"+release_cycles={args.release_cycles}"]
    log = gate_sim.compile_and_run("reset_x_tb", sources, [], plusargs, work, args.timeout)
    for line in log:
        if line.startswith("RESET X"):
            print(line)
    verdicts = [line for line in log if line.startswith("RESET X BENCH")]
    if not verdicts:
        raise Failure(f"the reset bench gave no verdict, see {work}/sim.log")
    if verdicts[-1] != "RESET X BENCH PASS":
        unknown = [line for line in log if " is " in line and line.startswith("RESET X:")]
        raise Failure(unknown[0][len("RESET X: "):] if unknown else "the reset bench failed")
except Failure as error:
    failures.append(str(error))

summary = f"no control output unknown from 10 clk cycles into rst_n through {args.release_cycles} cycles " \
          f"after its release ({source})"
gate_sim.finish("RESET X", failures, summary)
