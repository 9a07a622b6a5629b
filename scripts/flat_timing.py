#!/usr/bin/env python3

import argparse
import json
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

# Corner names of the sign-off runs, whose extraction scales its capacitance per corner
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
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

# The bond pads are drawn cells with no timing and no Liberty
HARMLESS_LOG = re.compile(r"module bondpad_70x70 not found\. Creating black box for u_pad_\w+_bond\.$")

# Differences from a level's own sign-off below this are rounding
MATCHED_NS = 0.002


class CheckError(Exception):
    pass


def add_input_options(parser, default_level):
    parser.add_argument("--level", choices=sorted(LEVELS), default=default_level)
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's sign-off run (layout/final.v, parasitics/CORNER.spef, timing/, "
                             "report.json); default build/signoff/LEVEL")
    parser.add_argument("--top-netlist", help="default RUN/layout/final.v of the level")
    parser.add_argument("--top-spef", help="{corner} is replaced; default RUN/parasitics/CORNER.spef of the level")
    parser.add_argument("--partition-netlist", action="append", default=[], metavar="INSTANCE=FILE",
                        help="default RUN/layout/final.v of the partition's level")
    parser.add_argument("--partition-spef", action="append", default=[], metavar="INSTANCE=FILE",
                        help="{corner} is replaced; default RUN/parasitics/CORNER.spef of the partition's level")
    parser.add_argument("--sdc", help="{mode} is replaced; default constraints/LEVEL_{mode}.sdc")
    parser.add_argument("--liberty", action="append", nargs="+", default=[], metavar=("CORNER", "FILE"),
                        help="the kit's Liberty files of one corner, pads included")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF (linking and constraints only); never a sign-off result")
    parser.add_argument("--scale-parasitics", type=float, metavar="FACTOR",
                        help="planted fault: read every SPEF with its resistance and capacitance times FACTOR")
    parser.add_argument("--max-unannotated", type=int, default=10,
                        help="loaded drivers without parasitics that are tolerated")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="sta", help="OpenSTA executable")
    parser.add_argument("--paths", type=int, default=20, help="paths in each full report")


def pairs(options, name):
    found = {}
    for option in options:
        if "=" not in option:
            raise CheckError(f"--{name} takes NAME=VALUE, not {option}")
        key, value = option.split("=", 1)
        found[key] = value
    return found


def run_folder(args, level):
    runs = pairs(args.run, "run")
    unknown = set(runs) - set(LEVELS)
    if unknown:
        raise CheckError(f"--run names no level: {', '.join(sorted(unknown))}")
    return runs.get(level, f"build/signoff/{level}")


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
                    raise CheckError(f"{path}: capacitance unit {match.group(2)}, the extraction writes PF")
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


def scaled_copy(path, factor, out, owner):
    """A copy of a SPEF with its resistance and capacitance units times factor."""
    copy = os.path.join(out, f"planted_{owner}_{os.path.basename(path)}")
    with open(path) as source, open(copy, "w") as target:
        for number, line in enumerate(source):
            if number < 200:
                match = re.match(r"\*([RC])_UNIT\s+(\S+)\s+(\S+)", line)
                if match:
                    line = f"*{match.group(1)}_UNIT {float(match.group(2)) * factor:g} {match.group(3)}\n"
            target.write(line)
    return copy


def session_inputs(args, modes, corner, out):
    """Files of one session, each checked to exist."""
    level = args.level
    libraries = liberty_files(args).get(corner)
    if not libraries:
        raise CheckError(f"no Liberty given for the {corner} corner (--liberty {corner} FILE...)")
    netlists = pairs(args.partition_netlist, "partition-netlist")
    spefs = pairs(args.partition_spef, "partition-spef")
    extracted = f"parasitics/{SIGNOFF_CORNERS[corner]}.spef"

    def parasitics(path, owner):
        path = check_spef(path, corner)
        return scaled_copy(path, args.scale_parasitics, out, owner) if args.scale_parasitics else path

    inputs = {"top": level, "liberty": libraries, "netlists": [], "partitions": [], "partition_spefs": []}
    for instance, block in LEVELS[level]["partitions"]:
        inputs["partitions"].append(instance)
        inputs["netlists"].append(netlists.get(instance, os.path.join(run_folder(args, block), "layout/final.v")))
        if not args.no_parasitics:
            spef = spefs.get(instance, os.path.join(run_folder(args, block), extracted)).format(corner=corner)
            inputs["partition_spefs"] += [instance, parasitics(spef, instance)]
    inputs["netlists"].append(args.top_netlist or os.path.join(run_folder(args, level), "layout/final.v"))
    inputs["top_spef"] = ""
    if not args.no_parasitics:
        spef = (args.top_spef or os.path.join(run_folder(args, level), extracted)).format(corner=corner)
        inputs["top_spef"] = parasitics(spef, level)
    sdc = args.sdc or f"constraints/{level}_{{mode}}.sdc"
    inputs["modes"] = [(mode, sdc.format(mode=mode)) for mode in modes]

    for path in inputs["liberty"] + inputs["netlists"] + [sdc for _, sdc in inputs["modes"]]:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    unknown = set(netlists) | set(spefs)
    unknown -= set(inputs["partitions"])
    if unknown:
        raise CheckError(f"{level} has no partition {', '.join(sorted(unknown))}")
    return inputs


# Result rows that repeat, kept as lists
LIST_ROWS = ("sram", "partition", "skew_paths", "skew_end", "tree", "sink", "port", "dead", "root", "waveform")


def run_session(args, modes, corner, out, reports, environment=None):
    """One sta session of one corner and one or more modes; returns its results by key, with 'errors'
    listing what went wrong."""
    if isinstance(modes, str):
        modes = [modes]
    os.makedirs(out, exist_ok=True)
    inputs = session_inputs(args, modes, corner, out)
    env = dict(os.environ)
    env.update({
        "FLAT_OUT": out,
        "FLAT_LIBERTY": " ".join(inputs["liberty"]),
        "FLAT_NETLISTS": " ".join(inputs["netlists"]),
        "FLAT_TOP": inputs["top"],
        "FLAT_PARTITIONS": " ".join(inputs["partitions"]),
        "FLAT_TOP_SPEF": inputs["top_spef"],
        "FLAT_PARTITION_SPEFS": " ".join(inputs["partition_spefs"]),
        "FLAT_MODES": " ".join(f"{mode} {sdc}" for mode, sdc in inputs["modes"]),
        "FLAT_REPORTS": ",".join(reports),
        "FLAT_PATHS": str(args.paths),
        "FLAT_SRAM": SRAM,
    })
    env.update(environment or {})
    results_path = os.path.join(out, "results.tsv")
    for stale in ("results.tsv", "endpoints.tsv"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    log_path = os.path.join(out, "sta.log")
    command = [args.sta, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), TCL]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + "".join(f"{key}={env[key]}\n" for key in sorted(env)
                                                      if key.startswith("FLAT_")))
        log.flush()
        started = time.time()
        code = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT).returncode

    results = {"errors": [], "warnings": [], "seconds": time.time() - started, "inputs": inputs, "modes": {}}
    if code != 0:
        results["errors"].append(f"sta exited with {code}")
    fatal = []
    with open(log_path) as log:
        for line in log:
            line = line.rstrip()
            if HARMLESS_LOG.search(line):
                continue
            if any(pattern.search(line) for pattern in FATAL_LOG):
                fatal.append(line)
            elif line.startswith("Warning"):
                results["warnings"].append(line)
    results["errors"] += fatal[:10]
    if len(fatal) > 10:
        results["errors"].append(f"{len(fatal) - 10} more such lines in {log_path}")

    rows = []
    if os.path.isfile(results_path):
        with open(results_path) as table:
            rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    for row in rows:
        if row[0] in LIST_ROWS:
            results.setdefault(row[0], []).append(row[1:])
        elif row[0] in ("boundary", "endpoints", "clocks", "pin"):
            results["modes"].setdefault(row[1], {}).setdefault(row[0], []).append(row[2:])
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
    if "timing" in reports:
        results["endpoints"] = read_endpoints(os.path.join(out, "endpoints.tsv"))
    return results


def read_endpoints(path):
    """Slack of every endpoint by mode and side: {(mode, side): {pin: (slack, role, startpoint)}}."""
    endpoints = {}
    if not os.path.isfile(path):
        return endpoints
    with open(path) as table:
        for line in table:
            mode, side, role, slack, pin, start = line.rstrip("\n").split("\t")
            ends = endpoints.setdefault((mode, side), {})
            # An endpoint may end paths of several groups
            if plain(pin) not in ends or float(slack) < ends[plain(pin)][0]:
                ends[plain(pin)] = (float(slack), role, plain(start))
    return endpoints


def plain(name):
    return name.replace("\\", "")


def number(text):
    return None if text in ("none", "-", "") else float(text)


def label(args):
    if args.no_parasitics:
        return NOT_SIGNOFF
    text = "sign-off inputs: each level's sign-off netlist and extracted parasitics"
    if args.scale_parasitics:
        text += f", PLANTED FAULT: parasitics scaled by {args.scale_parasitics:g}"
    return text


# SIGN-OFF OF EACH LEVEL

def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as report:
        return json.load(report)["figures"]


def signoff_slacks(folder, mode, corner):
    """Endpoint slacks of a level's own sign-off run: {side: {pin: (slack, startpoint)}}."""
    path = os.path.join(folder, "timing", mode, SIGNOFF_CORNERS[corner], "sta.tsv")
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    slacks = {"max": {}, "min": {}}
    with open(path) as table:
        for line in table:
            if line.startswith("slack\t"):
                _, side, _, _, slack, pin, start = line.rstrip("\n").split("\t")
                pin = plain(pin)
                if pin not in slacks[side] or float(slack) < slacks[side][pin][0]:
                    slacks[side][pin] = (float(slack), plain(start))
    return slacks


def region(pin, partitions):
    for instance in partitions:
        if pin.startswith(instance + "/"):
            return instance
    return "top"


def compare(args, results, mode, corner):
    """Each flat endpoint against the same endpoint in its own level's sign-off run."""
    partitions = {instance: block for instance, block in LEVELS[args.level]["partitions"]}
    own = {"top": signoff_slacks(run_folder(args, args.level), mode, corner)}
    for instance, block in partitions.items():
        own[instance] = signoff_slacks(run_folder(args, block), mode, corner)
    classes = {}
    for side in ("max", "min"):
        for pin, (slack, role, start) in results["endpoints"].get((mode, side), {}).items():
            inside = region(pin, partitions)
            local = pin if inside == "top" else pin[len(inside) + 1:]
            reference = own[inside][side].get(local, (None,))[0]
            begin = region(start, partitions) if start else inside
            name = inside if begin == inside else f"{begin}->{inside}"
            entry = classes.setdefault((side, name), {"count": 0, "matched": 0, "missing": 0, "differences": []})
            entry["count"] += 1
            if reference is None:
                entry["missing"] += 1
                continue
            difference = slack - reference
            if abs(difference) <= MATCHED_NS:
                entry["matched"] += 1
            entry["differences"].append((difference, slack, reference, pin, start))
    return classes, pin_comparison(results, mode, own["top"])


def pin_comparison(results, mode, top):
    """The worst flat path through each partition pin against the top's own run, which ends an input
    pin's paths at the pin and starts an output pin's there. An output pin counts only where the
    top's worst path into the flat path's endpoint starts at that pin."""
    rows = []
    for check, pin, direction, slack, start, end in results["modes"].get(mode, {}).get("pin", []):
        side = "max" if check == "setup" else "min"
        pin, start, end = plain(pin), plain(start), plain(end)
        if direction == "input":
            reference = top[side].get(pin)
        else:
            reference = top[side].get(end)
            if reference and reference[1] != pin:
                reference = None
        if reference:
            rows.append((check, pin, float(slack), reference[0], start, end))
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Flat static timing of a level with its partitions linked in, every mode at every corner")
    add_input_options(parser, "rangiroa")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    # Release 1.1's flat floors, in every mode and corner
    parser.add_argument("--required-setup", type=float, default=0.173, help="least setup slack in ns")
    parser.add_argument("--required-hold", type=float, default=0.072, help="least hold slack in ns")
    parser.add_argument("--no-compare", action="store_true",
                        help="leave out the comparison with each level's own sign-off run")
    parser.add_argument("--out", default="build/checks/flat_timing")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)

    failures = []
    table = []
    boundary = []
    worst = []
    notes = []
    comparison = []
    edges = []
    pin_edges = []
    for corner in args.corners:
        out = os.path.join(args.out, corner)
        try:
            results = run_session(args, args.modes, corner, out, ["timing"])
        except CheckError as error:
            failures.append(f"{corner}: {error}")
            table += [[mode, corner] + ["-"] * 7 + ["FAIL"] for mode in args.modes]
            continue
        print(f"{corner}: {results['seconds']:.0f} s", flush=True)
        failures += [f"{corner}: {error}" for error in results["errors"]]
        if len(results["warnings"]):
            notes.append(f"{corner}: {len(results['warnings'])} other warnings in {out}/sta.log")
        if "done" not in results:
            table += [[mode, corner] + ["-"] * 7 + ["FAIL"] for mode in args.modes]
            continue

        for mode in args.modes:
            name = f"{mode}/{corner}"
            row = [mode, corner]
            verdict = "PASS" if not results["errors"] else "FAIL"
            for side, check in (("max", "setup"), ("min", "hold")):
                ends = results["endpoints"].get((mode, side), {})
                if not ends:
                    failures.append(f"{name}: no constrained {check} path")
                    row += ["none", "-", "-"]
                    verdict = "FAIL"
                    continue
                pin, (slack, role, start) = min(ends.items(), key=lambda item: item[1][0])
                negative = [value for value, _, _ in ends.values() if value < 0]
                required = args.required_setup if side == "max" else args.required_hold
                violators = sum(value < required for value, _, _ in ends.values())
                row += [f"{slack:.4f}", f"{sum(negative):.4f}", str(violators)]
                if violators:
                    failures.append(f"{name}: {check} slack {slack:.4f} ns below {required:.3f}, "
                                    f"{violators} endpoints")
                    verdict = "FAIL"
                worst.append(f"{name:11} {check:5} {slack:8.4f}  {role}: {start} -> {pin}")
            row += [str(results["unannotated"]), verdict]
            table.append(row)

            for check_row in results["modes"].get(mode, {}).get("boundary", []):
                check, instance, slack, start, end = check_row
                boundary.append([mode, corner, instance, check, slack, f"{start} -> {end}"])
                if number(slack) is None:
                    failures.append(f"{name}: no {check} path crosses {instance}")

            if args.no_compare:
                continue
            try:
                figures = {level: signoff_figures(run_folder(args, level))
                           for level in [args.level] + [block for _, block in LEVELS[args.level]["partitions"]]}
                classes, pins = compare(args, results, mode, corner)
            except CheckError as error:
                failures.append(f"{name}: comparison: {error}")
                continue
            key = f"{mode}_{SIGNOFF_CORNERS[corner]}_ns"
            line = [mode, corner]
            for index, check in enumerate(("setup", "hold")):
                line.append(row[2 + 3 * index])
                for level, values in figures.items():
                    value = values.get(f"{check}_slack_{key}")
                    line.append("-" if value is None else f"{value:.4f}")
            comparison.append(line)
            for check in ("setup", "hold"):
                differences = sorted((slack - reference, pin, slack, reference, start, end)
                                     for kind, pin, slack, reference, start, end in pins if kind == check)
                if not differences:
                    continue
                pin_edges.append([mode, corner, check, str(len(differences)),
                                  str(sum(abs(entry[0]) <= MATCHED_NS for entry in differences)),
                                  f"{differences[0][0]:+.4f}", f"{differences[-1][0]:+.4f}",
                                  f"{differences[0][1]} ({differences[0][2]:.4f} flat, {differences[0][3]:.4f} own)"])
            for (side, kind), entry in sorted(classes.items()):
                differences = sorted(entry["differences"])
                low = f"{differences[0][0]:+.4f}" if differences else "-"
                high = f"{differences[-1][0]:+.4f}" if differences else "-"
                edges.append([mode, corner, "setup" if side == "max" else "hold", kind, str(entry["count"]),
                              str(entry["matched"]), str(entry["missing"]), low, high])
                if kind != "top":
                    for difference, slack, reference, pin, start in differences[:1]:
                        if difference < -MATCHED_NS:
                            notes.append(f"{name} {'setup' if side == 'max' else 'hold'} {kind}: "
                                         f"{slack:.4f} flat, {reference:.4f} own run ({difference:+.4f}), "
                                         f"{start} -> {pin}")

    lines = [f"Flat timing of {args.level}"
             + (f" with {', '.join(i for i, _ in LEVELS[args.level]['partitions'])} linked in"
                if LEVELS[args.level]["partitions"] else ""),
             label(args),
             f"Required slack {args.required_setup:.3f} ns (setup) and {args.required_hold:.3f} ns (hold), "
             "slack in ns, one session per corner with every mode."]
    lines += [f"Liberty {corner}: {' '.join(files)}" for corner, files in sorted(liberty_files(args).items())
              if corner in args.corners] + [""]
    header = ["mode", "corner", "setup", "setup_tns", "setup_viol", "hold", "hold_tns", "hold_viol",
              "unannotated", "result"]
    lines += format_table(header, table)
    lines += ["", "Worst paths"] + worst
    if LEVELS[args.level]["partitions"]:
        lines += ["", "Paths across the partition boundary"]
        lines += format_table(["mode", "corner", "instance", "check", "slack", "worst path"], boundary)
    if comparison:
        levels = [args.level] + [block for _, block in LEVELS[args.level]["partitions"]]
        lines += ["", "Worst slack, flat and in each level's own sign-off run"]
        lines += format_table(["mode", "corner", "setup flat"] + [f"setup {level}" for level in levels]
                              + ["hold flat"] + [f"hold {level}" for level in levels], comparison)
        lines += ["", f"Endpoints against the same endpoint of their own level's sign-off run "
                      f"(start->end region; matched within {MATCHED_NS * 1e3:.0f} ps; difference flat minus own)"]
        lines += format_table(["mode", "corner", "check", "region", "endpoints", "matched", "not in own",
                               "least", "most"], edges)
        if pin_edges:
            lines += ["", "Worst path through each partition pin against the top's own run at that pin "
                          "(difference flat minus own)"]
            lines += format_table(["mode", "corner", "check", "pins", "matched", "least", "most",
                                   "least at"], pin_edges)
    if notes:
        lines += ["", "Notes"] + notes
    if failures:
        lines += ["", "Failures"] + failures
    verdict = "FAIL" if failures else "PASS"
    lines += ["", f"FLAT TIMING {verdict}" + (" (not sign-off)" if args.no_parasitics else "")
              + (" (planted fault)" if args.scale_parasitics else "")]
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
