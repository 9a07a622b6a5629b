import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
from gate_sim import Failure  # noqa: E402

CHAINS = 8
PATTERN_BITS = 64      # compared after the chain has filled
MARGIN_BITS = 64       # lets a chain that is too long still be measured
CORE_PERIOD = float(os.environ.get("CLOCK_PERIOD", "7.5117"))
SHIFT_CYCLES = int(os.environ.get("SHIFT_CYCLES", "6"))

parser = argparse.ArgumentParser()
parser.add_argument("--level", default="rangiroa", choices=gate_sim.LEVELS)
parser.add_argument("--stage", default="place")
parser.add_argument("--netlist", nargs="+", help="netlist files in place of the stage's databases")
parser.add_argument("--chains", nargs="+", help="scan_chains.json of each level, chip first")
parser.add_argument("--folders", nargs="+", metavar="FOLDER",
                    help="folders of each level, chip first, whose final.v and scan_chains.json replace the "
                         "stage's databases and build/LEVEL")
parser.add_argument("--plant", choices=["late-scan-en", "fast-clock"],
                    help="late-scan-en: scan_en rises 2 ns before the first shift edge; fast-clock: an extra "
                         "clk edge two core periods after the scan_en change")
parser.add_argument("--work", help="folder for the run, default build/dft/scan_LEVEL_STAGE")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()


# EXPECTED CHAINS
# A chip chain is its own segment from adc_i[k] to the partition's scan_in[k]
# followed by the partition's segment to scan_out[k].
def expected_lengths():
    levels = gate_sim.LEVELS if args.level == "rangiroa" else ["corr"]
    folders = args.folders or [f"build/{name}" for name in levels]
    files = args.chains or [f"{folder}/scan_chains.json" for folder in folders]
    if len(files) != len(levels):
        raise Failure(f"{len(levels)} chain files are needed for {args.level}, got {len(files)}")
    lengths = [0] * CHAINS
    for name, path in zip(levels, files):
        segments = json.load(open(gate_sim.need_file(path, "chain file")))
        if sorted(segment["chain"] for segment in segments) != list(range(CHAINS)):
            raise Failure(f"{path} does not list chains 0 to {CHAINS - 1}")
        for segment in segments:
            chain = segment["chain"]
            head = f"u_corr/scan_in[{chain}]" if name == "rangiroa" else f"scan_in[{chain}]"
            if segment["head"] != head:
                raise Failure(f"{path}: chain {chain} starts at {segment['head']}, not {head}")
            lengths[chain] += segment["length"]
    return lengths


def lag(output, pattern, limit):
    """The shift count after which output repeats pattern to the end, if any."""
    size = len(output)
    for shift in range(limit + 1):
        if output[shift:] == pattern[:size - shift]:
            return shift
    return None


failures = []
try:
    expected = expected_lengths()
    cycles = max(expected) + PATTERN_BITS + MARGIN_BITS
    if args.folders and len(args.folders) != (2 if args.level == "rangiroa" else 1):
        raise Failure(f"--folders needs one folder a level of {args.level}")
    if args.folders and not args.netlist:
        args.netlist = [f"{folder}/final.v" for folder in args.folders]
    tag = args.stage if not args.netlist else "netlist"
    work = args.work or f"build/dft/scan_{args.level}_{tag}"
    os.makedirs(work, exist_ok=True)

    # NETLISTS AND MODELS
    if args.netlist:
        netlists = [gate_sim.need_file(path, "netlist") for path in args.netlist]
    else:
        netlists = gate_sim.netlists_of_stage(args.level, args.stage, work)
    print(f"netlists: {' '.join(netlists)}")
    sources = ["tb/scan/scan_shift_tb.sv", "tb/scan/scan_en_check.sv"] + gate_sim.cell_models(work) + netlists

    # PATTERNS
    # Each chain gets its own pseudo-random sequence, so a chain that shows up
    # on another chain's output is recognised.
    patterns = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        patterns.append("".join(str(generator.getrandbits(1)) for _ in range(cycles)))
    pattern_file = f"{work}/pattern.mem"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")

    # SHIFT
    trace_file = f"{work}/trace.txt"
    if os.path.exists(trace_file):
        os.remove(trace_file)
    defines = ["PARTITION"] if args.level == "corr" else []
    defines += [f"CORE_PERIOD={CORE_PERIOD}", f"SHIFT_CYCLES={SHIFT_CYCLES}"]
    plusargs = [f"+pattern={pattern_file}", f"+trace={trace_file}", f"+cycles={cycles}"]
    if args.plant:
        print(f"planted: {args.plant}")
        plusargs.append("+" + args.plant.replace("-", "_"))
    log = gate_sim.compile_and_run("scan_shift_tb", sources, defines, plusargs, work, args.timeout)
    if not any(line.startswith("SCAN BENCH DONE") for line in log):
        raise Failure(f"the shift bench did not finish, see {work}/sim.log")

    # SCAN_EN TIMING
    # The flow's multicycle on scan_en holds only if the tester keeps to it.
    checker = [line for line in log if line.startswith("SCAN_EN CHECK")]
    for line in checker:
        print(line)
    result = [line for line in checker if line.startswith("SCAN_EN CHECK:")]
    if not result:
        raise Failure("no result from the scan_en check")
    changes, violations = (int(word) for word in result[-1].split()[2:5:2])
    if violations or not changes:
        failures.append(f"scan_en check: {violations} violations in {changes} changes")
    rows = [line.strip().lower() for line in open(trace_file)]
    if len(rows) != cycles or any(len(row) != CHAINS for row in rows):
        raise Failure(f"{trace_file} holds {len(rows)} rows of {CHAINS} bits, {cycles} expected")
    outputs = ["".join(row[CHAINS - 1 - chain] for row in rows) for chain in range(CHAINS)]

    # CHECK
    print(f"{'chain':>5} {'expected':>8} {'measured':>8}  result")
    measured_lengths = []
    for chain in range(CHAINS):
        output = outputs[chain]
        length = expected[chain]
        measured = lag(output, patterns[chain], cycles - PATTERN_BITS)
        measured_lengths.append(measured)
        unknown = sum(1 for bit in output[length:] if bit not in "01")
        problems = []
        if measured is None:
            problems.append("its own pattern never emerges")
        elif measured != length:
            problems.append(f"length {measured} instead of {length}")
        if unknown:
            first = next(cycle for cycle in range(length, cycles) if output[cycle] not in "01")
            problems.append(f"{unknown} unknown bits from cycle {first}")
        if measured != length:
            mismatch = next((cycle for cycle in range(length, cycles)
                             if output[cycle] != patterns[chain][cycle - length]), None)
            if mismatch is not None:
                problems.append(f"first wrong bit at cycle {mismatch}")
            for other in range(CHAINS):
                found = lag(output, patterns[other], cycles - PATTERN_BITS) if other != chain else None
                if found is not None:
                    problems.append(f"carries chain {other}'s input after {found} cycles")
        shown = "-" if measured is None else measured
        print(f"{chain:>5} {length:>8} {shown:>8}  {'ok' if not problems else '; '.join(problems)}")
        if problems:
            failures.append(f"chain {chain}: " + "; ".join(problems))
except Failure as error:
    failures.append(str(error))

summary = ""
if not failures:
    summary = f"{CHAINS} chains of {min(measured_lengths)} to {max(measured_lengths)} flops"
    summary += f" shifted through {args.level} ({tag})"
gate_sim.finish("SCAN SHIFT", failures, summary)
