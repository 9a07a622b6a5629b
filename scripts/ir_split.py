import argparse
import csv
import glob
import json
import os
import re
import sys
import tomllib

# The specification's static IR-drop budget per rail, shared by the chip grid and corr
BUDGET_PCT = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--chip", default="build/signoff/rangiroa", help="the chip's sign-off run")
parser.add_argument("--corr", default="build/signoff/corr", help="the partition's sign-off run")
parser.add_argument("--chip-limits", default="signoff/rangiroa.limits.toml")
parser.add_argument("--corr-limits", default="signoff/corr.limits.toml")
parser.add_argument("--label", default="", help="printed with the results, e.g. for a stand-in run")
parser.add_argument("--out", default="build/checks/ir_split")
args = parser.parse_args()

lines = [f"static IR drop per rail, chip {args.chip} + corr {args.corr}" + (f" ({args.label})" if args.label else "")]
problems = []


def finish():
    lines.extend([f"FAIL ir_split: {problem}" for problem in problems] or ["PASS ir_split: every rail within its shares and the budget"])
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


def share(path):
    try:
        with open(path, "rb") as limits:
            return float(tomllib.load(limits)["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        problems.append(f"no ir_drop_pct in {path} ({error!r})")
        return None


def drops(run):
    """Worst drop per rail in percent of the supply, from the report and from the voltage files."""
    found = {}
    path = os.path.join(run, "report.json")
    if os.path.isfile(path):
        try:
            items = json.load(open(path))["checks"]["ir"]["items"]
        except (ValueError, KeyError, TypeError) as error:
            problems.append(f"{path} has no IR items ({error!r})")
            items = []
        for item in items:
            figure = re.match(r"([\d.]+) %", item.get("text", ""))
            if not item.get("name", "").startswith("drop/") or not figure:
                problems.append(f"{path}: unread IR item {item}")
                continue
            found.setdefault(item["name"][5:], []).append(float(figure.group(1)))

    # The ideal supply of a rail is the one its solver script set.
    for path in sorted(glob.glob(os.path.join(run, "ir", "*.voltage.csv"))):
        net = os.path.basename(path).split(".")[0]
        try:
            supply = float(re.search(r'^set ::so::volts "([\d.]+)"', open(os.path.join(run, "ir", f"{net}.tcl")).read(), re.M).group(1))
            voltages = [float(row["Voltage"]) for row in csv.DictReader(open(path))]
        except (OSError, AttributeError, KeyError, ValueError, TypeError) as error:
            problems.append(f"{path}: unreadable ({error!r})")
            continue
        if not voltages:
            problems.append(f"{path}: no voltage")
            continue
        ground = max(voltages) < supply / 2
        worst = max(voltages) if ground else supply - min(voltages)
        found.setdefault(net, []).append(100 * worst / supply)

    if not found:
        problems.append(f"no IR figure in {run} (report.json or ir/*.voltage.csv)")
    return {net: max(figures) for net, figures in found.items()}


# SHARES
chip_share = share(args.chip_limits)
corr_share = share(args.corr_limits)
if chip_share is None or corr_share is None:
    finish()
lines.append(f"shares: chip {chip_share}%, corr {corr_share}%, budget {BUDGET_PCT}%")
if chip_share + corr_share > BUDGET_PCT:
    problems.append(f"the shares add to {chip_share + corr_share}%, over the {BUDGET_PCT}% budget")

# RAILS
chip = drops(args.chip)
corr = drops(args.corr)
lines.append(f"{'rail':<8} {'chip %':>8} {'corr %':>8} {'sum %':>8}")
for rail in sorted(set(chip) | set(corr)):
    if rail not in chip or rail not in corr:
        problems.append(f"{rail}: no figure from {'the chip' if rail not in chip else 'corr'}")
        continue
    total = chip[rail] + corr[rail]
    lines.append(f"{rail:<8} {chip[rail]:8.4f} {corr[rail]:8.4f} {total:8.4f}")
    if chip[rail] > chip_share:
        problems.append(f"{rail}: chip drop {chip[rail]:.4f}% over its {chip_share}% share")
    if corr[rail] > corr_share:
        problems.append(f"{rail}: corr drop {corr[rail]:.4f}% over its {corr_share}% share")
    if total > BUDGET_PCT:
        problems.append(f"{rail}: chip and corr drop {total:.4f}% together, over {BUDGET_PCT}%")
finish()
