"""Release 1.1's slack floors that sign-off's own bars and goals do not hold.

Reads the worst slack per mode and corner from a sign-off run's timing
reports (as scripts/slack_table.py prints it) and fails where a figure lies
under its floor: the correlator's reset recovery, and the chip's output port
setup and hold per corner against release 1.0's. A missing folder, mode,
corner or figure fails.

    python3 scripts/slack_floors.py --level rangiroa build/signoff/rangiroa
"""
import argparse
import sys

from slack_table import worst_slacks

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# (mode, corner, figure): least slack in ns
FLOORS = {
    "corr": {("func", corner, "recovery"): 0.90 for corner in CORNERS},
    "rangiroa": {
        ("func", "slow", "output setup"): 3.310, ("func", "slow", "output hold"): 1.134,
        ("func", "typ", "output setup"): 3.953, ("func", "typ", "output hold"): 1.006,
        ("func", "fast", "output setup"): 4.213, ("func", "fast", "output hold"): 1.064,
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(FLOORS), required=True)
    parser.add_argument("folder", help="a sign-off run's output folder")
    args = parser.parse_args()
    worst = worst_slacks(args.folder)
    failures = 0
    for (mode, corner, figure), floor in sorted(FLOORS[args.level].items()):
        value = worst.get((mode, CORNERS[corner]), {}).get(figure)
        if value is None:
            verdict = "FAIL (no figure)"
        else:
            verdict = "PASS" if value >= floor else "FAIL"
        failures += verdict != "PASS"
        shown = "none" if value is None else f"{value:+.3f}"
        print(f"{args.level:9} {mode:5} {corner:5} {figure:13} {shown:>8}  floor {floor:+.3f}  {verdict}")
    print(f"SLACK FLOORS {'FAIL' if failures else 'PASS'}: {args.level}, {failures} under the floor")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
