#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import (CORNERS, MODES, ROOT, SRAM, CheckError, add_input_options, format_table, label, number,
                         run_session)

# Macros of each level, its partitions' included
MACRO_COUNT = {"corr": 4, "rangiroa": 12}


def main():
    parser = argparse.ArgumentParser(
        description="Setup slack of every SRAM read, write and BIST path, flat across the levels")
    add_input_options(parser, "rangiroa")
    parser.add_argument("--mode", choices=MODES, default="func")
    parser.add_argument("--corner", choices=CORNERS, default="slow")
    parser.add_argument("--required", type=float, default=0.3, help="least setup slack in ns")
    parser.add_argument("--macros", type=int, help="expected macro instances; default by level")
    parser.add_argument("--out", default="build/checks/sram_slack")
    args = parser.parse_args()
    os.chdir(ROOT)
    expected = args.macros if args.macros is not None else MACRO_COUNT[args.level]

    failures = []
    os.makedirs(args.out, exist_ok=True)
    try:
        results = run_session(args, args.mode, args.corner, args.out, ["sram"])
    except CheckError as error:
        results = {"errors": [str(error)]}
    failures += results["errors"]
    rows = []
    # The BIST columns show that the collar's wiring leaves the functional
    # paths alone; a collar's compare needs no SRAM margin, only slack.
    kinds = (("write", args.required), ("BIST write", args.required), ("read", args.required),
             ("BIST compare", 0.0))
    for instance, *fields in results.get("sram", []):
        row = [instance]
        for index, (kind, required) in enumerate(kinds):
            slack, start, end = fields[3 * index:3 * index + 3]
            row += [slack, f"{start} -> {end}"]
            if number(slack) is None:
                failures.append(f"{instance}: no constrained {kind} path")
            elif number(slack) < required:
                failures.append(f"{instance}: {kind} slack {slack} ns below {required:.3f}")
        rows.append(row)
    if "done" in results and len(rows) != expected:
        failures.append(f"{len(rows)} {SRAM} instances, {args.level} has {expected}")

    lines = [f"SRAM read and write setup slack of {args.level}, {args.mode} mode, {args.corner} corner, "
             f"flat", label(args), f"Required slack {args.required:.3f} ns, slack in ns; paths in sram.rpt.", ""]
    lines += format_table(["instance", "write", "worst write path", "BIST write", "worst BIST write path",
                           "read", "worst read path", "BIST compare", "worst compare path"], rows)
    if failures:
        lines += ["", "Failures"] + failures
    verdict = "FAIL" if failures else "PASS"
    lines += ["", f"SRAM SLACK {verdict}" + (" (not sign-off)" if args.no_parasitics else "")]
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
