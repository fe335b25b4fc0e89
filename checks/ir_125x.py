import argparse
import json
import os
import re

from outcome import CheckError, flag, run_check

SCALE = 1.25
LIMIT_PCT = 3.0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="a level, or a name for the levels added together")
    parser.add_argument("reports", nargs="+", help="sign-off's report.json of each level whose drops add")
    return parser.parse_args()


def rail_drops(path):
    """Static drop of each supply net at the workload's power, as a share of the supply."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing, so sign-off has not analysed this level's grid")
    try:
        with open(path) as stream:
            report = json.load(stream)
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} has no ir check")
    drops = {}
    for item in items:
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise CheckError(f"{path}: {item['name']} was not measured: {item.get('text', '')}")
        drops[item["name"][5:]] = float(value.group(1))
    if not drops:
        raise CheckError(f"{path}: the ir check measured no supply net")
    return report.get("name", path), drops


def main():
    options = arguments()
    total = {}
    for path in options.reports:
        name, drops = rail_drops(path)
        for rail, drop in sorted(drops.items()):
            print(f"ir_125x/{options.level}: {name} {rail} {drop:.3f}% at peak power, "
                  f"{SCALE * drop:.3f}% at {SCALE} times (estimate, scaled linearly)")
            total[rail] = total.get(rail, 0.0) + drop
    if len(options.reports) > 1:
        for rail, drop in sorted(total.items()):
            print(f"ir_125x/{options.level}: levels added, {rail} {SCALE * drop:.3f}% at {SCALE} times peak (estimate)")
    worst = SCALE * max(total.values())
    return worst <= LIMIT_PCT, f"{worst:.3f}"


if __name__ == "__main__":
    run_check(f"ir_125x/{flag('--level')}", LIMIT_PCT, main)
