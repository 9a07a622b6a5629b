#!/usr/bin/env python3

import argparse
import json
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import CORNERS, MODES, ROOT, CheckError, add_input_options, format_table, label, plain, run_session

CLOCKS = ("clk", "adc_clk", "spi_sclk", "out_div", "out_clk")

# out_clk is made on its output pin, so its paths end at ports and it has no tree
PORT_CAPTURE = ("out_clk",)


def seconds_to_ns(value):
    value = float(value)
    return value * 1e9 if abs(value) < 1e-3 else value


def path_rows(path, ends, waveforms, clock, worst):
    """Launch and capture latency of the worst register paths of a JSON path report. The launch latency
    counts from the launch edge, taken as the clock's edge less than a period before the clock pin."""
    with open(path) as report:
        checks = json.load(report)["checks"]
    # The search and the report can list different numbers of paths (255
    # against 254 for adc_clk hold at the fast corner), so each reported path
    # takes the capture latency of its own start and end in the search.
    captures = {}
    for start, end, capture in ends:
        captures.setdefault((plain(start), plain(end)), capture)
    rows = []
    seen = set()
    for check in checks:
        key = (plain(check["startpoint"]), plain(check["endpoint"]))
        if key not in captures:
            raise CheckError(f"{path}: path {check['startpoint']} -> {check['endpoint']} is not in the search")
        capture = captures[key]
        launch = check.get("source_clock_path") or []
        # Paths from input ports, and to ports other than the forwarded clock's, have no register at one end
        if "/" not in check["startpoint"] or len(launch) < 2:
            continue
        if "/" not in check["endpoint"] and clock not in PORT_CAPTURE:
            continue
        # Paths that differ only in their edges or way through count once
        if (check["startpoint"], check["endpoint"]) in seen:
            continue
        seen.add((check["startpoint"], check["endpoint"]))
        period, rise, fall = waveforms[check["source_clock"]]
        edge = rise if check["source_clock_edge"] == "rise" else fall
        arrival = launch[-1]["arrival"] * 1e9
        # The pad's output is the last point on a pad cell
        pads = [point["arrival"] * 1e9 - edge for point in launch if point.get("cell", "").startswith("sg13g2_IOPad")]
        pad = pads[-1] if pads else None
        rows.append({
            "slack": check["slack"] * 1e9, "launch": (arrival - edge) % period, "capture": float(capture),
            "crpr": check.get("crpr", 0.0) * 1e9, "start": check["startpoint"], "end": check["endpoint"],
            "pad": None if pad is None else pad % period,
        })
        if len(rows) == worst:
            break
    return rows


def skew_lines(clock, check, rows):
    skews = [row["capture"] - row["launch"] for row in rows]
    # Setup loses what the capture clock comes early, hold what it comes late
    hurt = [-skew for skew in skews if skew < 0] if check == "setup" else [skew for skew in skews if skew > 0]
    return [clock, check, str(len(rows)), f"{rows[0]['slack']:.3f}", f"{rows[-1]['slack']:.3f}",
            f"{min(skews):+.3f}", f"{statistics.median(skews):+.3f}", f"{max(skews):+.3f}", str(len(hurt)),
            f"{sum(hurt):.3f}", f"{max(hurt):.3f}" if hurt else "0.000", f"{sum(abs(row['crpr']) for row in rows):.3f}"]


def tree_lines(results, clock, rise):
    """Cells and sinks of a clock tree by level, its insertion delay at the sinks, and the heads of
    branches that reach no sink."""
    levels = {}
    parents = {}
    for name, level, cell, instance, parent in results.get("tree", []):
        if name == clock:
            levels.setdefault(int(level), {"cells": {}, "sinks": 0})["cells"].setdefault(cell, 0)
            levels[int(level)]["cells"][cell] += 1
            parents[instance] = parent
    arrivals = []
    useful = set()
    ends = []
    for name, level, cell, pin, arrival, instance in results.get("sink", []):
        if name == clock:
            levels.setdefault(int(level), {"cells": {}, "sinks": 0})["sinks"] += 1
            arrivals.append(float(arrival) - rise)
            ends.append(instance)
    ends += [instance for name, level, port, instance in results.get("port", []) if name == clock]
    for instance in ends:
        while instance in parents and instance not in useful:
            useful.add(instance)
            instance = parents[instance]
    # Only the first cell of each idle branch is named
    idle = {instance for instance in parents if instance not in useful and parents[instance] in useful}
    lines = []
    for level in sorted(levels):
        cells = ", ".join(f"{cell} {count}" for cell, count in sorted(levels[level]["cells"].items(),
                                                                      key=lambda item: -item[1]))
        lines.append([clock, str(level), cells or "-", str(levels[level]["sinks"])])
    return lines, sorted(arrivals), idle, len(parents) - len(useful)


def main():
    parser = argparse.ArgumentParser(
        description="Clock skew on the worst setup and hold paths of each clock, and each clock tree's levels, "
                    "flat across the levels")
    add_input_options(parser, "rangiroa")
    parser.add_argument("--mode", choices=MODES, default="func")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=["slow", "fast"])
    parser.add_argument("--clocks", nargs="+", default=list(CLOCKS), help="clocks that must have paths")
    parser.add_argument("--worst", type=int, default=100, help="register paths per clock and check")
    parser.add_argument("--search", type=int, default=400, help="paths searched for them")
    parser.add_argument("--out", default="build/checks/clock_skew")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)

    failures = []
    notes = []
    lines = [f"Clock skew and clock trees of {args.level}, {args.mode} mode, flat", label(args),
             f"Skew is the capture clock's arrival minus the launch clock's, each from its clock edge, "
             f"on the worst {args.worst} register paths of each clock's path group, in ns. A skew hurts "
             f"setup where the capture clock comes first and hold where it comes last. CRPR is the "
             f"common path pessimism given back on those paths.", ""]
    for corner in args.corners:
        out = os.path.join(args.out, corner)
        try:
            results = run_session(args, [args.mode], corner, out, ["skew"],
                                  environment={"SKEW_SEARCH": str(args.search)})
        except CheckError as error:
            failures.append(f"{corner}: {error}")
            continue
        failures += [f"{corner}: {error}" for error in results["errors"]]
        if "done" not in results:
            continue
        print(f"{corner}: {results['seconds']:.0f} s", flush=True)

        reports = {(clock, check): path for clock, check, path in results.get("skew_paths", [])}
        ends = {}
        for clock, check, *fields in results.get("skew_end", []):
            ends.setdefault((clock, check), []).append(fields)
        waveforms = {name: [seconds_to_ns(value) for value in values[:3]]
                     for name, *values in results.get("waveform", [])}
        table = []
        pads = []
        for clock in args.clocks:
            for check in ("setup", "hold"):
                if (clock, check) not in reports:
                    failures.append(f"{corner}: clock {clock} has no {check} path group")
                    continue
                try:
                    rows = path_rows(reports[(clock, check)], ends.get((clock, check), []), waveforms, clock,
                                     args.worst)
                except (CheckError, KeyError, ValueError) as error:
                    failures.append(f"{corner}: clock {clock} {check}: {error!r}")
                    continue
                if not rows:
                    failures.append(f"{corner}: clock {clock} has no {check} path between registers")
                    continue
                if len(rows) < args.worst:
                    notes.append(f"{corner}: clock {clock} has {len(rows)} {check} register paths in the "
                                 f"{args.search} searched (--search)")
                table.append(skew_lines(clock, check, rows))
                shares = [row["pad"] / row["launch"] for row in rows if row["pad"] and row["launch"] > 0]
                if clock == "clk" and shares:
                    pads.append(f"{check}: pad {statistics.median(row['pad'] for row in rows if row['pad']):.3f} "
                                f"of a median launch latency {statistics.median(row['launch'] for row in rows):.3f}, "
                                f"{statistics.median(shares):.1%}")

        lines += [f"{corner.upper()} CORNER", ""]
        lines += format_table(["clock", "check", "paths", "worst", "last", "skew min", "median", "max",
                               "hurt", "hurt sum", "hurt worst", "crpr sum"], table)

        tree = []
        insertion = []
        for clock in args.clocks:
            if clock in PORT_CAPTURE:
                continue
            levels, arrivals, idle, count = tree_lines(results, clock,
                                                       waveforms[clock][1] if clock in waveforms else 0.0)
            # The tree builder's dummy loads (clkload) balance its branches and reach nothing by design
            dummies = sorted(instance for instance in idle if instance.rsplit("/", 1)[-1].startswith("clkload"))
            others = sorted(instance for instance in idle if instance not in dummies)
            if others:
                notes.append(f"{corner}: {clock} has {count - len(dummies)} cells besides its {len(dummies)} dummy "
                             f"loads that reach no sink, in branches from " + ", ".join(others[:8]))
            if not arrivals:
                failures.append(f"{corner}: clock {clock} reaches no register")
                continue
            tree += levels
            sinks = len(arrivals)
            insertion.append([clock, str(sinks), f"{arrivals[0]:.3f}", f"{arrivals[sinks // 100]:.3f}",
                              f"{statistics.median(arrivals):.3f}", f"{arrivals[sinks - 1 - sinks // 100]:.3f}",
                              f"{arrivals[-1]:.3f}"])
        lines += ["", "Insertion delay at the sinks, from the clock's rising edge"]
        lines += format_table(["clock", "sinks", "min", "p1", "median", "p99", "max"], insertion)
        medians = {row[0]: float(row[4]) for row in insertion}
        for clock, cell, pin, arrival in results.get("root", []):
            if clock == "clk" and cell.startswith("sg13g2_IOPad") and clock in medians:
                median = medians[clock]
                pads.insert(0, f"tree: {pin} at {seconds_to_ns(arrival):.3f}, {seconds_to_ns(arrival) / median:.1%} "
                               f"of the median insertion delay {median:.3f}")
        if pads:
            lines += ["", "Pad share of the clk insertion delay"] + pads
        lines += ["", "Tree levels (cells from the source, its pad first; sinks reached at each level)"]
        lines += format_table(["clock", "level", "cells", "sinks"], tree)
        dead = len(results.get("dead", []))
        if dead:
            lines.append(f"{dead} clock loads that time nothing (bond pads, antenna diodes, mux inputs that the "
                         f"mode switches off), in {out}/results.tsv")
        lines.append("")

    if notes:
        lines += ["Notes"] + notes + [""]
    if failures:
        lines += ["Failures"] + failures + [""]
    lines.append(f"CLOCK SKEW {'FAIL' if failures else 'PASS'}")
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"CLOCK SKEW FAIL: {error}")
        sys.exit(1)
