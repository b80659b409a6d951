#!/usr/bin/env python3
# =============================================================================
# ir_levels.py : static drop of both levels added per rail
# =============================================================================

import argparse
import csv
import json
import sys
from pathlib import Path

PEAK_MARGIN = 1.25
LIMIT_PCT = 2.0


def rail_drops(run, supply):
    """Worst drop in mV of each rail of one sign-off run, from its voltage files."""
    drops = {}
    for path in sorted((run / "ir").glob("*.voltage.csv")):
        with open(path) as handle:
            reader = csv.DictReader(handle)
            if "Voltage" not in (reader.fieldnames or []):
                raise ValueError(f"{path} has no Voltage column")
            volts = [float(row["Voltage"]) for row in reader]
        if not volts:
            raise ValueError(f"{path} holds no node")
        rail = path.name.split(".")[0]
        middle = sorted(volts)[len(volts) // 2]
        if abs(middle - supply) < abs(middle):
            drops[rail] = 1000 * (supply - min(volts))
        else:
            drops[rail] = 1000 * max(volts)
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=RUN",
                        help="a level and its sign-off output folder, top first")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    args = parser.parse_args()

    limit_mv = 1000 * args.supply * LIMIT_PCT / 100
    missing = []
    drops = {}
    for entry in args.level:
        name, _, folder = entry.partition("=")
        run = Path(folder)
        report = run / "report.json"
        if not report.exists():
            missing.append(f"{name}: no sign-off run at {run} (missing {report})")
            continue
        figures = json.loads(report.read_text()).get("figures", {})
        if "ir_drop_mv" not in figures:
            missing.append(f"{name}: the run at {run} has no ir_drop_mv figure")
            continue
        try:
            drops[name] = rail_drops(run, args.supply)
        except ValueError as error:
            missing.append(f"{name}: {error}")
            continue
        if not drops[name]:
            missing.append(f"{name}: the run at {run} has no ir/*.voltage.csv")
            del drops[name]
            continue

        # The voltage files must be the ones behind the run's own figure
        worst = max(drops[name].values())
        if abs(worst - figures["ir_drop_mv"]) > 0.01:
            missing.append(f"{name}: voltage files give {worst:.3f} mV, the report {figures['ir_drop_mv']:.3f} mV")
            del drops[name]
            continue
        print(f"{name:<8} run {run}, power {figures.get('power_mw', float('nan')):.2f} mW, "
              f"verdict {json.loads(report.read_text()).get('verdict')}")

    rails = sorted({rail for level in drops.values() for rail in level})
    print()
    print(f"static drop in mV, limit {LIMIT_PCT}% of {args.supply} V = {limit_mv:.1f} mV per rail at {PEAK_MARGIN} x peak power")
    names = [entry.partition("=")[0] for entry in args.level]
    print(f"{'rail':<6}" + "".join(f"{name + ' peak':>14}{'x' + str(PEAK_MARGIN):>9}" for name in names)
          + f"{'sum':>9}{'limit':>8}{'use %':>8}")
    failed = False
    for rail in rails:
        line = f"{rail:<6}"
        total = 0.0
        complete = True
        for name in names:
            value = drops.get(name, {}).get(rail)
            if value is None:
                line += f"{'-':>14}{'-':>9}"
                complete = False
            else:
                line += f"{value:>14.3f}{PEAK_MARGIN * value:>9.3f}"
                total += PEAK_MARGIN * value
        if complete:
            failed |= total > limit_mv
            line += f"{total:>9.3f}{limit_mv:>8.1f}{100 * total / limit_mv:>8.1f}"
        else:
            line += f"{'-':>9}{limit_mv:>8.1f}{'-':>8}"
        print(line)

    print()
    if missing:
        for line in missing:
            print(f"missing {line}")
        print("IR CHECK FAIL: the levels' drops add, so every level's run is needed")
        sys.exit(1)
    for name, level in drops.items():
        if set(level) != set(rails):
            print(f"IR CHECK FAIL: {name} lacks rails {' '.join(sorted(set(rails) - set(level)))}")
            sys.exit(1)
    if failed:
        print("IR CHECK FAIL: the added drop is over the limit")
        sys.exit(1)
    print("IR CHECK PASS")


if __name__ == "__main__":
    main()
