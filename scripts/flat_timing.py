#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "scripts", "flat_timing.tcl")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "bist")

# The flow's extraction is nominal and each corner's copy scales its capacitance
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

LEVELS = {
    "corr": {"partitions": []},
    "rangiroa": {"partitions": [("u_corr", "corr")]},
}

NOT_SIGNOFF = "NOT SIGN-OFF: no parasitics, placement estimate not available"

# Log lines that mean the netlists, parasitics or constraints were not read whole
FATAL_LOG = [
    re.compile(r"black box", re.I),
    re.compile(r"^Warning \d+: .*not found"),
    re.compile(r"^Error"),
    re.compile(r"^Warning \d+: .*(unknown|undefined|syntax)", re.I),
]


class CheckError(Exception):
    pass


def add_input_options(parser, default_level):
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level)
    parser.add_argument("--top-netlist", help="default build/LEVEL/final.v")
    parser.add_argument("--top-spef", help="{corner} is replaced; default build/LEVEL/final_{corner}.spef")
    parser.add_argument("--partition-netlist", action="append", default=[], metavar="INSTANCE=FILE",
                        help="default build/BLOCK/final.v")
    parser.add_argument("--partition-spef", action="append", default=[], metavar="INSTANCE=FILE",
                        help="{corner} is replaced; default build/BLOCK/final_{corner}.spef")
    parser.add_argument("--sdc", help="{mode} is replaced; default constraints/LEVEL_{mode}.sdc")
    parser.add_argument("--liberty", action="append", nargs="+", default=[], metavar=("CORNER", "FILE"),
                        help="the kit's Liberty files of one corner, pads included")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF (linking and constraints only); never a sign-off result")
    parser.add_argument("--max-unannotated", type=int, default=10,
                        help="loaded drivers without parasitics that are tolerated")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="sta", help="OpenSTA executable")
    parser.add_argument("--paths", type=int, default=20, help="paths in each full report")


def pairs(options, name):
    found = {}
    for option in options:
        if "=" not in option:
            raise CheckError(f"--{name} takes INSTANCE=FILE, not {option}")
        instance, path = option.split("=", 1)
        found[instance] = path
    return found


def liberty_files(args):
    files = {}
    for entry in args.liberty:
        corner, paths = entry[0], entry[1:]
        if corner not in CORNERS or not paths:
            raise CheckError(f"--liberty takes a corner ({', '.join(CORNERS)}) and its files")
        files.setdefault(corner, []).extend(paths)
    return files


def spef_scale(path):
    with open(path) as spef:
        for number, line in enumerate(spef):
            match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                if match.group(2).upper() != "PF":
                    raise CheckError(f"{path}: capacitance unit {match.group(2)}, the flow writes PF")
                return float(match.group(1))
            if number > 200:
                break
    raise CheckError(f"{path}: no *C_UNIT in the header")


def check_spef(path, corner):
    if not os.path.isfile(path):
        raise CheckError(f"missing SPEF {path}")
    scale = spef_scale(path)
    if abs(scale - CAPACITANCE_SCALE[corner]) > 1e-6:
        raise CheckError(f"{path}: capacitance scaled {scale:g}, the {corner} corner takes "
                         f"{CAPACITANCE_SCALE[corner]:g}")
    return path


def session_inputs(args, mode, corner):
    """Files of one session, each checked to exist."""
    level = args.level
    libraries = liberty_files(args).get(corner)
    if not libraries:
        raise CheckError(f"no Liberty given for the {corner} corner (--liberty {corner} FILE...)")
    netlists = pairs(args.partition_netlist, "partition-netlist")
    spefs = pairs(args.partition_spef, "partition-spef")

    inputs = {"top": level, "liberty": libraries, "netlists": [], "partitions": [], "partition_spefs": []}
    for instance, block in LEVELS[level]["partitions"]:
        inputs["partitions"].append(instance)
        inputs["netlists"].append(netlists.get(instance, f"build/{block}/final.v"))
        if not args.no_parasitics:
            spef = spefs.get(instance, f"build/{block}/final_{{corner}}.spef").format(corner=corner)
            inputs["partition_spefs"] += [instance, check_spef(spef, corner)]
    inputs["netlists"].append(args.top_netlist or f"build/{level}/final.v")
    inputs["top_spef"] = ""
    if not args.no_parasitics:
        spef = (args.top_spef or f"build/{level}/final_{{corner}}.spef").format(corner=corner)
        inputs["top_spef"] = check_spef(spef, corner)
    inputs["sdc"] = (args.sdc or f"constraints/{level}_{{mode}}.sdc").format(mode=mode)

    for path in inputs["liberty"] + inputs["netlists"] + [inputs["sdc"]]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    unknown = set(netlists) | set(spefs)
    unknown -= set(inputs["partitions"])
    if unknown:
        raise CheckError(f"{level} has no partition {', '.join(sorted(unknown))}")
    return inputs


def run_session(args, mode, corner, out, reports):
    """One sta session; returns its results by key, with 'errors' listing what went wrong."""
    os.makedirs(out, exist_ok=True)
    inputs = session_inputs(args, mode, corner)
    env = dict(os.environ)
    env.update({
        "FLAT_OUT": out,
        "FLAT_LIBERTY": " ".join(inputs["liberty"]),
        "FLAT_NETLISTS": " ".join(inputs["netlists"]),
        "FLAT_TOP": inputs["top"],
        "FLAT_PARTITIONS": " ".join(inputs["partitions"]),
        "FLAT_TOP_SPEF": inputs["top_spef"],
        "FLAT_PARTITION_SPEFS": " ".join(inputs["partition_spefs"]),
        "FLAT_SDC": inputs["sdc"],
        "FLAT_REPORTS": ",".join(reports),
        "FLAT_PATHS": str(args.paths),
        "FLAT_SRAM": SRAM,
    })
    results_path = os.path.join(out, "results.tsv")
    if os.path.exists(results_path):
        os.remove(results_path)
    log_path = os.path.join(out, "sta.log")
    command = [args.sta, "-no_init", "-exit", "-threads", str(args.threads), TCL]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + "".join(f"{key}={env[key]}\n" for key in sorted(env)
                                                      if key.startswith("FLAT_")))
        log.flush()
        started = time.time()
        code = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT).returncode

    results = {"errors": [], "warnings": [], "seconds": time.time() - started, "inputs": inputs}
    if code != 0:
        results["errors"].append(f"sta exited with {code}")
    with open(log_path) as log:
        for line in log:
            line = line.rstrip()
            if any(pattern.search(line) for pattern in FATAL_LOG):
                results["errors"].append(line)
            elif line.startswith("Warning"):
                results["warnings"].append(line)

    rows = []
    if os.path.isfile(results_path):
        with open(results_path) as table:
            rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    for row in rows:
        if row[0] in ("sram", "boundary_setup", "boundary_hold", "partition"):
            results.setdefault(row[0], []).append(row[1:])
        else:
            results[row[0]] = row[1:]
    if "error" in results:
        results["errors"].append("session: " + " ".join(results["error"]))
    if "done" not in results:
        results["errors"].append(f"no complete results in {results_path}")
        return results

    loaded, unloaded, partial = (int(value) for value in results["annotation"][:3])
    results["unannotated"] = loaded
    if not args.no_parasitics and loaded > args.max_unannotated:
        names = ", ".join(results["annotation"][3:])
        results["errors"].append(f"{loaded} loaded drivers without parasitics ({partial} partly), "
                                 f"above {args.max_unannotated}: {names} (annotation.rpt)")
    found = {row[0] for row in results.get("partition", [])}
    for instance in inputs["partitions"]:
        if instance not in found:
            results["errors"].append(f"partition {instance} not linked")
    return results


def number(text):
    return None if text in ("none", "-", "") else float(text)


def label(args):
    return NOT_SIGNOFF if args.no_parasitics else "sign-off inputs: routed netlists and extracted parasitics"


def main():
    parser = argparse.ArgumentParser(
        description="Flat static timing of a level with its partitions linked in, every mode at every corner")
    add_input_options(parser, "rangiroa")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--required", type=float, default=0.0, help="least setup and hold slack in ns")
    parser.add_argument("--out", default="build/checks/flat_timing")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)

    failures = []
    table = []
    boundary = []
    worst = []
    notes = []
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}/{corner}"
            out = os.path.join(args.out, f"{mode}_{corner}")
            try:
                results = run_session(args, mode, corner, out, ["timing"])
            except CheckError as error:
                failures.append(f"{name}: {error}")
                table.append([mode, corner] + ["-"] * 7 + ["FAIL"])
                continue
            print(f"{name}: {results['seconds']:.0f} s", flush=True)
            failures += [f"{name}: {error}" for error in results["errors"]]
            if len(results["warnings"]):
                notes.append(f"{name}: {len(results['warnings'])} other warnings in {out}/sta.log")
            if "done" not in results:
                table.append([mode, corner] + ["-"] * 7 + ["FAIL"])
                continue

            row = [mode, corner]
            verdict = "PASS" if not results["errors"] else "FAIL"
            for check in ("setup", "hold"):
                slack, tns, violators, path_slack, start, end = results[check]
                row += [slack, tns, violators]
                if number(slack) is None:
                    failures.append(f"{name}: no constrained {check} path")
                    verdict = "FAIL"
                elif number(slack) < args.required or int(violators) > 0:
                    failures.append(f"{name}: {check} slack {slack} ns below {args.required:.3f}, "
                                    f"{violators} violating endpoints")
                    verdict = "FAIL"
                worst.append(f"{name:11} {check:5} {path_slack:>8}  {start} -> {end}")
            row += [str(results["unannotated"]), verdict]
            table.append(row)

            for check in ("setup", "hold"):
                for instance, slack, violators, start, end in results.get(f"boundary_{check}", []):
                    boundary.append([mode, corner, instance, check, slack, violators, f"{start} -> {end}"])
                    if number(slack) is None:
                        failures.append(f"{name}: no {check} path crosses {instance}")
                    elif number(slack) < args.required:
                        failures.append(f"{name}: {check} slack {slack} ns across {instance}")

    lines = [f"Flat timing of {args.level}"
             + (f" with {', '.join(i for i, _ in LEVELS[args.level]['partitions'])} linked in"
                if LEVELS[args.level]["partitions"] else ""),
             label(args),
             f"Required slack {args.required:.3f} ns, slack in ns, one session per mode and corner.", ""]
    header = ["mode", "corner", "setup", "setup_tns", "setup_viol", "hold", "hold_tns", "hold_viol",
              "unannotated", "result"]
    lines += format_table(header, table)
    lines += ["", "Worst paths"] + worst
    if LEVELS[args.level]["partitions"]:
        lines += ["", "Paths across the partition boundary"]
        lines += format_table(["mode", "corner", "instance", "check", "slack", "viol", "worst path"], boundary)
    if notes:
        lines += ["", "Notes"] + notes
    if failures:
        lines += ["", "Failures"] + failures
    verdict = "FAIL" if failures else "PASS"
    lines += ["", f"FLAT TIMING {verdict}" + (" (not sign-off)" if args.no_parasitics else "")]
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def format_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FLAT TIMING FAIL: {error}")
        sys.exit(1)
