"""Worst slack per mode, corner and check from a sign-off run's timing reports.

Reads timing/MODE/CORNER/sta.tsv of a `signoff run` output folder (the
slack rows that sign-off wrote) and prints one line for each mode and
corner: worst setup, recovery, hold and removal slack over all endpoints,
and the worst setup and hold slack at output ports. It only reads sign-off's
reports; it judges nothing. A missing folder, a mode or corner without
slack rows, or a row it cannot parse fails.

    python3 scripts/slack_table.py build/signoff/rangiroa
"""
import pathlib
import sys

COLUMNS = (("max", "setup"), ("max", "recovery"), ("min", "hold"), ("min", "removal"),
           ("max", "output setup"), ("min", "output hold"))


def worst_slacks(folder):
    """{(mode, corner): {column: worst slack}} of a sign-off run's timing reports."""
    timing = pathlib.Path(folder) / "timing"
    tables = sorted(p for p in timing.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"slack_table: no timing/*/*/sta.tsv under {folder}")
    result = {}
    for path in tables:
        worst = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                sys.exit(f"slack_table: {path}:{number}: unparsed slack row")
            key = (fields[1], fields[2])
            try:
                value = float(fields[4])
            except ValueError:
                sys.exit(f"slack_table: {path}:{number}: slack {fields[4]!r} is not a number")
            if key not in worst or value < worst[key]:
                worst[key] = value
        if not worst:
            sys.exit(f"slack_table: {path}: no slack rows")
        mode, corner = path.parent.parent.name, path.parent.name
        result[(mode, corner)] = {name: worst[k] for k in COLUMNS for name in [k[1]] if k in worst}
    return result


def main(folder):
    print("mode   corner               " + "  ".join(f"{k[1]:>12}" for k in COLUMNS))
    for (mode, corner), worst in worst_slacks(folder).items():
        cells = [f"{worst[k[1]]:+12.3f}" if k[1] in worst else f"{'none':>12}" for k in COLUMNS]
        print(f"{mode:<6} {corner:<20} " + "  ".join(cells))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
